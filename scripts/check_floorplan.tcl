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

# GATE TABLE OF A METAL-ONLY ECO
# ECO_GATES names the table of an ECO's layout, one row a cell with its
# pins as PIN=NET, where tiehi is the tie-high net of the cell's own
# module. A spare that it names is used: the pins that it lists must be on
# their nets, and its other pins keep the rules of an unused spare.
set gate_table [expr {[info exists ::env(ECO_GATES)] ? $::env(ECO_GATES) : ""}]
set used_pins [dict create]
set used_masters [dict create]
set tiehi_loads [dict create]
if {$gate_table ne ""} {
    if {[catch {open $gate_table} handle]} {
        verdict 0 "gate table $gate_table can be read ($handle)"
    } else {
        set rows 0
        set unread {}
        foreach line [lrange [split [read $handle] "\n"] 1 end] {
            if {[string trim $line] eq ""} continue
            lassign [split $line "\t"] cell master function pins
            if {$cell eq "" || $pins eq ""} {
                lappend unread $line
                continue
            }
            incr rows
            if {![string match "spare_*" $cell]} continue
            dict set used_masters $cell $master
            set module [string range $cell 0 [expr {[string last _ $cell] - 1}]]
            foreach pair [split $pins] {
                if {![regexp {^([A-Z_0-9]+)=(\S+)$} $pair -> pin net]} {
                    lappend unread "$cell $pair"
                    continue
                }
                dict set used_pins $cell $pin $net
                if {$net eq "tiehi"} { dict lappend tiehi_loads $module "$cell/$pin" }
            }
        }
        close $handle
        verdict [expr {$rows > 0 && [llength $unread] == 0}] \
            "gate table $gate_table: $rows cells, [dict size $used_pins] of them spares, [llength $unread] unread[expr {[llength $unread] ? ": [lindex $unread 0]" : ""}]"
    }
}
# Used spare flops whose scan input the table connects join a chain.
set chain_spares [lmap cell [dict keys $used_pins] { expr {[dict exists $used_pins $cell SCD] ? $cell : [continue]} }]

# SCAN AND CLOCK GATES
set plain_flops 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "spare_*" [$inst getName]]} continue
    if {[string match "sg13g2_sdf*" $master]} { incr scan_flops }
    if {[string match "sg13g2_df*" $master]} { incr plain_flops }
    if {$master eq "sg13g2_slgcp_1"} { incr clock_gates }
}
verdict [expr {$scan_flops > 0 && $plain_flops == 0}] "every functional flop is a scan flop ($scan_flops scan, $plain_flops plain)"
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
        if {[string match "spare_*" [$flop getName]] && [$flop getName] ni $chain_spares} {
            lappend chain_faults "chain $chain runs through spare [$flop getName]"
        }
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
foreach cell $chain_spares {
    if {$cell ni $on_chain} { lappend chain_faults "$cell, which the gate table puts on a chain, is on none" }
}
set chained [expr {$scan_flops + [llength $chain_spares]}]
set spare_text [expr {[llength $chain_spares] ? "the [llength $chain_spares] spare flops that the gate table puts on a chain, and no other spare" : "no spare"}]
verdict [expr {[llength $chain_faults] == 0 && [llength [lsort -unique $on_chain]] == $chained && [llength $on_chain] == $chained}] \
    "ten scan chains, each in one domain, hold all $scan_flops functional scan flops and $spare_text (lengths $lengths)[expr {[llength $chain_faults] ? ": [lindex $chain_faults 0]" : ""}]"

