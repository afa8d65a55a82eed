read_db $::env(BUILD_DIR)/eco1_route.odb
source flow/teignmouth_hdr/setup.tcl
source flow/teignmouth_hdr_eco1/lib.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]
set_max_transition $flow_max_slew [current_design]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary eco1_repair_before

set block [ord::get_db_block]
set channel [open $reports/eco1_added_cells.txt]
set added [dict create]
foreach line [split [string trim [read $channel]] \n] {
    dict set added [$block findInst [lindex $line 0]] 1
}
close $channel

# REPAIR
# Only the patch's cells and nets may change: every other cell and every
# net that no new cell touches is held, so that placement and the clock
# tree stay as frozen. Sign-off read the new comparator chain into
# quad_saturated_newest 0.36 ns slower than the router's extraction does
# (-0.051 against +0.307 ns at the slow corner), more than the frozen
# flow's ECO margin allows for, so setup is repaired with 0.5 ns in hand.
# Hold keeps the frozen flow's margin.
set eco1_setup_margin 0.5
set free_nets [dict create]
foreach inst [dict keys $added] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![is_supply_net $net]} { dict set free_nets $net 1 }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $added $inst]} { lappend held_cells [$inst getName] }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && ![is_supply_net $net]} { lappend held_nets [$net getName] }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

remove_fillers
set before [cell_places]
set start_nets [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco1_setup_margin
repair_timing -hold -hold_margin $sram_hold_margin {*}$eco_hold_options
join_added_cells
connect_domain_supplies
set repaired [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
set locked [lock_cells [concat $repaired [dict keys $added]]]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
report_moved_cells $before $reports/eco1_repair_moved.rpt

set touched [changed_nets $start_nets]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - [dict size $before]}] cells, [llength $touched] nets to route again"
global_route -end_incremental

# ROUTE
filler_placement $filler_cells
join_added_cells
connect_domain_supplies
check_placement
check_domain_placement $reports/eco1_repair_domains.rpt
detailed_route -output_drc $reports/eco1_repair_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco1_repair_antennas.rpt]
set wiring_faults [check_wiring]
set routed [design_is_routed -verbose]
set check [open $reports/eco1_repair_check.rpt w]
puts $check "router violations $violations"
puts $check "antenna violations $antennas"
puts $check "wiring faults $wiring_faults"
puts $check "all nets routed $routed"
close $check
puts "eco: router violations $violations, antenna violations $antennas"
save_stage eco1_repair
write_verilog -remove_cells $filler_cells $build/eco1_repair.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary eco1_repair
