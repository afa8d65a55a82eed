source constraints/pix_period.sdc
set pix_period $pix_clk_period
# Crossings and reset releases are bounded by one functional period.
set sync_bound $pix_clk_period
source constraints/clocks.sdc

# MODE
# Test mode is static and low in function.
set_case_analysis 0 [get_ports test_mode]
# Function never shifts, so scan enable is held low and the scan flops are
# timed on their data inputs alone. The flow's own constraints leave it
# free, so that the shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]
# The switched domain is on: input gates and output clamps stay open, so
# the HDR path is timed through them and through the output select.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical {*u_input_enable_sync.q*}] -filter "name == Q"]
# The switched domain is on: input gates and output clamps stay open, so
# the HDR path is timed through them and through the output select.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical {*u_output_enable_sync.q*}] -filter "name == Q"]

source constraints/interfaces.sdc
source constraints/functional_ports.sdc