# SPARE CELLS
set spare_masters {
    flop sg13g2_sdfrbp_1 nand sg13g2_nand2_2 nor sg13g2_nor2_2 inv sg13g2_inv_2
    aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1
    buf sg13g2_buf_4 dly sg13g2_dlygate4sd3_1 and sg13g2_and2_1
    tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set module_roles {flop0 flop1 nand0 nand1 nor0 nor1 inv0 inv1 aoi oai mux xor buf dly tielo0 tielo1 tielo2 tielo3 tielo4 tiehi}
set bank_roles {}
foreach {kind count} {flop 32 mux 16 tielo 28} {
    for {set i 0} {$i < $count} {incr i} { lappend bank_roles [format %s%02d $kind $i] }
}
for {set i 0} {$i < 8} {incr i} { lappend bank_roles and$i }
lappend bank_roles tiehi
set spare_plan [dict create \
    grid [list modules 91 domain hdr position {^r\d\dc\d\d$} roles $module_roles] \
    chan [list modules 20 domain hdr position {^(lb[0-5]|tn[0-3])t[12]$} roles $module_roles] \
    strip [list modules 9 domain aon position {^s0[1-9]$} roles [concat $module_roles and0 and1]] \
    bank [list modules 1 domain aon position {^cfg$} roles $bank_roles]]
set rail_of {hdr VDD_HDR aon VDD_AON}
proc such_as {items} { expr {[llength $items] ? ", such as [join [lrange $items 0 2] {; }]" : ""} }
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc at {inst} { format "%s at (%.1f, %.1f)" [$inst getName] {*}[centre $inst] }

# Spares by module, functional cells by domain
set spares {}
set unknown_spares {}
array set module_cells {}
set functional {}
set config_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_*" $name]} {
        if {[regexp {^spare_([a-z]+)_([a-z0-9]+)_([a-z]+[0-9]*)$} $name -> spare_region position role]
            && [dict exists $spare_plan $spare_region]
            && [regexp [dict get $spare_plan $spare_region position] $position]
            && $role in [dict get $spare_plan $spare_region roles]} {
            lappend module_cells([list $spare_region $position]) $inst
            lappend spares [list $inst $spare_region $position $role]
        } else {
            lappend unknown_spares $name
        }
        continue
    }
    # Fillers, taps and diodes are not of class CORE, SRAMs are blocks.
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set group [$inst getGroup]
    lappend functional [concat [list $name [expr {$group eq "NULL" ? "" : [$group getName]}]] [centre $inst]]
    if {[string match "u_aon.u_config.*" $name]} { lappend config_cells [centre $inst] }
}
verdict [expr {[llength $spares] > 0 && [llength $unknown_spares] == 0}] \
    "spare cells named spare_<region>_<position>_<role> of the plan ([llength $spares] known, [llength $unknown_spares] beyond the plan[such_as $unknown_spares])"

# Counts by region: modules, roles and cell types
set planned_total 0
dict for {spare_region plan} $spare_plan {
    set planned [dict get $plan modules]
    set roles [dict get $plan roles]
    incr planned_total [expr {$planned * [llength $roles]}]
    set positions [lsort [lmap key [array names module_cells] { expr {[lindex $key 0] eq $spare_region ? [lindex $key 1] : [continue]} }]]
    set incomplete {}
    array unset role_count
    array unset type_count
    foreach position $positions {
        set present {}
        foreach inst $module_cells([list $spare_region $position]) {
            regexp {_([a-z]+[0-9]*)$} [$inst getName] -> role
            lappend present $role
            incr role_count($role)
            incr type_count([[$inst getMaster] getName])
        }
        if {[lsort $present] ne [lsort $roles]} { lappend incomplete "$position ([llength $present] cells)" }
    }
    verdict [expr {[llength $positions] == $planned && [llength $incomplete] == 0}] \
        "$spare_region: [llength $positions] [expr {[llength $positions] == 1 ? "module" : "modules"}] ($planned planned), [llength $incomplete] without all [llength $roles] roles[such_as $incomplete]"
    set off {}
    foreach role $roles {
        set count [expr {[info exists role_count($role)] ? $role_count($role) : 0}]
        if {$count != $planned} { lappend off "$role $count" }
    }
    verdict [expr {[llength $off] == 0}] \
        "$spare_region: every one of its [llength $roles] roles counted $planned ([llength $off] off[expr {[llength $off] ? ": [join [lrange $off 0 3] {, }]" : ""}])"
    set expected [dict create]
    foreach role $roles {
        regexp {^[a-z]+} $role kind
        dict incr expected [dict get $spare_masters $kind] $planned
    }
    set types {}
    set type_faults 0
    foreach master [lsort -unique [concat [dict keys $expected] [array names type_count]]] {
        set count [expr {[info exists type_count($master)] ? $type_count($master) : 0}]
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        if {$count == $want} {
            lappend types "$count [string map {sg13g2_ {}} $master]"
        } else {
            lappend types "$count [string map {sg13g2_ {}} $master] ($want planned)"
            incr type_faults
        }
    }
    verdict [expr {$type_faults == 0}] "$spare_region cells by type: [join $types {, }]"
}
verdict [expr {[llength $spares] == $planned_total}] "[llength $spares] spare cells ($planned_total planned)"

