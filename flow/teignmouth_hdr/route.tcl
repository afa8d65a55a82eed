read_db $::env(BUILD_DIR)/groute.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILLERS
# Placed before detailed routing, so that the router sees them; each
# joins the supply of the domain it stands in.
filler_placement $filler_cells
join_added_cells
connect_domain_supplies
check_placement
check_domain_placement $reports/route_domains.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set wiring_faults [check_wiring]
set routed [design_is_routed -verbose]
set check [open $reports/route_check.rpt w]
puts $check "router violations $violations"
puts $check "antenna violations $antennas"
puts $check "wiring faults $wiring_faults"
puts $check "all nets routed $routed"
close $check
save_stage route
write_verilog -remove_cells $filler_cells $build/route.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary route
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/route_hold_paths.rpt
report_paths_by_unit slow 5000 $reports/route_paths_by_unit.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
