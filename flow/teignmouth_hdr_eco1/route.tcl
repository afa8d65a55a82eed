read_db $::env(BUILD_DIR)/eco1_edit.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILLERS
filler_placement $filler_cells
join_added_cells
connect_domain_supplies
check_placement
check_domain_placement $reports/eco1_route_domains.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco1_route_antennas.rpt]
puts "eco: router violations $violations, antenna violations $antennas"
save_stage eco1_route

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary eco1_route
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/eco1_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/eco1_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_route_limits.rpt

# The changed and added registers' own paths
set eco_cells [get_cells -quiet {*eco1_* *quad_saturated_* *g_row[2].g_column[2].g_used.sample_3* *g_row[2].g_column[3].g_used.sample_3*}]
report_checks -path_delay max -through [get_pins -of_objects $eco_cells] -group_path_count 5 -digits 3 > $reports/eco1_route_eco_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects $eco_cells] -group_path_count 5 -digits 3 > $reports/eco1_route_eco_hold.rpt