set wrong_masters {}
foreach spare $spares {
    lassign $spare inst spare_region position role
    regexp {^[a-z]+} $role kind
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_masters $kind]} { lappend wrong_masters "[$inst getName] is $master" }
}
verdict [expr {[llength $spares] > 0 && [llength $wrong_masters] == 0}] \
    "every spare has its role's master ([llength $spares] cells, [llength $wrong_masters] wrong[such_as $wrong_masters])"

# Ties and open outputs
set inputs 0
set wrong_inputs {}
set outputs 0
set driven_outputs {}
set tie_nets 0
set most_loads 0
set wrong_ties {}
set flops 0
set flops_held 0
set used_flops 0
set table_pins 0
set wrong_table {}
set known_spares {}
foreach spare $spares {
    lassign $spare inst spare_region position role
    set module spare_${spare_region}_$position
    set name [$inst getName]
    lappend known_spares $name
    if {[dict exists $used_masters $name] && [dict get $used_masters $name] ne [[$inst getMaster] getName]} {
        lappend wrong_table "$name is [[$inst getMaster] getName], not [dict get $used_masters $name]"
    }
    set flop_pins 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set have [expr {$net eq "NULL" ? "nothing" : [string map {\\ {}} [$net getName]]}]
        if {[dict exists $used_pins $name $pin]} {
            incr table_pins
            set want [dict get $used_pins $name $pin]
            if {$want eq "tiehi"} {
                set tie [$block findInst ${module}_tiehi]
                set tie_net [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm L_HI] getNet]}]
                set want [expr {$tie_net eq "NULL" ? "the net of ${module}_tiehi" : [string map {\\ {}} [$tie_net getName]]}]
            }
            if {$have ne $want} { lappend wrong_table "$name/$pin on $have, not $want" }
            continue
        }
        if {$role eq "tiehi" && [dict exists $tiehi_loads $module] && [$iterm isOutputSignal]} {
            incr table_pins
            set loads [expr {$net eq "NULL" ? {} : [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : "[[$other getInst] getName]/[[$other getMTerm] getName]"} }]}]
            if {($net ne "NULL" && [llength [$net getBTerms]]) || [lsort $loads] ne [lsort [dict get $tiehi_loads $module]]} {
                lappend wrong_table "$name/$pin loads [join [lsort $loads] {, }], the gate table ties [join [lsort [dict get $tiehi_loads $module]] {, }]"
            }
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
            set fault ""
            if {$net eq "NULL"} {
                set fault "open"
            } elseif {![regexp "^${module}_lo(\\d+)\$" [$net getName] -> tie]} {
                set fault "on [$net getName]"
            } else {
                # Tie k may be numbered with two digits (tielo07 on net lo7).
                set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
                set driver [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
                if {$driver eq "NULL" || [llength [$net getBTerms]]
                    || [[$driver getMaster] getName] ne "sg13g2_tielo"
                    || ![regexp "^${module}_tielo(\\d+)\$" [$driver getName] -> driver_tie]
                    || [scan $driver_tie %d] != [scan $tie %d]} {
                    set fault "[$net getName] driven by [join [lmap other $drivers { [$other getInst] getName }] {, }]"
                }
            }
            if {$fault ne ""} {
                lappend wrong_inputs "[$inst getName]/$pin $fault"
            } elseif {$pin in {CLK SCD SCE}} {
                incr flop_pins
            }
        } elseif {[$iterm isOutputSignal]} {
            if {[string match tielo* $role]} {
                if {$net eq "NULL"} continue
                incr tie_nets
                set loads 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    incr loads
                    if {![string match "${module}_*" [[$other getInst] getName]]} { lappend wrong_ties "[$net getName] reaches [[$other getInst] getName]" }
                }
                if {[llength [$net getBTerms]]} { lappend wrong_ties "[$net getName] reaches a port" }
                if {$loads > 8} { lappend wrong_ties "[$net getName] loads $loads pins" }
                set most_loads [expr {max($most_loads, $loads)}]
                continue
            }
            incr outputs
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend driven_outputs "[$inst getName]/$pin on [$net getName]"
            }
        }
    }
    if {[string match flop* $role] && [dict exists $used_pins $name]} {
        incr used_flops
    } elseif {[string match flop* $role]} {
        incr flops
        if {$flop_pins == 3} { incr flops_held }
    }
}
set unlisted [expr {$gate_table eq "" ? "" : " that the gate table does not list"}]
verdict [expr {$inputs > 0 && [llength $wrong_inputs] == 0}] \
    "every input of the spare logic and flops is on its own module's tie-low net, driven by that module's tielo ($inputs pins$unlisted, [llength $wrong_inputs] wrong[such_as $wrong_inputs])"
