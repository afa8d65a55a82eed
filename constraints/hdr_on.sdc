set pix_period 6.667
source constraints/clocks.sdc

# MODE
# Test mode is static and low in function.
set_case_analysis 0 [get_ports test_mode]
# The switched domain is on: input gates and output clamps stay open, so
# the HDR path is timed through them and through the output select.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical {*u_input_enable_sync.q*}] -filter "name == Q"]
# The switched domain is on: input gates and output clamps stay open, so
# the HDR path is timed through them and through the output select.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical {*u_output_enable_sync.q*}] -filter "name == Q"]

source constraints/interfaces.sdc
source constraints/functional_ports.sdc
