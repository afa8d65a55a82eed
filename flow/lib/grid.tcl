proc um {value} { ord::microns_to_dbu $value }

# Stripe boxes {x0 y0 x1 y1} in dbu of one net on one layer
proc supply_stripes {net_name layer_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

proc find_block_via {pattern} {
    foreach via [[ord::get_db_block] getVias] {
        if {[string match $pattern [$via getName]]} { return $via }
    }
    error "grid: no via like $pattern; the switched grid makes it"
}

# Horizontal Metal5 straps over the strip, each centred on a rail of its
# own net, with a via to every TopMetal1 strap of that net that it
# crosses. The region grid cannot hold them: pdngen then takes the
# followpins' next layer to be Metal5, which runs parallel, and stops.
proc add_strip_straps {net_name centres x0 x1 width via_pattern} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set metal5 [[[ord::get_db] getTech] findLayer Metal5]
    set via [find_block_via $via_pattern]
    set straps [supply_stripes $net_name TopMetal1]
    set swire [odb::dbSWire_create $net ROUTED]
    set vias 0
    foreach centre $centres {
        set y0 [um [expr {$centre - $width / 2.0}]]
        set y1 [um [expr {$centre + $width / 2.0}]]
        odb::dbSBox_create $swire $metal5 [um $x0] $y0 [um $x1] $y1 STRIPE
        foreach box $straps {
            lassign $box sx0 sy0 sx1 sy1
            if {$sy0 > $y0 || $sy1 < $y1} continue
            odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [um $centre] STRIPE
            incr vias
        }
    }
    puts "grid: [llength $centres] Metal5 straps and $vias vias on $net_name in the strip"
}

# The two grids each stop short of the boundary, so every ground strap
# of the strip is joined in TopMetal1 to the switched grid's strap at the
# same place. VSS is then one net in metal, not two joined by cells.
proc bridge_ground_straps {net_name boundary reach} {
    set net [[ord::get_db_block] findNet $net_name]
    set layer [[[ord::get_db] getTech] findLayer TopMetal1]
    set boundary [um $boundary]
    set reach [um $reach]
    set below {}
    set above {}
    foreach box [supply_stripes $net_name TopMetal1] {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $boundary + $reach && $y1 >= $boundary - $reach} { dict set below "$x0 $x1" $y1 }
        if {$y0 >= $boundary - $reach && $y0 <= $boundary + $reach} { dict set above "$x0 $x1" $y0 }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set bridges 0
    dict for {span top} $below {
        if {![dict exists $above $span]} continue
        lassign $span x0 x1
        odb::dbSBox_create $swire $layer $x0 $top $x1 [dict get $above $span] STRIPE
        incr bridges
    }
    if {!$bridges} { error "grid: no $net_name straps meet across the boundary" }
    puts "grid: $bridges $net_name straps bridged across the domain boundary"
}

# One block pin on TopMetal1 at each tap, on the net's strap nearest the
# point; sign-off feeds the net at these pins only.
proc add_supply_pin {net_name index x y length} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set layer [[[ord::get_db] getTech] findLayer TopMetal1]
    set best {}
    set best_distance 1e30
    foreach box [supply_stripes $net_name TopMetal1] {
        lassign $box x0 y0 x1 y1
        set half [expr {[um $length] / 2}]
        if {[um $y] - $half < $y0 || [um $y] + $half > $y1} continue
        set distance [expr {abs(($x0 + $x1) / 2 - [um $x])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $box
        }
    }
    if {$best eq ""} { error "grid: no $net_name strap on TopMetal1 near ($x, $y)" }
    lassign $best x0 y0 x1 y1
    set bterm [odb::dbBTerm_create $net "${net_name}_$index"]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {[um $length] / 2}]
    odb::dbBox_create $bpin $layer $x0 [expr {[um $y] - $half}] $x1 [expr {[um $y] + $half}]
    $bpin setPlacementStatus FIRM
    return [format "%s_%d at (%.2f, %.2f)" $net_name $index [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] $y]
}