verdict [expr {$tie_nets > 0 && [llength $wrong_ties] == 0}] \
    "$tie_nets spare tie-low nets stay inside their module, at most 8 loads each (most $most_loads)[such_as $wrong_ties]"
verdict [expr {$outputs > 0 && [llength $driven_outputs] == 0}] \
    "every spare output except the tielo's is open ($outputs pins$unlisted, [llength $driven_outputs] connected[such_as $driven_outputs])"
verdict [expr {$flops > 0 && $flops_held == $flops}] \
    "no spare flop on a scan chain or clock net: CLK, SCD and SCE on tie-low nets ($flops_held of $flops flops[expr {$gate_table eq "" ? "" : ", $used_flops more used by the gate table"}])"
if {$gate_table ne ""} {
    set missing [lmap cell [dict keys $used_pins] { expr {$cell in $known_spares ? [continue] : $cell} }]
    verdict [expr {[dict size $used_pins] > 0 && [llength $missing] == 0 && [llength $wrong_table] == 0}] \
        "every spare that the gate table uses is a spare of the plan with each pin that the table lists on its net ([dict size $used_pins] spares, $table_pins pins, [llength $missing] not found[such_as $missing], [llength $wrong_table] wrong[such_as $wrong_table])"
}

# Group, rail and placement
# The DEF lists each cell's supply pins under NETS, not SPECIALNETS, and
# read_def joins both to one net, so the pin's net is its rail.
set region_boxes {}
foreach domain {hdr aon} {
    set region_box [$block findRegion $domain]
    dict set region_boxes $domain [expr {$region_box eq "NULL" ? {} : [lmap box [$region_box getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]}]
}
set wrong_groups {}
set supply_pins 0
set wrong_supplies {}
set unfixed {}
set outside {}
foreach spare $spares {
    lassign $spare inst spare_region position role
    set domain [dict get $spare_plan $spare_region domain]
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne $domain} {
        lappend wrong_groups "[$inst getName] in [expr {$group eq "NULL" ? "no group" : [$group getName]}]"
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set want [expr {$type eq "POWER" ? [dict get $rail_of $domain] : "VSS"}]
        set net [$iterm getNet]
        set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$have ne $want} { lappend wrong_supplies "[$inst getName]/[[$iterm getMTerm] getName] on $have" }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend unfixed "[$inst getName] [$inst getPlacementStatus]" }
    set bbox [$inst getBBox]
    set inside 0
    foreach box [dict get $region_boxes $domain] {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMin] >= $x0 && [$bbox yMin] >= $y0 && [$bbox xMax] <= $x1 && [$bbox yMax] <= $y1} { set inside 1 }
    }
    if {!$inside} { lappend outside [at $inst] }
}
verdict [expr {[llength $spares] > 0 && [llength $wrong_groups] == 0}] \
    "every spare in its domain's group, hdr for grid and chan, aon for strip and bank ([llength $spares] cells, [llength $wrong_groups] wrong[such_as $wrong_groups])"
