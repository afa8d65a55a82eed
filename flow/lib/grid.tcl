proc um {value} { ord::microns_to_dbu $value }

# Stripe boxes {x0 y0 x1 y1} in dbu of one net on one layer
proc supply_stripes {net_name layer_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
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

# Pin channels: the gap between the two strips of each pair, as boxes
# {x0 y0 x1 y1} in dbu, from where the SRAMs stand
proc pin_channels {srams min_gap} {
    set tiers [dict create]
    foreach inst $srams {
        set box [$inst getBBox]
        dict lappend tiers [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channels {}
    dict for {y strips} $tiers {
        set strips [lsort -integer -index 0 $strips]
        foreach west [lrange $strips 0 end-1] east [lrange $strips 1 end] {
            if {[lindex $east 0] - [lindex $west 2] < [um $min_gap]} continue
            lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
        }
    }
    return $channels
}

# Metal5 pieces of a net over a pin channel where pdngen left none: it
# drops a piece that meets only one of the net's straps, so a channel
# with a single strap of the net gets no Metal5 of that net. Each piece
# runs across that strap, 4 um past its edges, on the net's strap centres
# and pitch, with the net's strap via array to TopMetal1.
proc add_channel_straps {channels nets layer_name width pitch via_pattern} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set via [find_block_via $via_pattern]
    set half [expr {[um $width] / 2}]
    set reach [um 4.0]
    set added 0
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        foreach net_name $nets {
            set inside {}
            foreach box [supply_stripes $net_name TopMetal1] {
                lassign $box x0 y0 x1 y1
                if {$y0 > $cy0 + [um 10.0] || $y1 < $cy1 - [um 10.0]} continue
                if {min($x1, $cx1) - max($x0, $cx0) >= [um 4.0]} { lappend inside $box }
            }
            if {[llength $inside] != 1} continue
            set centres {}
            foreach box [supply_stripes $net_name $layer_name] {
                lassign $box x0 y0 x1 y1
                lappend centres [expr {($y0 + $y1) / 2}]
                if {$x0 < $cx1 && $x1 > $cx0 && $y1 > $cy0 && $y0 < $cy1} { set centres {}; break }
            }
            if {![llength $centres]} continue
            lassign [lindex $inside 0] sx0 sy0 sx1 sy1
            set x [expr {($sx0 + $sx1) / 2}]
            set px0 [expr {max($cx0, $sx0 - $reach)}]
            set px1 [expr {min($cx1, $sx1 + $reach)}]
            set step [um $pitch]
            set y [expr {[lindex $centres 0] + $step * int(ceil(double($cy0 + $half - [lindex $centres 0]) / $step))}]
            set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            for {} {$y + $half <= $cy1} {incr y $step} {
                odb::dbSBox_create $swire $layer $px0 [expr {$y - $half}] $px1 [expr {$y + $half}] STRIPE
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr added
            }
        }
    }
    puts "grid: $added $layer_name pieces added over pin channels with a single strap of their net"
}

# Areas below the upper tier's pin channels, as boxes {x0 y0 x1 y1} in
# dbu: each channel widened by the margin on both sides, from depth below
# the tier's foot up to it
proc channel_feet {srams margin depth} {
    set foot 0
    foreach inst $srams { set foot [expr {max($foot, [[$inst getBBox] yMin])}] }
    set feet {}
    foreach channel [pin_channels $srams 30.0] {
        lassign $channel cx0 cy0 cx1 cy1
        if {$cy0 != $foot} continue
        lappend feet [list [expr {$cx0 - [um $margin]}] [expr {$foot - [um $depth]}] [expr {$cx1 + [um $margin]}] $foot]
    }
    return $feet
}

# A copy of one of the grid's via arrays with fewer cut columns
proc narrow_via {pattern columns} {
    set block [ord::get_db_block]
    set old [find_block_via $pattern]
    set name "[$old getName]_narrow$columns"
    set via [$block findVia $name]
    if {$via ne "NULL"} { return $via }
    set params [$old getViaParams]
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$old getViaGenerateRule]
    $via setViaParams $params
    return $via
}

