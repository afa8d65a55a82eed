proc domain_group {name} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    if {$group eq "NULL"} { error "no group $name: the floorplan makes it" }
    return $group
}

# Fence and group for one domain, box in microns
proc create_domain {name box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    return [odb::dbGroup_create $region $name]
}

# The placers fence a cell by its region, other steps read its group:
# both are kept.
proc join_group {inst group} {
    set old [$inst getGroup]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$group getName]} { return }
        $old removeInst $inst
        [$old getRegion] removeInst $inst
    }
    $group addInst $inst
    [$group getRegion] addInst $inst
}

# Every cell of u_core goes to the switched group (VDD_HDR), every cell
# of u_aon to the always-on group (VDD_AON). Returns the cells of neither.
proc assign_domains_by_path {switched always_on} {
    set rest {}
    set counts [dict create switched 0 always_on 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match "u_core.*" $name]} {
            join_group $inst $switched
            dict incr counts switched
        } elseif {[string match "u_aon.*" $name]} {
            join_group $inst $always_on
            dict incr counts always_on
        } else {
            lappend rest $inst
        }
    }
    puts "domains: by path [dict get $counts switched] switched, [dict get $counts always_on] always-on"
    return $rest
}

proc is_supply_net {net} { expr {[$net getSigType] in {POWER GROUND}} }

proc has_signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

# Switched when its driver is switched, or when everything it drives is.
# An always-on cell is needed only where an always-on driver reaches an
# always-on load.
proc served_domain {inst switched_name memo_name} {
    upvar 1 $memo_name memo
    if {[info exists memo($inst)]} { return $memo($inst) }
    set group [$inst getGroup]
    if {$group ne "NULL"} { return [set memo($inst) [expr {[$group getName] eq $switched_name}]] }
    set memo($inst) 0
    set driver_switched 0
    set loads_switched 1
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply_net $net]} continue
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [$other getInst] ne $inst} {
                    if {[served_domain [$other getInst] $switched_name memo]} { set driver_switched 1 }
                }
            }
        } elseif {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} { set loads_switched 0 }
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [$other getInst] ne $inst} {
                    incr loads
                    if {![served_domain [$other getInst] $switched_name memo]} { set loads_switched 0 }
                }
            }
        }
    }
    return [set memo($inst) [expr {$driver_switched || ($loads && $loads_switched)}]]
}

# Cells outside both groups (the top's own gates, and buffers, tree and
# tie cells that the flow added) join the domain of the net they serve.
# Run before every detailed placement.
proc join_added_cells {} {
    set switched [domain_group hdr]
    set always_on [domain_group aon]
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] eq "NULL"} { lappend added $inst }
    }
    array set memo {}
    set counts [dict create switched 0 always_on 0]
    set switched_top [[lindex [[$switched getRegion] getBoundaries] 0] yMax]
    set switched_bottom [[lindex [[$switched getRegion] getBoundaries] 0] yMin]
    foreach inst $added {
        if {[has_signal_output $inst]} continue
        # Diodes and fillers drive nothing: they belong where they stand.
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set memo($inst) [expr {$middle >= $switched_bottom && $middle <= $switched_top}]
    }
    foreach inst $added {
        if {[served_domain $inst hdr memo]} { set memo($inst) 1 }
    }
    foreach inst $added {
        if {$memo($inst)} {
            join_group $inst $switched
            dict incr counts switched
        } else {
            join_group $inst $always_on
            dict incr counts always_on
        }
    }
    puts "domains: [llength $added] added cells joined, [dict get $counts switched] switched, [dict get $counts always_on] always-on"
}

# Supply pins by domain, counted. add_global_connection -region leaves a
# region's cells on the first rule's net without a word, so every pin is
# joined here and the totals are checked.
proc connect_domain_supplies {} {
    set block [ord::get_db_block]
    set ground [$block findNet VSS]
    set supply(hdr) [$block findNet VDD_HDR]
    set supply(aon) [$block findNet VDD_AON]
    array set joined {hdr 0 aon 0 ground 0}
    set loose {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            lappend loose [$inst getName]
            continue
        }
        set domain [$group getName]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect $supply($domain)
                incr joined($domain)
            } elseif {$type eq "GROUND"} {
                $iterm connect $ground
                incr joined(ground)
            }
        }
    }
    if {[llength $loose]} {
        error "supplies: [llength $loose] cells in no domain, such as [lindex $loose 0]"
    }
    puts "supplies: $joined(hdr) pins on VDD_HDR, $joined(aon) on VDD_AON, $joined(ground) on VSS"
    return [array get joined]
}

# Every cell must stand inside its own domain's region. Cells that the
# flow added (names outside u_aon and u_core) are counted by domain.
proc check_domain_placement {file} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name {hdr aon} {
        set region [[domain_group $name] getRegion]
        dict set boxes $name [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }
    set counts [dict create]
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            lappend outside "[$inst getName] (no domain)"
            continue
        }
        set domain [$group getName]
        set name [$inst getName]
        set kind [expr {[string match u_* $name] ? "synthesized" : "added"}]
        dict incr counts "$domain $kind"
        set bbox [$inst getBBox]
        set inside 0
        foreach box [dict get $boxes $domain] {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMin] >= $x0 && [$bbox yMin] >= $y0 && [$bbox xMax] <= $x1 && [$bbox yMax] <= $y1} { set inside 1 }
        }
        if {!$inside} { lappend outside "$name ($domain)" }
    }
    set out [open $file w]
    foreach key [lsort [dict keys $counts]] { puts $out [format "%-22s %8d" $key [dict get $counts $key]] }
    puts $out [format "%-22s %8d" "outside own region" [llength $outside]]
    foreach name [lrange $outside 0 19] { puts $out "  $name" }
    close $out
    puts "domains: [dict get $counts {hdr added}] added cells in the switched region,\
        [expr {[dict exists $counts {aon added}] ? [dict get $counts {aon added}] : 0}] in the always-on one,\
        [llength $outside] outside their region"
    if {[llength $outside]} { error "domains: [llength $outside] cells outside their region, such as [lindex $outside 0]" }
}