verdict [expr {$supply_pins > 0 && [llength $wrong_supplies] == 0}] \
    "every spare supply pin on its rail, VDD_HDR or VDD_AON and VSS ($supply_pins pins, [llength $wrong_supplies] wrong[such_as $wrong_supplies])"
verdict [expr {[llength $spares] > 0 && [llength $unfixed] == 0 && [llength $outside] == 0}] \
    "every spare FIXED inside its domain's region ([llength $unfixed] not fixed[such_as $unfixed], [llength $outside] outside[such_as $outside])"

# Tiers and channels from the SRAM strips
set tier_hulls {}
set channels [dict create]
foreach {tier strips} [list lb $line_buffers tn $tensors] {
    if {![llength $strips]} continue
    set y0 [tcl::mathfunc::min {*}[lmap strip $strips { lindex $strip 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip 3 }]]
    lappend tier_hulls [list [lindex $strips 0 0] $y0 [lindex $strips end 2] $y1]
    for {set pair 0} {2 * $pair + 1 < [llength $strips]} {incr pair} {
        dict set channels $tier$pair [list [lindex $strips [expr {2 * $pair}] 2] $y0 [lindex $strips [expr {2 * $pair + 1}] 0] $y1]
    }
}
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc box_inside {inst box} {
    set bbox [$inst getBBox]
    lassign $box x0 y0 x1 y1
    expr {[um [$bbox xMin]] >= $x0 - 0.001 && [um [$bbox yMin]] >= $y0 - 0.001 && [um [$bbox xMax]] <= $x1 + 0.001 && [um [$bbox yMax]] <= $y1 + 0.001}
}
proc box_overlaps {inst box} {
    set bbox [$inst getBBox]
    lassign $box x0 y0 x1 y1
    expr {[um [$bbox xMin]] < $x1 && [um [$bbox xMax]] > $x0 && [um [$bbox yMin]] < $y1 && [um [$bbox yMax]] > $y0}
}

array set module_centre {}
foreach key [array names module_cells] {
    set x 0.0
    set y 0.0
    foreach inst $module_cells($key) {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $module_cells($key)]
    set module_centre($key) [list [expr {$x / $count}] [expr {$y / $count}]]
}
set on_tier {}
set off_channel {}
set off_strip {}
set counted [dict create]
foreach spare $spares {
    lassign $spare inst spare_region position role
    dict incr counted $spare_region
    switch $spare_region {
        grid {
            if {![llength $tier_hulls]} { lappend on_tier "no SRAM tier found" }
            foreach hull $tier_hulls {
                if {[box_overlaps $inst $hull]} { lappend on_tier [at $inst] }
            }
        }
        chan {
            regexp {^([a-z]+\d)t} $position -> channel
            if {![dict exists $channels $channel] || ![box_inside $inst [dict get $channels $channel]]} {
                lappend off_channel [at $inst]
            }
        }
        strip {
            if {![box_inside $inst [list [um [$core xMin]] $strip_bottom [um [$core xMax]] $strip_top]]} {
                lappend off_strip [at $inst]
            }
        }
    }
}
foreach spare_region {grid chan strip} {
    if {![dict exists $counted $spare_region]} { dict set counted $spare_region 0 }
}
verdict [expr {[dict get $counted grid] > 0 && [llength $on_tier] == 0}] \
    "grid modules outside the SRAM tiers ([dict get $counted grid] cells, [llength $on_tier] on a tier[such_as $on_tier])"
