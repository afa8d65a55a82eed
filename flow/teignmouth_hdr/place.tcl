read_db $::env(BUILD_DIR)/spares.odb
source flow/teignmouth_hdr/setup.tcl
read_sdc $main_sdc
apply_tool_settings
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

# PIXEL INPUT LOGIC AT THE WEST PINS
# pi_* has 3.06 ns inside the block at 6.06 ns, and the packet decoder's
# input registers and the frame-mode flops load on the edge that takes
# the start-of-frame pair, so no register may go in front of them. The
# placer spread the two units over 1 mm of the strip (pi_* 0.115 to
# 0.213 ns short in run r31), so their cells are drawn to the middle of
# the pixel input pins and legalized there; repair follows.
set pin_ys {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match pi_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set west_x [ord::microns_to_dbu 30.0]
set west_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set west_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_aon.u_pkt_decoder.* [$inst getName]] && ![string match u_aon.u_frame_ctrl.* [$inst getName]]} continue
    $inst setLocation $west_x $west_y
    incr west_cells
}
detailed_placement
puts "place: $west_cells pixel input cells drawn to the west pins"

# SCAN CHAINS
# Stitched by location once the cells stand
source flow/lib/scan.tcl
stitch_scan_chains

# SCAN ENABLE AND RESET TREES
# Left to repair, these nets become chains of some 35 buffers across the
# die (5 ns). Each gets a balanced tree instead: scan enable on both sides
# of its input gate, and the reset of each domain.
source flow/lib/trees.tcl
set scan_enable [[ord::get_db_block] findBTerm scan_en]
# The switched-side trees keep their always-on loads on the root net.
set tree_nets [list [$scan_enable getNet] {} [input_gate_output [$scan_enable getNet]] aon \
    [main_reset_net aon] {} [main_reset_net hdr] aon]
set tree_reports [open $reports/place_trees.rpt w]
foreach {net root_group} $tree_nets {
    set name [$net getName]
    puts $tree_reports "$name [build_fanout_tree $net 0.3 $root_group]"
}
close $tree_reports

# The tree builder leaves the clocks propagated; they stay ideal until
# the clock tree is built.
unset_propagated_clock [all_clocks]

# PORT BUFFERS
# Every switching port meets a buffer of its own, which repairs leave in
# place; clock ports and ports under case analysis get none.
buffer_ports
# buffer_ports passes over some ports, the scan inputs and the outputs
# that kept clamps drive among them: each port that still meets logic
# gets a buffer of its own.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [is_supply_net $net] || [$bterm getName] in $clock_ports} continue
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [is_repeater [[lindex $pins 0] getInst]]} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
    # A kept clamp may drive the port: it stays as it is, with the buffer
    # behind it.
    set kept {}
    foreach pin $pins {
        if {[$pin isOutputSignal] && [[$pin getInst] isDoNotTouch]} { lappend kept [$pin getInst] }
    }
    foreach inst $kept { $inst setDoNotTouch 0 }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
    foreach inst $kept { $inst setDoNotTouch 1 }
}

# SHARED SRAM INPUTS
# Write data, memory-test data and shared controls run to several SRAMs
# over up to 1.6 mm, and sign-off read their slew at the pins up to 0.3 ns
# above the router's extraction (0.65 ns against a limit of 0.60). Each
# SRAM input on a net that reaches more than one SRAM gets a buffer of its
# own beside the pin, and repair then buffers the net up to them.
set shared_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply_net $net]} continue
    set srams 0
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $sram_master} { incr srams }
    }
    if {$srams > 1} { lappend shared_inputs $pin }
}
foreach pin $shared_inputs {
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_2 -buffer_name sram_pin_buffer -net_name sram_pin_net
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && $found} { [$driver getInst] setLocation $x $y }
    }
}
puts "place: [llength $shared_inputs] shared SRAM inputs buffered at the pin"

# REPAIR
estimate_parasitics -placement
repair_design
join_added_cells
connect_domain_supplies
detailed_placement

# Setup reads about 0.5 ns worse at global route than here, and repair
# there is slow, so placement keeps some of that in hand.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
join_added_cells
connect_domain_supplies
detailed_placement
check_placement
check_domain_placement $reports/place_domains.rpt

# REPORTS
estimate_parasitics -placement
report_stage_summary place
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 1000 > $reports/place_setup_ends.rpt
report_paths_by_unit slow 5000 $reports/place_paths_by_unit.rpt

save_stage place
