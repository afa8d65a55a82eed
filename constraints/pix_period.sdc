# FUNCTIONAL PERIOD
# The pix_clk period of the grade is set once, in the design description,
# which the benches and the views check read as well.
set design_file [open design.json]
set design_text [read $design_file]
close $design_file
if {![regexp {"port": "pix_clk",\s*"period_ns": ([0-9.]+)} $design_text match pix_clk_period]} {
    error "no pix_clk period_ns in design.json"
}
