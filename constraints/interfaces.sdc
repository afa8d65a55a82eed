source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set pm_outside [at_mean_arrival pm_clk]

# HANDSHAKE AND MEMORY TEST REQUEST
set async_inputs [get_ports {pm_hdr_req bist_start}]
set sync_inputs [get_pins -of_objects [get_cells -hierarchical *first_stage*] -filter "name == D"]

# pm_hdr_req and bist_start have no clock. The power manager holds a
# request level for many pm_clk cycles and the memory test waits for an
# idle pipeline, so one pix_clk period from pin to synchronizer is ample
# and keeps both wires short.
set_max_delay $sync_bound -ignore_clock_latency -from $async_inputs -to $sync_inputs
# Hold is meaningless on an input without a clock; the two-flop
# synchronizer takes whatever edge it sees.
set_false_path -hold -from $async_inputs

# The four-phase handshake between pm_clk and pix_clk holds each level
# until the other side has answered through its own synchronizer, several
# cycles of the slower clock. One pix_clk period bounds the wire so the
# first stage sees a settled value within that budget.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks pm_clk] -to $sync_inputs
# Hold between the unrelated clocks is settled by the synchronizer.
set_false_path -hold -from [get_clocks pm_clk] -to $sync_inputs

# Same budget the other way, for the drain and status levels that pix_clk
# logic reports to the power control.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks pix_clk] -to $sync_inputs
# Hold between the unrelated clocks is settled by the synchronizer.
set_false_path -hold -from [get_clocks pix_clk] -to $sync_inputs

# SWITCHED RESET
# The power control's steps reach the switched reset's synchronizer only
# through the pix_clk synchronizers above, so no pm_clk path ends at its
# clear pins.
