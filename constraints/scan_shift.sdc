set pix_period 40.0
# The crossings keep a bound of their own in test, independent of the
# functional period and within the specification's longest max delay.
set sync_bound 6.0
source constraints/clocks.sdc

# MODE
# Test: the tester holds test mode high for the whole session.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is left free, so shift and capture are both timed at the
# test clock, and so is the change of scan enable between them: its tree
# to every scan flop's SE pin and the clock gates' test enables.

source constraints/interfaces.sdc

# TESTER PORTS
set pm_inputs [get_ports {pm_rst_n scan_in[9]}]
set pm_outputs [get_ports {pm_hdr_ack scan_out[9]}]
set pix_inputs [get_ports {pix_rst_n scan_en pi_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set pix_outputs [get_ports {po_* bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$pix_outside -max 16.0 $pix_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_inputs
set_output_delay {*}$pix_outside -max 16.0 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_outputs
set_input_delay {*}$pm_outside -max 16.0 $pm_inputs
set_input_delay {*}$pm_outside -min 0.0 $pm_inputs
set_output_delay {*}$pm_outside -max 16.0 $pm_outputs
set_output_delay {*}$pm_outside -min 0.0 $pm_outputs

# HELD STOP RESET
# In test mode the held stop's flops are cleared by both reset pins
# together, past their synchronizer, so pm_rst_n, a pm_clk input here,
# reaches them on pix_clk. It clears them only while pix_rst_n is low, so
# its release there comes with every other pix_clk flop in reset, when
# each of these flops holds its reset value at its data input or is a
# synchronizer stage: their removal against pix_clk is not timed.
set held_clears [get_pins -of_objects [get_cells -hierarchical {*u_held_reset_sync.*_stage* *u_domain_on_held_sync.* *u_request_held_sync.* *u_frame_ctrl.stop_held*}] -filter "name =~ RESET*"]
set_false_path -hold -from [get_ports pm_rst_n] -to $held_clears
