# CELL AND NET RECORDS
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[is_supply_net $net]} continue
        dict set pins [$net getName] [net_pin_list $net]
    }
    return $pins
}

proc net_pin_list {net} {
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $names]
}

# Signal nets that are new or whose pins changed since the record
proc changed_nets {start} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[is_supply_net $net]} continue
        set name [$net getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [net_pin_list $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# PATCH REFERENCES
# {new NAME} is a net that the patch adds, {pin INSTANCE PIN} the net on a
# pin of the layout (made when the pin has none), {port NAME} a port's net.
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: the layout has no cell $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {. _ \[ _ \] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: the layout has no port $name" }
            set net [$bterm getNet]
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $reference" }
    return $net
}

# DEAD GATES
# Starting from the nets that lost a load, every gate whose outputs drive
# nothing is removed, and so on back through its inputs. Registers and
# macros stay.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc remove_dead_gates {nets} {
    set removed {}
    set work $nets
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[catch {$net getName}] || [net_loads $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [string match "sg13g2_*df*" [$master getName]] || [$driver isDoNotTouch]} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [is_supply_net $pin_net]} continue
            if {[$iterm isInputSignal]} { lappend inputs $pin_net } else { lappend outputs $pin_net }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
        }
        lappend work {*}$inputs
    }
    return $removed
}

# PLACEMENT
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Data neighbours of a cell: clock, reset and scan pins and nets of more
# than 30 pins are left out, so that a cell is drawn to its data.
proc data_neighbours {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply_net $net] || [llength [$net getITerms]] > 30} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend neighbours [$other getInst] }
        }
    }
    return $neighbours
}

# Quadratic placement of the new cells among the fixed ones: each net is
# a clique, and every pass moves each new cell to the weighted mean of
# its neighbours.
proc place_near_connections {added} {
    set new [dict create]
    foreach inst $added { dict set new $inst 1 }
    set edges [dict create]
    foreach inst $added {
        set list {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {RESET_B SCE SCD}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [is_supply_net $net]} continue
            # A flop is drawn to the leaf buffer that clocks it as to four data
            # neighbour, which keeps the leaf's new wire short.
            if {$pin eq "CLK"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend list [$other getInst] 4.0 }
                }
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 30} continue
            set weight [expr {1.0 / max(1, [llength $pins] - 1)}]
            foreach other $pins {
                if {[$other getInst] ne $inst} { lappend list [$other getInst] $weight }
            }
        }
        dict set edges $inst $list
    }
    set places [dict create]
    foreach inst $added {
        set xs 0.0
        set ys 0.0
        set total 0.0
        foreach {other weight} [dict get $edges $inst] {
            if {[dict exists $new $other]} continue
            lassign [inst_centre $other] x y
            set xs [expr {$xs + $weight * $x}]
            set ys [expr {$ys + $weight * $y}]
            set total [expr {$total + $weight}]
        }
        if {$total > 0} { dict set places $inst [list [expr {$xs / $total}] [expr {$ys / $total}]] }
    }
    for {set pass 0} {$pass < 40} {incr pass} {
        foreach inst $added {
            set xs 0.0
            set ys 0.0
            set total 0.0
            foreach {other weight} [dict get $edges $inst] {
                if {[dict exists $new $other]} {
                    if {![dict exists $places $other]} continue
                    lassign [dict get $places $other] x y
                } else {
                    lassign [inst_centre $other] x y
                }
                set xs [expr {$xs + $weight * $x}]
                set ys [expr {$ys + $weight * $y}]
                set total [expr {$total + $weight}]
            }
            if {$total > 0} { dict set places $inst [list [expr {$xs / $total}] [expr {$ys / $total}]] }
        }
    }
    foreach inst $added {
        if {![dict exists $places $inst]} { error "eco: [$inst getName] has no placed neighbour" }
        lassign [dict get $places $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
}

# A new cell that reads a net of the layout takes it from the nearest
# net of that net's buffer tree, so that the new load stays local.
proc buffer_tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $nets
}

proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc tap_nearest_buffers {added} {
    set new [dict create]
    foreach inst $added { dict set new $inst 1 }
    set moved 0
    foreach inst $added {
        lassign [inst_centre $inst] x y
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [is_supply_net $net] || [string match "*eco1_*" [$net getName]]} continue
            set best $net
            set best_distance inf
            foreach candidate [buffer_tree_nets $net] {
                set place [net_driver_place $candidate]
                if {![llength $place]} continue
                lassign $place driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    puts "eco: $moved inputs of new cells moved to a nearer buffer of their net"
}

# Every placed cell but the given ones is locked; returns those locked.
proc lock_cells {free} {
    set skip [dict create]
    foreach inst $free { dict set skip $inst 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# Cells of the record that moved, changed master or are gone
proc report_moved_cells {before file} {
    set block [ord::get_db_block]
    set moved 0
    set resized 0
    set gone 0
    set out [open $file w]
    dict for {name state} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr gone
            continue
        }
        lassign $state x y master
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            incr moved
            puts $out "moved $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
            puts $out "resized $name"
        }
    }
    close $out
    puts "eco: of the cells before this step, $moved moved, $resized resized, $gone removed"
    return $moved
}

