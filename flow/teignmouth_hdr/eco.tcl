read_db $::env(BUILD_DIR)/route.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
set_propagated_clock [all_clocks]
set_max_transition $flow_max_slew [current_design]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Sign-off's own extraction when a run has left it, else the router's.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_files [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
if {$spef_dir ne "" && [file exists [dict get $spef_files slow]] && [file exists [dict get $spef_files fast]]} {
    dict for {corner file} $spef_files { read_spef -corner $corner $file }
    puts "eco: parasitics from $spef_dir"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_stage_summary eco_before

# Cell places and masters before the edits, to find what changed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list $x $y [[$inst getMaster] getName]]
    }
    return $states
}

# EDITS
# Unchanged cells are locked, so that only new and resized ones move.
remove_fillers
set before [cell_states]
global_route -start_incremental
# Sign-off's extraction reads SRAM input slews up to a tenth above the
# router's, and the SRAM's limits at the typical and fast corners are a
# fifth and a third tighter than at the slow one: a quarter of each
# limit is kept in hand.
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $sram_hold_margin
join_added_cells
connect_domain_supplies

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed or moved are taken up again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $before $name] && [dict get $before $name] eq [list $x $y [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![is_supply_net $net]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $filler_cells
join_added_cells
connect_domain_supplies
check_placement
check_domain_placement $reports/eco_domains.rpt
check_antennas -report_file $reports/eco_antennas.rpt
save_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary eco
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
