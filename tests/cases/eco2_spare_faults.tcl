# Bad case of the spare checks on ECO 2's final layout: an unused spare of
# a used module taken off its tie onto an ECO net, a used spare's pin on
# another net than the gate table's, and a used bank flop no longer fixed.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(SPARE_FAULT_SOURCE)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "spare fault: no cell $name in the source layout" }
    return $inst
}
proc net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "spare fault: no net $name in the source layout" }
    return $net
}

# UNLISTED SPARE INPUT ON AN ECO NET
set pin [[spare spare_grid_r00c07_buf] findITerm A]
$pin disconnect
$pin connect [net eco2_p0_east]
puts "spare fault: spare_grid_r00c07_buf/A moved off its tie onto eco2_p0_east"

# USED SPARE PIN OFF THE GATE TABLE'S NET
# The working copy's inverted output then reaches the switched mux without
# its input gate.
set pin [[spare spare_chan_tn3t1_mux] findITerm A0]
$pin disconnect
$pin connect [net eco2_clip_enable_aon]
puts "spare fault: spare_chan_tn3t1_mux/A0 moved from eco2_clip_enable to eco2_clip_enable_aon"

# USED BANK FLOP NOT FIXED
set inst [spare spare_bank_cfg_flop09]
$inst setPlacementStatus PLACED
puts "spare fault: spare_bank_cfg_flop09 PLACED, not fixed"

write_def $::env(SPARE_FAULT_DEF)
