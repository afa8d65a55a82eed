# LANE ALONE
# One regression lane against the grade's stage budget, with every input
# and output taken as a register of the same clock.
source constraints/pix_period.sdc

# CLOCKS
# The lane's neighbours are registers on the same tree, so its ports are
# timed on a virtual copy of pix_clk, which counts from the edge at the
# registers.
create_clock -name pix_clk -period $pix_clk_period [get_ports clk]
create_clock -name pix_clk_registers -period $pix_clk_period
set lane_clocks [get_clocks {pix_clk pix_clk_registers}]

# The multiplexer that each scan flop adds in front of its data input
# (0.18 ns) is not in the netlist yet, so it is taken from the setup
# uncertainty on top of the specification's 0.2 ns.
set_clock_uncertainty -setup 0.38 $lane_clocks
set_clock_uncertainty -hold 0.05 $lane_clocks

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# REGISTERED PORTS
set lane_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_dfrbpq_1 -from_pin CLK -pin Q $lane_inputs
set_input_delay 0.0 -clock pix_clk_registers $lane_inputs

# Weight and product feed the first adder step of their trees.
set_load 0.020 [all_outputs]
set_output_delay 0.0 -clock pix_clk_registers [all_outputs]