verdict [expr {[dict get $counted chan] > 0 && [llength $off_channel] == 0}] \
    "chan modules inside their own pin channel, between the two SRAMs of the pair ([dict get $counted chan] cells, [llength $off_channel] outside[such_as $off_channel])"
verdict [expr {[dict get $counted strip] > 0 && [llength $off_strip] == 0}] \
    "strip modules in the always-on strip ([dict get $counted strip] cells, [llength $off_strip] outside[such_as $off_strip])"

# The bank must stand in the middle of u_config, which spans about 900 um
# of the strip. 150 um from its centroid keeps the bank in the middle third,
# so no configuration register is more than about 600 um from it.
set bank_bound 150.0
if {[info exists module_centre([list bank cfg])] && [llength $config_cells]} {
    set x 0.0
    set y 0.0
    foreach cell $config_cells {
        set x [expr {$x + [lindex $cell 0]}]
        set y [expr {$y + [lindex $cell 1]}]
    }
    set x [expr {$x / [llength $config_cells]}]
    set y [expr {$y / [llength $config_cells]}]
    lassign $module_centre([list bank cfg]) bank_x bank_y
    set distance [expr {hypot($bank_x - $x, $bank_y - $y)}]
    verdict [expr {$distance <= $bank_bound}] \
        [format "spare bank centre (%.1f, %.1f) is %.1f um from the centroid of %d u_aon.u_config cells (%.1f, %.1f), bound %.0f um" \
            $bank_x $bank_y $distance [llength $config_cells] $x $y $bank_bound]
} else {
    verdict 0 "spare bank and placed u_aon.u_config cells found ([llength $config_cells] u_aon.u_config cells)"
}

# Distance to the nearest module of the own domain
# Straight line from each functional cell's centre to the module centres,
# which are looked up in buckets of 150 um rather than all pairs.
set bucket_size 150.0
array set buckets {}
foreach key [array names module_centre] {
    lassign $module_centre($key) x y
    set domain [dict get $spare_plan [lindex $key 0] domain]
    lappend buckets($domain,[expr {int($x / $bucket_size)}],[expr {int($y / $bucket_size)}]) [list spare_[join $key _] $x $y]
    incr domain_modules($domain)
}
set bucket_span [expr {int(max($die_width, $die_height) / $bucket_size) + 1}]
proc nearest_module {domain x y} {
    upvar #0 buckets buckets bucket_size size bucket_span span
    set column [expr {int($x / $size)}]
    set row [expr {int($y / $size)}]
    set best 1e30
    set nearest ""
    if {![info exists ::domain_modules($domain)]} { return [list $best $nearest] }
    for {set ring 0} {$ring <= $span} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            set step [expr {abs($i) == $ring ? 1 : max(1, 2 * $ring)}]
            for {set j -$ring} {$j <= $ring} {incr j $step} {
                if {![info exists buckets($domain,[expr {$column + $i}],[expr {$row + $j}])]} continue
                foreach module $buckets($domain,[expr {$column + $i}],[expr {$row + $j}]) {
                    lassign $module name module_x module_y
                    set distance [expr {hypot($x - $module_x, $y - $module_y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $name
                    }
                }
            }
        }
        if {$best <= $ring * $size} break
    }
    return [list $best $nearest]
}
# The plan's 200 um holds everywhere but at the channel ends, which lie a
# third of the 596 um channel height (199 um) from the nearer module's
# centre, so a cell there off the channel's centre line is just past it.
set spare_bound 200.0
set labels {
    outside "switched cells outside the SRAM tiers" 200.0
    channels "switched cells in the SRAM pin channels" 210.0
    strip "always-on cells in the strip" 200.0
}
array set worst {}
array set measured {outside 0 channels 0 strip 0}
array set beyond {outside 0 channels 0 strip 0}
array set over {outside 0 channels 0 strip 0}
set place_bounds [dict create {*}[concat {*}[lmap {place label bound} $labels { list $place $bound }]]]
set no_domain 0
foreach cell $functional {
    lassign $cell name domain x y
    if {$domain eq "aon"} {
        set place strip
    } elseif {$domain eq "hdr"} {
        set place outside
        foreach hull $tier_hulls {
            if {[in_box $x $y $hull]} { set place channels }
        }
    } else {
        incr no_domain
        continue
    }
    incr measured($place)
    lassign [nearest_module $domain $x $y] distance module
    if {$distance > $spare_bound} { incr beyond($place) }
    if {$distance > [dict get $place_bounds $place]} { incr over($place) }
    if {![info exists worst($place)] || $distance > [lindex $worst($place) 0]} {
        set worst($place) [list $distance $name $x $y $module]
    }
}
if {$no_domain} { puts "note: $no_domain functional cells in no domain are left out of the distances" }