# CLOCK LEAVES
# One more sink delays a leaf a little, which takes that much hold from
# every path into its sinks.
proc leaf_hold_slack {leaf} {
    set worst inf
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
        foreach pin {D SCD} {
            set slack [get_property [sta::find_pin "[$inst getName]/$pin"] slack_min]
            if {$slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# The leaves of the bits of the registers given as {name first last ...},
# each as {net leader sinks hold_slack}
proc register_leaves {specs} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        set match 0
        foreach {register first last} $specs {
            set prefix "$register\["
            if {[string first $prefix $name] != 0} continue
            set bit [lindex [split [string range $name [string length $prefix] end] \]] 0]
            if {[string is integer -strict $bit] && $bit >= $first && $bit <= $last} { set match 1 }
        }
        if {!$match} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {[dict exists $leaves [$leaf getName]]} continue
        dict set leaves [$leaf getName] [list $leaf $inst [expr {[llength [$leaf getITerms]] - 1}] [leaf_hold_slack $leaf]]
    }
    if {![dict size $leaves]} { error "eco: no register of $specs in the layout" }
    return $leaves
}

# Of those leaves, below the library's fanout limit of 8 and not in the
# skip list, the nearest to the flop among those with at least the given
# hold slack at their sinks, else the one with the most.
proc choose_leaf {flop specs skip hold_floor} {
    lassign [inst_centre $flop] x y
    set best ""
    foreach {name leaf} [register_leaves $specs] {
        lassign $leaf net leader sinks slack
        if {$name in $skip || $sinks >= 8} continue
        lassign [net_driver_place $net] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        set key [list [expr {$slack >= $hold_floor}] [expr {$slack >= $hold_floor ? -$distance : $slack}]]
        if {$best eq "" || [lindex $key 0] > [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
            set best $leaf
            set best_key $key
        }
    }
    if {$best eq ""} { error "eco: no leaf of $specs is free for [$flop getName]" }
    lassign $best net leader sinks slack
    puts [format "eco: [$flop getName] on leaf %s, %d sinks, hold slack %.3f ns at them, %.0f um away" \
        [$net getName] $sinks $slack [expr {abs([lindex [net_driver_place $net] 0] - $x) / 1000.0 + abs([lindex [net_driver_place $net] 1] - $y) / 1000.0}]]
    return $leader
}

# SCAN
proc nearest_scan_flop {inst skip} {
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 0
    foreach other [[ord::get_db_block] getInsts] {
        if {$other in $skip || ![string match "sg13g2_sdf*" [[$other getMaster] getName]]} continue
        set group [$other getGroup]
        if {$group eq "NULL" || [$group getName] ne "hdr"} continue
        lassign [inst_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no switched scan flop near [$inst getName]" }
    return $best
}

# The next scan flop on a chain: through buffers, inverters and, for the
# first flop of a switched chain, the input gate
proc next_scan_flop {net first} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set current [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match "sg13g2_sdf*" $master]} {
                lappend found $inst
            } elseif {$pin eq "A" && ([string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]
                                      || ($first && [string match "u_aon.u_in_gate.*" [$inst getName]]))} {
                lappend frontier [[$inst findITerm X] getNet]
            } elseif {$pin eq "A" && [string match "sg13g2_inv_*" $master]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Chain lengths from each scan input, in the stitching step's words
proc report_chain_lengths {} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < 10} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        set first 1
        while {$count < 20000} {
            set found [next_scan_flop $net $first]
            if {[llength $found] != 1} break
            incr count
            set first 0
            set net [[[lindex $found 0] findITerm Q] getNet]
        }
        set kind [expr {$chain < 8 ? "switched pix_clk" : ($chain == 8 ? "always-on pix_clk" : "pm_clk")}]
        puts "scan: chain $chain, $kind, $count flops"
    }
}

# LISTS
proc write_cell_list {insts file} {
    set out [open $file w]
    foreach inst $insts {
        puts $out "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    close $out
}

proc write_name_list {names file} {
    set out [open $file w]
    foreach name $names { puts $out $name }
    close $out
}
