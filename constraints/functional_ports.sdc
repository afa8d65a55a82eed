# RESETS
set reset_ports [get_ports {pix_rst_n pm_rst_n}]

# Both resets assert asynchronously and release through a two-flop
# synchronizer in each domain, so the pin only has to reach the first
# stages within a pix_clk period.
set_max_delay $sync_bound -ignore_clock_latency -from $reset_ports
# Removal at the synchronizers is settled by their second stage.
set_false_path -hold -from $reset_ports

# PIXEL INPUT
set pixel_inputs [get_ports {pi_valid pi_sof pi_eol pi_pkt pi_data[*]}]
set_input_delay {*}$pix_outside -max 3.0 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs

# PIXEL OUTPUT AND MEMORY TEST STATUS
set pixel_outputs [get_ports {po_valid po_sof po_eol po_data[*] bist_done bist_fail}]
set_output_delay {*}$pix_outside -max 2.7 $pixel_outputs
set_output_delay {*}$pix_outside -min 0.0 $pixel_outputs

# POWER MANAGER
set_output_delay {*}$pm_outside -max 16.0 [get_ports pm_hdr_ack]
set_output_delay {*}$pm_outside -min 0.0 [get_ports pm_hdr_ack]

# SCAN PORTS IN FUNCTION
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$pix_outside -max 3.0 $pix_scan_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_scan_inputs
# Scan enable changes only between shift and capture, under the tester's
# control, and reaches every scan flop of both domains through a tree
# that spans the die: it gets most of the period, 1.0 ns outside.
set_input_delay {*}$pix_outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$pix_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pm_outside -max 16.0 [get_ports scan_in[9]]
set_input_delay {*}$pm_outside -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$pix_outside -max 2.7 $pix_scan_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_outputs
set_output_delay {*}$pm_outside -max 16.0 [get_ports scan_out[9]]
set_output_delay {*}$pm_outside -min 0.0 [get_ports scan_out[9]]