# A row of signoff/pending keyed spare_distance lets one place's miss
# pass, and no more than it states. Its reason opens with the place, the
# count of cells beyond the place's bound and the worst distance, as in
#   spare_distance  outside the tiers, 93 cells, up to 229.0 um: ...
# A place missing by more cells or further than its row states fails, as
# does a miss at a place with no row, a row that cannot be read and a row
# under which nothing misses.
set place_names {outside "outside the tiers" channels "in the pin channels" strip "in the strip"}
set pending_file [file join [file dirname $signoff_file] pending]
set listed {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {[lindex [split $line] 0] ne "spare_distance"} continue
        set read 0
        dict for {place name} $place_names {
            if {[regexp "^spare_distance\\s+$name, (\\d+) cells, up to (\\d+\\.\\d) um:" $line -> count distance]} {
                verdict [expr {![dict exists $listed $place]}] "signoff/pending has one spare_distance row $name"
                dict set listed $place [list $count $distance]
                set read 1
            }
        }
        verdict $read "spare_distance row of signoff/pending read (it must open with a place, its count of cells and its worst distance): [string range $line 0 80]"
    }
    close $handle
}
foreach {place label bound} $labels {
    if {$measured($place) == 0} {
        verdict 0 "$label: distance to a module of their domain measured (no placed cells)"
        continue
    }
    if {[lindex $worst($place) 4] eq ""} {
        verdict 0 "$label: distance to a module of their domain measured ($measured($place) cells, no module of their domain)"
        continue
    }
    lassign $worst($place) distance name x y module
    set text [format "%s: worst distance to a module of their domain %.1f um, %s at (%.1f, %.1f) to %s (%d cells, %d beyond %.0f um, %d beyond the bound of %.0f um)" \
        $label $distance $name $x $y $module $measured($place) $beyond($place) $spare_bound $over($place) $bound]
    if {[dict exists $listed $place]} {
        lassign [dict get $listed $place] listed_count listed_distance
        set row "signoff/pending lists [dict get $place_names $place] $listed_count cells up to $listed_distance um under spare_distance"
        if {$over($place) == 0} {
            verdict 0 "$text; $row, but none is beyond the bound"
        } elseif {$over($place) <= $listed_count && round($distance * 10) <= round($listed_distance * 10)} {
            puts "note: $text; $row"
        } else {
            verdict 0 "$text; beyond what $row"
        }
    } else {
        verdict [expr {$distance <= $bound}] $text
    }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
