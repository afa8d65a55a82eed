# Bad case of the spare checks: the placed layout with one spare moved out
# of the strip, one in the wrong group, one no longer fixed, one on the
# wrong rail, a flop clocked, an output driving a spare input, a wrong
# master and a whole channel module removed.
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

set grid_modules {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_grid_r\d\dc\d\d)_tiehi$} [$inst getName] -> module]} { lappend grid_modules $module }
}
set grid_modules [lsort $grid_modules]
if {[llength $grid_modules] < 3} { error "spare fault: [llength $grid_modules] grid modules in the source layout" }

# STRIP SPARE INTO THE SWITCHED REGION
set inst [spare spare_strip_s05_nand0]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 302.4]}]
$inst setPlacementStatus FIRM
puts "spare fault: [$inst getName] moved 302.4 um north, out of the strip"

# CHANNEL SPARE IN THE ALWAYS-ON GROUP
set inst [spare spare_chan_lb3t2_inv1]
set group [$inst getGroup]
$group removeInst $inst
[$group getRegion] removeInst $inst
set always_on [$block findGroup aon]
$always_on addInst $inst
[$always_on getRegion] addInst $inst
puts "spare fault: [$inst getName] moved from group [$group getName] to aon"

# BANK FLOP NOT FIXED
set inst [spare spare_bank_cfg_flop05]
$inst setPlacementStatus PLACED
puts "spare fault: [$inst getName] PLACED, not fixed"

# SWITCHED SPARE ON THE ALWAYS-ON RAIL
set module [lindex $grid_modules 1]
set pin [[spare ${module}_xor] findITerm VDD]
$pin disconnect
$pin connect [$block findNet VDD_AON]
puts "spare fault: ${module}_xor/VDD moved to VDD_AON"

# SPARE FLOP ON A FUNCTIONAL CLOCK
set clock ""
foreach inst [$block getInsts] {
    if {[string match "u_core.*" [$inst getName]] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        break
    }
}
if {$clock eq "" || $clock eq "NULL"} { error "spare fault: no clocked switched flop found" }
set pin [[spare spare_chan_lb3t2_flop1] findITerm CLK]
$pin disconnect
$pin connect $clock
puts "spare fault: spare_chan_lb3t2_flop1/CLK moved to clock net [$clock getName]"

# SPARE OUTPUT DRIVING A SPARE INPUT
set module [lindex $grid_modules [expr {[llength $grid_modules] / 2}]]
set net [odb::dbNet_create $block ${module}_fault]
[[spare ${module}_buf] findITerm X] connect $net
set pin [[spare ${module}_dly] findITerm A]
$pin disconnect
$pin connect $net
puts "spare fault: ${module}_buf/X drives ${module}_dly/A, off its tie net"

# WRONG MASTER
set module [lindex $grid_modules 0]
set inst [spare ${module}_nand0]
if {![$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_1]]} { error "spare fault: ${module}_nand0 not swapped" }
puts "spare fault: ${module}_nand0 swapped to sg13g2_nand2_1"

# MISSING MODULE
set module spare_chan_tn1t2
set removed 0
foreach inst [$block getInsts] {
    if {[string match "${module}_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match "${module}_lo*" [$net getName]]} { odb::dbNet_destroy $net }
}
if {$removed == 0} { error "spare fault: no module $module in the source layout" }
puts "spare fault: module $module removed ($removed cells)"

write_def $::env(SPARE_FAULT_DEF)
