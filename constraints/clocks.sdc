# CLOCKS
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name pm_clk -period 40.0 [get_ports pm_clk]

set_clock_uncertainty -setup 0.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]
set_clock_uncertainty -setup 1.0 [get_clocks pm_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pm_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set clock_ports [get_ports {pix_clk pm_clk}]
# The hand-off timing views are written with the ports undriven, because
# a driver would be counted into every arc of the view.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]
