# Cells of a spare module in row order. Inputs go to the module's tie-low
# cells eight at a time, each tie placed among its loads.
set spare_module_cells {
    flop0 sg13g2_sdfrbp_1
    nand0 sg13g2_nand2_2
    nand1 sg13g2_nand2_2
    nor0 sg13g2_nor2_2
    nor1 sg13g2_nor2_2
    inv0 sg13g2_inv_2
    inv1 sg13g2_inv_2
    aoi sg13g2_a21oi_1
    oai sg13g2_o21ai_1
    mux sg13g2_mux2_1
    xor sg13g2_xor2_1
    buf sg13g2_buf_4
    dly sg13g2_dlygate4sd3_1
    flop1 sg13g2_sdfrbp_1
    tiehi sg13g2_tiehi
}
set spare_crossing_cells {and0 sg13g2_and2_1 and1 sg13g2_and2_1}
set spare_tie_loads 8

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc spare_width {cells} {
    set width 0
    foreach {role master} $cells { incr width [[spare_master $master] getWidth] }
    return $width
}

proc signal_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Rows of cells with the tie cells put in: tie k follows the cell that
# holds its fifth load, or the last one. Ties are numbered over all rows,
# with two digits past ten.
proc with_ties {rows} {
    set total 0
    foreach cells $rows {
        foreach {role master} $cells { incr total [llength [signal_inputs [spare_master $master]]] }
    }
    set digits [expr {$total > 10 * $::spare_tie_loads ? 2 : 1}]
    set loads 0
    set ties 0
    set result {}
    foreach cells $rows {
        set ordered {}
        foreach {role master} $cells {
            lappend ordered $role $master
            set before $loads
            incr loads [llength [signal_inputs [spare_master $master]]]
            while {$before < $ties * $::spare_tie_loads + 5 && $loads >= $ties * $::spare_tie_loads + 5} {
                lappend ordered [format tielo%0*d $digits $ties] sg13g2_tielo
                incr ties
            }
        }
        lappend result $ordered
    }
    while {$ties * $::spare_tie_loads < $loads} {
        lset result end [concat [lindex $result end] [list [format tielo%0*d $digits $ties] sg13g2_tielo]]
        incr ties
    }
    return $result
}

# Rows by their lower edge, for the free-space queries
proc spare_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
    }
    return $rows
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# The row that holds x0..x1 at y, snapped to its sites, or {}
proc row_span {rows y x0 width} {
    if {![dict exists $rows $y]} { return {} }
    foreach row [dict get $rows $y] {
        lassign $row row_x0 row_x1 orient origin site
        set x [expr {$origin + int(round(double($x0 - $origin) / $site)) * $site}]
        if {$x >= $row_x0 && $x + $width <= $row_x1} { return [list $x $orient] }
    }
    return {}
}

# Free place nearest to a point (dbu) for a module of the given half
# widths, one half a row: inside the region, clear of blockages, macros,
# other spares and the keep-out boxes. Returns {x y orient} per half.
proc find_spare_place {center_x center_y widths region keep_out reach} {
    set rows $::spare_row_index
    set row_height [ord::microns_to_dbu 3.78]
    set step [ord::microns_to_dbu 0.96]
    set width [tcl::mathfunc::max {*}$widths]
    set height [expr {[llength $widths] * $row_height}]
    set candidates {}
    foreach y [dict keys $rows] {
        set dy [expr {$y + $height / 2.0 - $center_y}]
        if {abs($dy) > $reach} continue
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
            lappend candidates [list [expr {hypot($dx, $dy)}] [expr {$center_x - $width / 2 + $dx}] $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x0 y
        set box [list $x0 $y [expr {$x0 + $width}] [expr {$y + $height}]]
        if {![box_inside $box $region]} continue
        set clear 1
        foreach other [concat $keep_out $::spare_taken] {
            if {[boxes_overlap $box $other]} { set clear 0; break }
        }
        if {!$clear} continue
        set halves {}
        set row_y $y
        foreach half_width $widths {
            set span [row_span $rows $row_y [expr {$x0 + ($width - $half_width) / 2}] $half_width]
            if {$span eq {}} { set halves {}; break }
            lappend halves [list [lindex $span 0] $row_y [lindex $span 1]]
            incr row_y $row_height
        }
        if {[llength $halves] != [llength $widths]} continue
        lappend ::spare_taken $box
        return $halves
    }
    error "spares: no free rows within [ord::dbu_to_microns $reach] um of\
        ([ord::dbu_to_microns $center_x], [ord::dbu_to_microns $center_y])"
}

# One spare cell, fixed, in its group, on its rail
proc create_spare {name master x y orient group rail} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [spare_master $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    join_group $inst [domain_group $group]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet $rail] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    return $inst
}

