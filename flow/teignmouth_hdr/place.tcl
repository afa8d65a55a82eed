read_db $::env(BUILD_DIR)/floorplan.odb
source flow/teignmouth_hdr/setup.tcl
read_sdc $main_sdc
set_max_transition $flow_max_slew [current_design]
set_dont_use $dont_use_cells

# Clamps and clock gates stay as the RTL wrote them
set kept_cells [get_cells -filter "ref_name == sg13g2_slgcp_1"]
foreach cell [get_cells -filter "ref_name == sg13g2_and2_1"] {
    if {[string match "*.u_gate" [get_full_name $cell]]} { lappend kept_cells $cell }
}
set_dont_touch $kept_cells
puts "place: [llength $kept_cells] clamp and clock-gate cells kept"

# GLOBAL PLACEMENT
# Each domain's cells stay inside their own region. Clocks are still
# ideal, so the ports are timed against the tree to come. The placer's
# own buffering is off: its buffers would join no region, and regions
# cover every row. Repair follows once the cells stand.
global_placement -timing_driven -virtual_cts -density 0.70 -keep_resize_below_overflow 0

# SCAN CHAINS
# Stitched by location once the cells stand
source flow/lib/scan.tcl
stitch_scan_chains

# REPAIR
estimate_parasitics -placement
repair_design
join_added_cells
connect_domain_supplies
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
join_added_cells
connect_domain_supplies
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set summary [open $reports/place_summary.rpt w]
foreach corner {slow fast} {
    set wns [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    puts $summary [format "setup %-4s WNS %8.3f ns  TNS %10.2f ns" $corner $wns $tns]
}
close $summary
report_design_area >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 1000 > $reports/place_setup_ends.rpt
report_paths_by_unit slow 5000 $reports/place_paths_by_unit.rpt

save_stage place
