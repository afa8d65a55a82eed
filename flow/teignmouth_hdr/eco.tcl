# A round of repair on a routed database: the first reads detailed
# routing, the others the round before, each with parasitics extracted
# from its input as sign-off extracts them.
set stage $::env(ECO_STAGE)
set size_only [expr {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY)}]
read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source flow/teignmouth_hdr/setup.tcl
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
report_stage_summary ${stage}_before

# SRAM inputs slow on the routed extraction, before any edit
set routed_slews [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
    if {![sta::is_clock $pin] && [get_property $pin slew_max] > $sram_routed_slew} {
        dict set routed_slews [get_full_name $pin] [get_property $pin slew_max]
    }
}
puts "eco: [dict size $routed_slews] SRAM inputs over $sram_routed_slew ns on the routed extraction"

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

# The last round adds no slew buffers. A round's buffers are placed by
# wire estimates that miss the detours of nets around the SRAM tiers, and
# one such net read 0.36 ns worse at sign-off than the second round's own
# reading (run r63), so the last round's wires stay as extracted.
if {!$size_only} {
    repair_design
}

# The SRAM's read outputs may drive 64 fF, a limit that its Liberty gives
# in farads, so repair cannot see it: a read net that runs far gets a
# buffer at the pin.
set read_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] < [ord::microns_to_dbu $sram_read_reach]} continue
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name sram_read_buffer -net_name sram_read_net
        incr read_buffers
    }
}
puts "eco: $read_buffers SRAM read outputs buffered"

# Setup repair on the routed layout sizes cells and swaps pins alone. On
# one layout its wider moves put 2,915 inverter pairs into the solver's
# paths and took the worst slack from +0.124 to -1.417 ns in its own
# reading, and without buffering they still resized 2,147 cells and lost
# 0.2 ns, and it kept both results (run r65). Sign-off's extraction reads
# setup at the slow corner up to 0.22 ns worse than the router's, so that
# much is kept in hand, and in the last round only the gap between the
# flow's extraction and sign-off's.
set setup_margin [expr {$size_only ? $eco_size_margin : $eco_setup_margin}]
repair_timing -setup -setup_margin $setup_margin -sequence size,swap
repair_timing -hold -hold_margin $sram_hold_margin {*}$eco_hold_options

# Sign-off's extraction reads SRAM input slews up to 0.27 ns above the
# router's on the tensor store's write data, whose nets run 1.3 mm to four
# SRAMs, and the SRAM's limits at the typical and fast corners are a fifth
# and a third tighter than at the slow one. So each SRAM input slower than
# 0.35 ns on the routed extraction, or 0.45 ns once the edits are
# estimated, gets a buffer of its own beside the pin. A margin on every
# slew limit instead strung buffers along long control nets and cost 0.27
# ns of setup, and buffering every SRAM input on a long net cost 0.17 ns
# on the SRAM inputs' own paths.
estimate_parasitics -placement
set slow_inputs [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    if {[get_property $pin slew_max] > $sram_input_slew || [dict exists $routed_slews $name]} {
        dict set slow_inputs $name $pin
    }
}
dict for {name pin} $slow_inputs {
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -buffer_name sram_input_buffer -net_name sram_input_net
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && $found} { [$driver getInst] setLocation $x $y }
    }
}
puts "eco: [dict size $slow_inputs] SRAM inputs buffered beside the pin"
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
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
filler_placement $filler_cells
join_added_cells
connect_domain_supplies
check_placement
check_domain_placement $reports/${stage}_domains.rpt
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
set check [open $reports/${stage}_check.rpt w]
puts $check "router violations [detailed_route_num_drvs]"
puts $check "antenna violations $antennas"
puts $check "wiring faults [check_wiring]"
puts $check "all nets routed [design_is_routed -verbose]"
close $check
save_stage $stage

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_summary $stage
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
