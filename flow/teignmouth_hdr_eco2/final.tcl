# The patched layout with the changed nets' wiring spliced in, metal fill
# put back with the final stage's own rules, saved, written as netlist
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(BUILD_DIR)/eco2_route.def
source flow/teignmouth_hdr/setup.tcl
source flow/teignmouth_hdr_eco2/lib.tcl
set block [ord::get_db_block]

# WIRING CHECK
# Every net with two pins or more is routed, the changed ones by the
# scratch session and the rest as release 2.3 had them.
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { error "eco: [llength $open_nets] nets without wiring, such as [lindex $open_nets 0]" }

# METAL FILL
# The final stage's rules file, so that the fill is made as in release 2.3
density_fill -rules $::env(ECO_FILL_RULES)
set fill_count [dict create]
foreach fill [$block getFills] {
    dict incr fill_count [[$fill getTechLayer] getName]
}
puts "fill: $fill_count"

save_eco_stage final
write_verilog -remove_cells $filler_cells $build/final.v
