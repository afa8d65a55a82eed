read_db $::env(BUILD_DIR)/place.odb
source flow/teignmouth_hdr/setup.tcl
read_sdc $main_sdc
set_max_transition $flow_max_slew [current_design]
set_dont_use $dont_use_cells

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too, so a leaf takes at
# most eight sinks. Skew is bounded, or the builder spends it on timing.
# Clock gates stay single: the switched branch must keep its one gate in
# the strip.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25 -no_gate_clones
join_added_cells
connect_domain_supplies
detailed_placement

# Port budgets follow the tree: with the tree built, the constraints
# measure port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $main_sdc

# REPAIR
# Hold into the SRAMs needs a margin; their input hold is about 1 ns at
# the slow corner.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
join_added_cells
connect_domain_supplies
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set summary [open $reports/clock_summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "setup %-4s WNS %8.3f ns  TNS %10.2f ns" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $summary [format "hold  %-4s WNS %8.3f ns  TNS %10.2f ns" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_design_area >> $reports/clock_summary.rpt
report_clock_skew >> $reports/clock_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/clock_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/clock_hold_paths.rpt
report_paths_by_unit slow 5000 $reports/clock_paths_by_unit.rpt

save_stage clock