# The TopMetal1 straps run whole over the pin channels, so that the
# channels' logic draws from the mesh at both ends of the tier. pdngen's
# stacks from each rail up to every strap above it would block Metal2 to
# Metal4 across the channel, so inside a channel they give way to one
# narrowed stack per rail and net, under the strap of that net with the
# widest stretch inside the channel.
proc thin_channel_stacks {channels nets strap_width clearance} {
    set w [expr {int(round($strap_width * 1000))}]
    set rail_stack [lmap pattern [list via1_2_${w}_440_* via2_3_${w}_440_* via3_4_${w}_440_* via4_5_${w}_440_*] { narrow_via $pattern 5 }]
    set rail_top [narrow_via via5_6_${w}_440_* 2]
    set clearance [um $clearance]
    set removed 0
    set stacks 0
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        set ix0 [expr {$cx0 + $clearance}]
        set ix1 [expr {$cx1 - $clearance}]
        foreach net_name $nets {
            set net [[ord::get_db_block] findNet $net_name]
            # pdngen's rail stacks inside the channel: vias under 2 um
            # tall (a Metal5 strap's array is taller), centred in the
            # channel. Where a strap reaches a few um past the channel's
            # edge, pdngen also draws a Metal5 pad of its own for the
            # stack, which would float once the vias go, so it goes too.
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox getTechVia] ne "NULL"} continue
                    if {[$sbox yMax] - [$sbox yMin] > [um 2.0]} continue
                    if {![$sbox isVia] && ([[$sbox getTechLayer] getName] ne "Metal5" || [$sbox xMax] - [$sbox xMin] > [um 10.0])} continue
                    set vx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    set vy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                    if {$vx <= $cx0 || $vx >= $cx1 || $vy < $cy0 || $vy > $cy1} continue
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
            # The net's strap with the widest stretch inside the channel
            set best_width 0
            foreach box [supply_stripes $net_name TopMetal1] {
                lassign $box x0 y0 x1 y1
                if {$y0 > $cy0 + [um 10.0] || $y1 < $cy1 - [um 10.0]} continue
                set lo [expr {max($x0, $ix0)}]
                set hi [expr {min($x1, $ix1)}]
                if {$hi - $lo > $best_width} {
                    set best_width [expr {$hi - $lo}]
                    set x [expr {($lo + $hi) / 2}]
                }
            }
            if {$best_width < [um 4.0]} { error "grid: no $net_name strap over the channel at x [ord::dbu_to_microns $cx0]" }
            set metal5 {}
            foreach box [supply_stripes $net_name Metal5] {
                lassign $box x0 y0 x1 y1
                if {$x0 < $x && $x1 > $x} { lappend metal5 [expr {($y0 + $y1) / 2}] }
            }
            set swire [odb::dbSWire_create $net ROUTED]
            foreach box [supply_stripes $net_name Metal1] {
                lassign $box x0 y0 x1 y1
                set y [expr {($y0 + $y1) / 2}]
                if {$x0 >= $x || $x1 <= $x || $y < $cy0 || $y > $cy1} continue
                foreach via $rail_stack { odb::dbSBox_create $swire $via $x $y STRIPE }
                if {[lsearch -exact $metal5 $y] < 0} { odb::dbSBox_create $swire $rail_top $x $y STRIPE }
                incr stacks
            }
        }
    }
    puts "grid: $removed rail vias removed at [llength $channels] pin channels, $stacks narrowed rail stacks put in their place"
}

