read_db $::env(BUILD_DIR)/clock.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]
set_max_transition $flow_max_slew [current_design]
set_dont_use $dont_use_cells

# LAYER ADJUSTMENTS
# Metal2 and Metal3 keep room for pin access and the vias to the layers
# above; at this size that routes in under half the time of a flat cut.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_summary groute_first

# REPAIR AND ANTENNAS
# Setup is repaired on the global routes, then diodes go in; new cells
# join the domain they stand in, and the routes are mended.
global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
repair_antennas $antenna_cell -ratio_margin $antenna_margin
join_added_cells
connect_domain_supplies
detailed_placement
check_placement
global_route -end_incremental
check_antennas -report_file $reports/groute_antennas.rpt
check_domain_placement $reports/groute_domains.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage_summary groute
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/groute_hold_paths.rpt
report_paths_by_unit slow 5000 $reports/groute_paths_by_unit.rpt

save_stage groute
