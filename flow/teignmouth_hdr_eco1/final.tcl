read_db $::env(BUILD_DIR)/eco1_repair.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNAS
# Rerouted nets can break the rules again, so the check and repair go
# round until none is left, three times at most.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/eco1_antennas_$round.rpt]
    puts "eco: antenna round $round, $antennas violations"
    if {$antennas == 0} break
    remove_fillers
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    join_added_cells
    connect_domain_supplies
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_cells
    join_added_cells
    connect_domain_supplies
    detailed_route -output_drc $reports/eco1_antenna_drc_$round.rpt -verbose 1
}
if {$antennas} { error "eco: $antennas antenna violations after three rounds" }

# METAL FILL
# The frozen layout's own fill rules, over the whole block: the fill
# differs from release 1.0's only where wires moved.
density_fill -rules $::env(ECO_FILL_RULES)
set fill_count [dict create]
foreach fill [[ord::get_db_block] getFills] {
    dict incr fill_count [[$fill getTechLayer] getName]
}
puts "fill: $fill_count"

check_placement
check_domain_placement $reports/eco1_final_domains.rpt
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v
