# Bad case of the grid check: the placed layout with every via of one
# VDD_HDR followpin removed, so that the rail no longer joins the grid.
read_db $::env(GRID_FAULT_SOURCE)
set block [ord::get_db_block]
set net [$block findNet VDD_HDR]

# RAILS AND VIAS BY ROW
set rails [dict create]
set vias [dict create]
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        set row [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
            dict lappend vias $row $box
        } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
            dict lappend rails $row $box
        }
    }
}

# MIDDLE RAIL WITH VIAS
set rows [lsort -integer [lmap row [dict keys $rails] { expr {[dict exists $vias $row] ? $row : [continue]} }]]
if {[llength $rows] == 0} {
    error "grid fault: no VDD_HDR followpin with vias"
}
set row [lindex $rows [expr {[llength $rows] / 2}]]
set cut [dict get $vias $row]
foreach box $cut {
    odb::dbSBox_destroy $box
}
puts "grid fault: [llength $cut] vias of the VDD_HDR followpin at y [ord::dbu_to_microns $row] um removed"
write_db $::env(BUILD_DIR)/place.odb
