read_db $::env(BUILD_DIR)/place.odb
source flow/teignmouth_hdr/setup.tcl
read_sdc $main_sdc
apply_tool_settings
set_max_transition $flow_max_slew [current_design]
set_dont_use $dont_use_cells

# SRAM BRANCH
# Both clock pins of every SRAM run ahead of the registers, which gives
# the read path time and covers the SRAM input hold (about 1 ns at the
# slow corner). The tree builder turns this latency into skew and then
# drops it.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_latency -$sram_clock_lead $sram_clock_pins

# CLOCK GATES AT THEIR FLOPS
# Each gate below the domain gate moves to the centre of the sinks that it
# clocks, so that its tree is built from there. Gates in the always-on
# strip keep their row and move along it; the domain gate stays where the
# placer put it, beside the strip's clock root.
set domain_gate u_aon.u_core_clock_gate.u_cell
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getName] eq $domain_gate} continue
    set sinks 0
    set x_sum 0
    set y_sum 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sinks
        incr x_sum $x
        incr y_sum $y
    }
    if {$sinks == 0} continue
    lassign [$gate getLocation] x y
    set x [expr {$x_sum / $sinks}]
    if {![string match u_aon.* [$gate getName]]} { set y [expr {$y_sum / $sinks}] }
    $gate setLocation $x $y
    puts "clock: [$gate getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), centre of $sinks sinks"
}
detailed_placement
check_placement

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too, so a leaf takes at
# most eight sinks. Skew is bounded, or the builder spends it on timing.
# Clock gates stay single: the switched branch must keep its one gate in
# the strip.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25 \
    -no_gate_clones -latency_as_skew
join_added_cells
connect_domain_supplies
detailed_placement

# REPAIR
# Port budgets follow the tree: with the tree built, the constraints
# measure port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $main_sdc
apply_tool_settings
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $sram_hold_margin
join_added_cells
connect_domain_supplies
detailed_placement
check_placement
check_domain_placement $reports/clock_domains.rpt

# REPORTS
estimate_parasitics -placement
report_stage_summary clock
report_clock_skew >> $reports/clock_summary.rpt

set port_registers [port_register_clock_pins [get_ports pi_*] [get_ports po_*]]
set port_clock_window [expr {$port_clock_share * [get_property [get_clocks pix_clk] period]}]
set worst_port_offset [report_clock_arrivals pix_clk $sram_clock_pins $port_registers $port_clock_window $reports/clock_arrivals.rpt]
puts "clock: port registers within [format %.3f $worst_port_offset] ns of the mean arrival"
report_clock_fanout 8 $reports/clock_fanout.rpt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/clock_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/clock_hold_paths.rpt
report_paths_by_unit slow 5000 $reports/clock_paths_by_unit.rpt

save_stage clock