# Where a rail stack ends under a Metal5 strap's own TopVia1 array, the
# two arrays' cuts can stand too close (where a strap is clipped at the
# domain boundary, say, or where the two arrays differ in column count
# by an odd number). The rail stack's top via goes there: the strap's
# array joins both.
proc drop_covered_vias {net_names} {
    set dropped 0
    foreach net_name $net_names {
        set net [[ord::get_db_block] findNet $net_name]
        set rail_tops {}
        set strap_tops {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getTechVia] ne "NULL"} continue
                set name [[$sbox getBlockVia] getName]
                if {![string match via5_6_* $name]} continue
                if {[$sbox yMax] - [$sbox yMin] > [um 2.0]} { lappend strap_tops $sbox } else { lappend rail_tops $sbox }
            }
        }
        foreach rail $rail_tops {
            set x [expr {([$rail xMin] + [$rail xMax]) / 2}]
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            foreach strap $strap_tops {
                if {$x > [$strap xMin] && $x < [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
                    odb::dbSBox_destroy $rail
                    incr dropped
                    break
                }
            }
        }
    }
    puts "grid: $dropped rail-stack TopVia1 arrays under strap arrays dropped"
}

# pdngen gives each rail stack's TopVia1 as many columns as the lower
# vias, and its Metal5 pad then runs 8 um along the rail under a 16 um
# strap. Four columns, as under the 4 um straps, carry a rail's current.
proc narrow_rail_tops {net_names columns} {
    set narrowed 0
    foreach net_name $net_names {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            set tops {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getTechVia] ne "NULL"} continue
                set via [$sbox getBlockVia]
                if {![string match via5_6_*_440_* [$via getName]] || [string match *_narrow* [$via getName]]} continue
                if {[[$via getViaParams] getNumCutCols] <= $columns} continue
                lappend tops [list $sbox [$via getName]]
            }
            foreach item $tops {
                lassign $item sbox name
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set narrow [narrow_via $name $columns]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $narrow $x $y STRIPE
                incr narrowed
            }
        }
    }
    puts "grid: $narrowed rail-stack TopVia1 arrays cut to $columns columns"
}

# Areas east of each SRAM tier, as boxes {x0 y0 x1 y1} in dbu: from the
# tier's last strip to the core's east edge, and from the tier's foot up
# to the next tier's foot (or the core's top)
proc east_of_tiers {srams core_x1 core_y1} {
    set tiers [dict create]
    foreach inst $srams {
        set box [$inst getBBox]
        set foot [$box yMin]
        if {![dict exists $tiers $foot] || [$box xMax] > [dict get $tiers $foot]} { dict set tiers $foot [$box xMax] }
    }
    set feet [lsort -integer [dict keys $tiers]]
    set areas {}
    foreach foot $feet next [concat [lrange $feet 1 end] [um $core_y1]] {
        lappend areas [list [dict get $tiers $foot] $foot [um $core_x1] $next]
    }
    return $areas
}

# Each horizontal strap of the nets on the layer is widened, about its
# own centre line, where it runs inside one of the areas and stays inside
# it once widened. The strap is cut into abutting pieces so that every
# piece keeps one width.
proc widen_straps {net_names layer_name width areas} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half [expr {[um $width] / 2}]
    set widened 0
    foreach net_name $net_names {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} continue
                set x0 [$sbox xMin]
                set x1 [$sbox xMax]
                set y0 [$sbox yMin]
                set y1 [$sbox yMax]
                if {$x1 - $x0 < [um 20.0] || $y1 - $y0 >= 2 * $half} continue
                set centre [expr {($y0 + $y1) / 2}]
                set spans {}
                foreach area $areas {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$centre - $half < $ay0 || $centre + $half > $ay1} continue
                    set lo [expr {max($x0, $ax0)}]
                    set hi [expr {min($x1, $ax1)}]
                    if {$hi > $lo} { lappend spans [list $lo $hi] }
                }
                if {![llength $spans]} continue
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                set at $x0
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span lo hi
                    if {$lo > $at} { odb::dbSBox_create $swire $layer $at $y0 $lo $y1 $shape }
                    odb::dbSBox_create $swire $layer [expr {max($lo, $at)}] [expr {$centre - $half}] $hi [expr {$centre + $half}] $shape
                    set at [expr {max($at, $hi)}]
                    incr widened
                }
                if {$at < $x1} { odb::dbSBox_create $swire $layer $at $y0 $x1 $y1 $shape }
            }
        }
    }
    puts "grid: $widened $layer_name strap pieces widened to $width um"
}

