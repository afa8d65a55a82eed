read_db $::env(ECO_START)
source flow/teignmouth_hdr/setup.tcl
source flow/teignmouth_hdr_eco1/lib.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_PATCH)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set db [ord::get_db]

# Each added register is clocked from a leaf net of the centre sample
# register that it runs beside, under the same clock gate, and takes that
# register's reset tie and scan enable. A nearer leaf can be on the SRAM
# branch, which runs about 0.6 ns early. Of the register's leaves, one new
# flop to a leaf, the nearest to the placed flop is taken among those with
# 0.15 ns of hold slack at their sinks, so that its own wire stays short
# and the leaf's other paths keep their hold. Bits 84 to 125 of the window
# registers are row c, columns 2k and 2k+1.
set leaf_hold_floor 0.15
set followed {
    u_core.u_window.quad_saturated_newest$_DFF_P_  {u_core.u_window.newest 84 125}
    u_core.u_window.quad_saturated_middle$_DFF_P_  {u_core.u_window.middle 84 125}
    u_core.u_regression.quad_saturated_1$_DFF_P_   {u_core.u_regression.g_row[2].g_column[2].g_used.sample_1 0 19
                                                    u_core.u_regression.g_row[2].g_column[3].g_used.sample_1 0 19}
    u_core.u_regression.quad_saturated_2$_DFF_P_   {u_core.u_regression.g_row[2].g_column[2].g_used.sample_2 0 19
                                                    u_core.u_regression.g_row[2].g_column[3].g_used.sample_2 0 19}
}

# FILL AND FILLERS
# Both come back once the changed nets are routed.
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
remove_fillers
set before [cell_places]
set start_nets [net_pins]
global_route -start_incremental

# NEW NETS AND GATES
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name is already in the layout" }
    odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
}

# ADDED REGISTERS
# Their clocks are joined once they are placed.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set added_flops {}
foreach flop $eco_added_flops {
    lassign $flop name master connections
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
    lappend added_flops $inst
}

# NEW DATA CONES
set old_nets {}
foreach pin_change $eco_data_pins {
    lassign $pin_change name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
}

# DEAD GATES
set removed [remove_dead_gates $old_nets]
puts "eco: [llength $added] cells added, [llength $removed] gates that drive nothing removed"

# PLACEMENT
# New cells are placed among the cells they connect to, take each net of
# the layout from its nearest buffer, and are placed again and legalized
# with every other cell locked.
set switched [domain_group hdr]
foreach inst $added {
    if {![string match "u_core.*" [$inst getName]]} { error "eco: [$inst getName] is outside the switched domain" }
    join_group $inst $switched
}
place_near_connections $added
tap_nearest_buffers $added
place_near_connections $added

# CLOCKS OF THE ADDED REGISTERS
set used_leaves {}
foreach inst $added_flops {
    set leader [choose_leaf $inst [dict get $followed [$inst getName]] $used_leaves $leaf_hold_floor]
    lappend used_leaves [[[$leader findITerm CLK] getNet] getName]
    foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] connect [[$leader findITerm $pin] getNet]
    }
    puts "eco: [$inst getName] clocked beside [$leader getName]"
}
place_near_connections $added
set locked [lock_cells $added]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
tap_nearest_buffers $added
report_moved_cells $before $reports/eco1_moved.rpt

# SCAN
# Each added register goes into the chain of its nearest switched scan
# flop, just ahead of it.
foreach inst $added_flops {
    set next [nearest_scan_flop $inst $added_flops]
    set scan_input [$next findITerm SCD]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $chain_net
    puts "eco: [$inst getName] stitched ahead of [$next getName]"
}
report_chain_lengths

connect_domain_supplies
check_placement
check_domain_placement $reports/eco1_edit_domains.rpt

# GLOBAL ROUTE
# Wires of every net whose pins changed are taken up.
set touched [changed_nets $start_nets]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

write_cell_list $added $reports/eco1_added_cells.txt
write_name_list $removed $reports/eco1_removed_cells.txt
write_name_list [lmap net $touched { $net getName }] $reports/eco1_touched_nets.txt
save_stage eco1_edit
