set def_file $::env(CHECK_DEF)
set setup_file $::env(CHECK_SETUP)
set flow_dir [file dirname $setup_file]
set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $def_file
set block [ord::get_db_block]

set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "ok:   $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}
proc um {dbu} { expr {[ord::dbu_to_microns $dbu]} }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

proc setting {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line $pattern $text -> value]} { return "" }
    return $value
}

# SETTINGS
set floorplan_file $flow_dir/floorplan.tcl
set target_utilization [setting $floorplan_file {^set utilization (\S+)}]
set target_aspect [setting $floorplan_file {^set aspect (\S+)}]
set strip_rows [setting $floorplan_file {^set strip_rows (\S+)}]
set signal_layers [setting $setup_file {^set signal_layers (\S+)}]
set handle [open $flow_dir/pdn.tcl]
set strap_layers {}
foreach {-> layer} [regexp -all -inline -line {^add_pdn_stripe .*-layer (\S+) (?!.*-followpins)} [read $handle]] {
    if {$layer ni $strap_layers} { lappend strap_layers $layer }
}
close $handle
verdict [expr {$target_utilization eq "0.62"}] "flow sizes the core at 62% utilization (setting $target_utilization)"
verdict [expr {$target_aspect eq "1.6"}] "flow sets the aspect ratio to 1.6 (setting $target_aspect)"
verdict [expr {$strip_rows eq "20"}] "always-on strip is 20 rows (setting $strip_rows)"
verdict [regexp {^Metal[12]-Metal5$} $signal_layers] "signals route within Metal1 to Metal5, up to Metal5 (setting $signal_layers)"
verdict [expr {[lsort $strap_layers] eq {Metal5 TopMetal1}}] "grid straps on Metal5 and TopMetal1 (flow's straps on [lsort $strap_layers])"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [near $aspect 1.6 0.016] [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } elseif {![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $sram_area) / $core_area}]
verdict [expr {$utilization >= 0.58 && $utilization <= 0.75}] \
    [format "utilization of cells and SRAMs %.1f%% (sized at 62%% from synthesis; scan, repair and ties add to it)" [expr {100 * $utilization}]]

# POWER DOMAINS
set row_height 3.78
set strip_bottom [um [$core yMin]]
set strip_top [expr {$strip_bottom + $strip_rows * $row_height}]
set region(aon) [$block findRegion aon]
set region(hdr) [$block findRegion hdr]
set have_regions [expr {$region(aon) ne "NULL" && $region(hdr) ne "NULL"}]
verdict $have_regions "always-on and switched regions exist"
if {$have_regions} {
    set box [lindex [$region(aon) getBoundaries] 0]
    verdict [expr {[near [um [$box yMin]] $strip_bottom 0.01] && [near [um [$box yMax]] $strip_top 0.01]
                   && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]}] \
        [format "always-on strip spans the core's width, y %.2f to %.2f um" [um [$box yMin]] [um [$box yMax]]]
}
set boundary_rail 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1"} continue
        if {[near [um [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $strip_top 0.01]} { set boundary_rail 1 }
    }
}
verdict $boundary_rail [format "strip boundary at y %.2f um lies on a VSS rail" $strip_top]

set misplaced {}
set checked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set group [$inst getGroup]
    incr checked
    if {[string match "u_aon.*" $name]} {
        if {[um [$box yMax]] > $strip_top + 0.001 || ($group ne "NULL" && [$group getName] ne "aon")} { lappend misplaced $name }
    } elseif {[string match "u_core.*" $name]} {
        if {[um [$box yMin]] < $strip_top - 0.001 || ($group ne "NULL" && [$group getName] ne "hdr")} { lappend misplaced $name }
    } elseif {$group eq "NULL"} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "every u_aon cell in the strip, every u_core cell and SRAM above it, every other cell in a domain ($checked cells, [llength $misplaced] wrong[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"

# SRAM STRIPS
verdict [expr {[llength $srams] == 20}] "[llength $srams] SRAMs placed (20 expected)"
set wrong_orient {}
set columns {}
foreach inst $srams {
    set orient [$inst getOrient]
    if {$orient ni {R90 R270}} { lappend wrong_orient "[$inst getName] $orient" }
    set box [$inst getBBox]
    lappend columns [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $orient [$inst getName]]
}
verdict [expr {[llength $wrong_orient] == 0}] "SRAMs turned into vertical strips (R90 or R270)[expr {[llength $wrong_orient] ? ": [lindex $wrong_orient 0]" : ""}]"