# A module's cells in rows, each row a list of role master pairs, placed
# at the given halves. Every input goes to a tie-low net, every output
# stays open. Writes one manifest line a cell.
proc build_spare_module {prefix rows halves group rail manifest} {
    set made {}
    foreach cells $rows half $halves {
        lassign $half x y orient
        foreach {role master} $cells {
            set inst [create_spare ${prefix}_$role $master $x $y $orient $group $rail]
            dict set made $role $inst
            incr x [[$inst getMaster] getWidth]
        }
    }
    set block [ord::get_db_block]
    set loads {}
    foreach cells $rows {
        foreach {role master} $cells {
            if {[string match tie* $role]} continue
            foreach pin [signal_inputs [spare_master $master]] { lappend loads [[dict get $made $role] findITerm $pin] }
        }
    }
    set tie 0
    for {set first 0} {$first < [llength $loads]} {incr first $::spare_tie_loads} {
        set role [format tielo%0*d [expr {[llength $loads] > 10 * $::spare_tie_loads ? 2 : 1}] $tie]
        if {![dict exists $made $role]} { error "spares: $prefix has no $role for its inputs" }
        set net [odb::dbNet_create $block ${prefix}_lo$tie]
        [[dict get $made $role] findITerm L_LO] connect $net
        foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_loads - 1}]] { $iterm connect $net }
        incr tie
    }
    dict for {role inst} $made {
        if {![string match flop* $role]} { $inst setDoNotTouch 1 }
        lassign [$inst getLocation] x y
        puts $manifest [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [[$inst getGroup] getName] $rail] \t]
    }
    return [dict size $made]
}

# Split a row into two of nearly equal width, in order
proc split_row {cells} {
    set total [spare_width $cells]
    set first {}
    set second {}
    set width 0
    foreach {role master} $cells {
        set cell_width [[spare_master $master] getWidth]
        if {[llength $second] == 0 && $width + $cell_width / 2 <= $total / 2} {
            lappend first $role $master
            incr width $cell_width
        } else {
            lappend second $role $master
        }
    }
    return [list $first $second]
}

# SPARE CHECK
# Every spare of the manifest is where the spare stage made it, with the
# same master, fixed, in its group, on its rail, its inputs on tie nets
# and its outputs open; no other spare exists. Stops the stage if not.
proc check_spares {stage manifest_file} {
    set block [ord::get_db_block]
    set manifest [open $manifest_file]
    set faults {}
    set counts [dict create]
    set expected [dict create]
    while {[gets $manifest line] >= 0} {
        lassign [split $line \t] name master x y orient group rail
        dict set expected $name 1
        set module [string range $name 0 [expr {[string last _ $name] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend faults "$name removed"; continue }
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name resized to [[$inst getMaster] getName]" }
        if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name [$inst getPlacementStatus], not fixed" }
        if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $group} { lappend faults "$name out of group $group" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" && ($net eq "NULL" || [$net getName] ne $rail)} { lappend faults "$name not on $rail" }
            if {$type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS")} { lappend faults "$name not on VSS" }
            if {$type in {POWER GROUND}} continue
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${module}_lo* [$net getName]])} {
                lappend faults "$name/[[$iterm getMTerm] getName] off its tie net"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                && ![string match spare_*_lo* [$net getName]]} {
                lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
        regexp {^spare_([a-z]+)_} $name -> region
        dict incr counts "$region $master"
    }
    close $manifest
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
            lappend faults "[$inst getName] not made by the spare stage"
        }
    }
    set out [open $::env(BUILD_DIR)/reports/${stage}_spares.rpt w]
    dict for {key count} $counts { puts $out [format "%-28s %5d" $key $count] }
    puts $out "faults [llength $faults]"
    foreach fault [lrange $faults 0 49] { puts $out "  $fault" }
    close $out
    if {[llength $faults]} { error "spares: $stage has [llength $faults] faults, such as [lindex $faults 0]" }
    puts "spares: $stage [dict size $expected] cells unchanged, fixed, in their groups and on their rails"
}
