# Bad case of the flow's per-stage spare check: the placed layout with one
# spare moved, one resized, one removed, one out of its group, one on the
# wrong rail, one input off its tie net, one output driving a net, one
# flop no longer fixed and one spare that the spare stage did not make.
# The check must stop and name each.
read_db $::env(SPARE_FAULT_SOURCE)
source flow/teignmouth_hdr/setup.tcl
set block [ord::get_db_block]
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "spare fault: no $name in the layout" }
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    return $inst
}

# FAULTS
set inst [spare spare_grid_r03c07_nand0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
$inst setPlacementStatus FIRM
set inst [spare spare_chan_lb2t1_buf]
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
$inst setPlacementStatus FIRM
odb::dbInst_destroy [spare spare_strip_s03_xor]
set inst [spare spare_bank_cfg_flop05]
join_group $inst [domain_group hdr]
$inst setPlacementStatus FIRM
set inst [spare spare_grid_r05c10_inv0]
[$inst findITerm VDD] connect [$block findNet VDD_AON]
$inst setPlacementStatus FIRM
set inst [spare spare_grid_r03c01_mux]
[$inst findITerm A0] disconnect
$inst setPlacementStatus FIRM
set net [odb::dbNet_create $block spare_fault_net]
foreach {name pin} {spare_grid_r04c02_nand1 Y spare_grid_r04c02_inv1 A} {
    set inst [spare $name]
    [$inst findITerm $pin] connect $net
    $inst setPlacementStatus FIRM
}
[spare spare_grid_r00c00_flop1] setPlacementStatus PLACED
set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] spare_grid_r99c99_inv0]
$extra setLocation $x $y
puts "spare fault: 9 faults put into the placed layout"

# CHECK
set expected {
    "spare_grid_r03c07_nand0 moved"
    "spare_chan_lb2t1_buf resized to sg13g2_buf_2"
    "spare_strip_s03_xor removed"
    "spare_bank_cfg_flop05 out of group aon"
    "spare_grid_r05c10_inv0 not on VDD_HDR"
    "spare_grid_r03c01_mux/A0 off its tie net"
    "spare_grid_r04c02_nand1/Y drives spare_fault_net"
    "spare_grid_r00c00_flop1 PLACED, not fixed"
    "spare_grid_r99c99_inv0 not made by the spare stage"
}
if {![catch {check_spares faults $::env(SPARE_FAULT_RECORD)} message]} {
    puts "spare check: FAIL it passed a layout with known faults"
    exit 1
}
puts "spare check: stopped with: $message"
set report [read [open $::env(BUILD_DIR)/reports/faults_spares.rpt]]
set missed 0
foreach fault $expected {
    if {[string first $fault $report] < 0} {
        puts "spare check: FAIL did not name: $fault"
        incr missed
    }
}
if {$missed} { exit 1 }
puts "spare check: all [llength $expected] faults named as expected"