# Each tier: pairs of a west strip (pins east, R90) and an east strip (pins
# west, R270) facing one channel of 65 to 70 um, pairs 5 um apart
proc check_tier {columns name count y_test} {
    set tier {}
    foreach column $columns { if {[eval $y_test [list [lindex $column 1]]]} { lappend tier $column } }
    set tier [lsort -real -index 0 $tier]
    verdict [expr {[llength $tier] == $count}] "$name tier holds [llength $tier] strips ($count expected)"
    set problems {}
    for {set i 0} {$i + 1 < [llength $tier]} {incr i 2} {
        lassign [lindex $tier $i] wx0 wy0 wx1 wy1 worient
        lassign [lindex $tier [expr {$i + 1}]] ex0 ey0 ex1 ey1 eorient
        if {$worient ne "R90" || $eorient ne "R270"} { lappend problems "pair [expr {$i / 2}] faces away from its channel" }
        set channel [expr {$ex0 - $wx1}]
        if {$channel < 64.99 || $channel > 70.01} { lappend problems [format "pair %d channel %.2f um" [expr {$i / 2}] $channel] }
        if {$i + 2 < [llength $tier]} {
            set gap [expr {[lindex $tier [expr {$i + 2}] 0] - $ex1}]
            if {abs($gap - 5.0) > 0.05} { lappend problems [format "gap after pair %d is %.2f um" [expr {$i / 2}] $gap] }
        }
        if {abs($wx1 - $wx0 - 118.78) > 0.01 || abs($wy1 - $wy0 - 596.48) > 0.01} { lappend problems "pair [expr {$i / 2}] not 118.78 x 596.48" }
    }
    verdict [expr {[llength $problems] == 0}] "$name pairs face their channels, 65 to 70 um wide, 5 um apart[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
    return $tier
}
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set line_buffers [check_tier $columns line-buffer 12 [list apply {{middle y} { expr {$y > $middle} }} $middle]]
set tensors [check_tier $columns tensor 8 [list apply {{middle y} { expr {$y < $middle} }} $middle]]
if {[llength $line_buffers]} {
    set top [lindex [lindex $line_buffers 0] 3]
    set west [lindex [lindex $line_buffers 0] 0]
    verdict [expr {[near $top [um [$core yMax]] 4.0] && $west < [um [$core xMin]] + 30.0}] \
        [format "line-buffer tier at the top left (west edge %.1f um, top %.1f um)" $west $top]
}
if {[llength $tensors]} {
    set bottom [lindex [lindex $tensors 0] 1]
    set west [lindex [lindex $tensors 0] 0]
    verdict [expr {$bottom > $strip_top && $bottom < $strip_top + 30.0 && $west < [um [$core xMin]] + 80.0}] \
        [format "tensor tier at the bottom left above the strip (west edge %.1f um, bottom %.1f um)" $west $bottom]
}

# KEEP-OUTS
set halo_missing {}
foreach inst $srams {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - [ord::microns_to_dbu 1.9] && [$area xMax] >= [$box xMax] + [ord::microns_to_dbu 1.9]
            && [$area yMin] <= max([$core yMin], [$box yMin] - [ord::microns_to_dbu 1.9])
            && [$area yMax] >= min([$core yMax], [$box yMax] + [ord::microns_to_dbu 1.9])} { set covered 1 }
    }
    if {!$covered} { lappend halo_missing [$inst getName] }
}
verdict [expr {[llength $halo_missing] == 0}] "every SRAM has a keep-out of 2 um round it[expr {[llength $halo_missing] ? ": none at [lindex $halo_missing 0]" : ""}]"

# PINS
set strip_span [list $strip_bottom $strip_top]
set middle_x [expr {$die_width / 2}]
set wrong_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend wrong_pins "$name on $layer" }
            if {[string match pi_* $name]} {
                if {$x > 1.0 || $y < $strip_bottom || $y > $strip_top} { lappend wrong_pins "$name at ($x, $y)" }
            } elseif {[string match po_* $name]} {
                if {$x < $die_width - 1.0 || $y < $strip_bottom || $y > $strip_top} { lappend wrong_pins "$name at ($x, $y)" }
            } elseif {$y > 1.0 || abs($x - $middle_x) > 300.0} {
                lappend wrong_pins "$name at ($x, $y)"
            }
        }
    }
}
verdict [expr {$signal_pins > 0 && [llength $wrong_pins] == 0}] \
    "$signal_pins signal pins: pi_* west and po_* east in the strip's rows, the rest south near the middle, Metal2 to Metal5[expr {[llength $wrong_pins] ? ": [lindex $wrong_pins 0]" : ""}]"

# GRID
set grid_layers_found {}
set top_metal2 0
foreach name {VDD_AON VDD_HDR VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        verdict 0 "supply net $name exists"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer eq "TopMetal2"} { incr top_metal2 }
            if {$layer ni $layers} { lappend layers $layer }
        }
    }
    verdict [expr {"Metal5" in $layers && "TopMetal1" in $layers && "Metal1" in $layers}] \
        "$name has Metal1 rails and Metal5 and TopMetal1 straps ([lsort $layers])"
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend pins [format "%.2f %.2f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
                }
            }
        }
    }
    set pins_of($name) $pins
    verdict [expr {[llength $pins] == 4}] "$name has [llength $pins] pins on TopMetal1 (4 expected)"
}
verdict [expr {$top_metal2 == 0}] "TopMetal2 is left to the chip ($top_metal2 supply shapes on it)"

# Sign-off feeds each net at its [power] sources, which must be the pins
set signoff_file $::env(CHECK_SIGNOFF)
if {[file exists $signoff_file]} {
    set handle [open $signoff_file]
    set text [read $handle]
    close $handle
    foreach name {VDD_AON VDD_HDR VSS} {
        set sources {}
        if {[regexp -line "^sources\\.$name = (.*)\$" $text -> list]} {
            foreach {x y} [regexp -all -inline {[\d.]+} [string map {TopMetal1 {}} $list]] { lappend sources [list $x $y] }
        }
        set unmatched 0
        foreach source $sources {
            set found 0
            foreach pin [expr {[info exists pins_of($name)] ? $pins_of($name) : {}}] {
                if {[near [lindex $pin 0] [lindex $source 0] 3.0] && [near [lindex $pin 1] [lindex $source 1] 6.0]} { set found 1 }
            }
            if {!$found} { incr unmatched }
        }
        verdict [expr {[llength $sources] == 4 && $unmatched == 0}] \
            "sign-off feeds $name at its four pins ([llength $sources] sources, $unmatched off a pin)"
    }
} else {
    verdict 0 "sign-off configuration $signoff_file is there"
}

# SCAN AND CLOCK GATES
set plain_flops 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} { incr scan_flops }
    if {[string match "sg13g2_df*" $master]} { incr plain_flops }
    if {$master eq "sg13g2_slgcp_1"} { incr clock_gates }
}
verdict [expr {$scan_flops > 0 && $plain_flops == 0}] "every flop is a scan flop ($scan_flops scan, $plain_flops plain)"
verdict [expr {$clock_gates > 0}] "clock gates of the RTL are in the netlist ($clock_gates)"
# Chains: from each scan_in through buffers, input gates and scan inputs
# of flops to the scan_out of the same number, in one domain
proc chain_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match "sg13g2_sdf*" $master] && $pin eq "SCD"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ($master eq "sg13g2_and2_1" && $pin eq "A")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend pending [$out getNet] }
                }
            }
        }
    }
    return $sinks
}
set on_chain {}
set chain_faults {}
for {set chain 0} {$chain < 10} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set domain [expr {$chain < 8 ? "hdr" : "aon"}]
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {$length <= $scan_flops} {
        set flops {}
        foreach sink [chain_sinks $net] {
            lassign $sink kind object
            if {$kind eq "flop"} { lappend flops $object } elseif {[string match "scan_out*" $object]} { set end $object }
        }
        if {![llength $flops]} break
        if {[llength $flops] > 1} {
            lappend chain_faults "chain $chain forks at [[lindex $flops 0] getName]"
            break
        }
        set flop [lindex $flops 0]
        if {[$flop getGroup] eq "NULL" || [[$flop getGroup] getName] ne $domain} { lappend chain_faults "chain $chain leaves its domain at [$flop getName]" }
        lappend on_chain [$flop getName]
        set last $flop
        set net [[$flop findITerm Q] getNet]
        incr length
    }
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
    if {$last ne "" && [string match "*first_stage*" [$last getName]]} { lappend chain_faults "chain $chain ends on a synchronizer's first stage" }
    set chain_length($chain) $length
}
set lengths [lmap chain [lsort -integer [array names chain_length]] { set chain_length($chain) }]
verdict [expr {[llength $chain_faults] == 0 && [llength [lsort -unique $on_chain]] == $scan_flops && [llength $on_chain] == $scan_flops}] \
    "ten scan chains, each in one domain, hold all $scan_flops scan flops (lengths $lengths)[expr {[llength $chain_faults] ? ": [lindex $chain_faults 0]" : ""}]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
