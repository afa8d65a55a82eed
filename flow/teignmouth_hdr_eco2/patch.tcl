read_db $::env(ECO_START)
source flow/teignmouth_hdr/setup.tcl
source flow/teignmouth_hdr_eco2/lib.tcl
set block [ord::get_db_block]
set rows [read_gate_table $::env(ECO_GATES)]
set cells_before [llength [$block getInsts]]

# METAL FILL OFF
# The final stage's fill on Metal1 to Metal5 leaves no room for new wires;
# the final ECO stage puts it back with the same rules.
set removed [dict create]
foreach fill [$block getFills] {
    dict incr removed [[$fill getTechLayer] getName]
    odb::dbFill_destroy $fill
}
puts "eco: metal fill removed $removed"

# GATE TABLE
proc find_net {name cell} {
    set block [ord::get_db_block]
    if {$name eq "tiehi"} {
        set tie [$block findInst [spare_module $cell]_tiehi]
        if {$tie eq "NULL"} { error "eco: no tie-high cell in the module of $cell" }
        set iterm [$tie findITerm L_HI]
        if {[$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $block [eco_tie_net_name $cell]]
            $net setSigType SIGNAL
            set keep_touch [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm connect $net
            $tie setDoNotTouch $keep_touch
            dict set ::touched [$net getName] 1
        }
        return [$iterm getNet]
    }
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL"} { return $net }
    if {![string match eco2_* $name]} { error "eco: net $name of $cell is not in the layout" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

set touched [dict create]
set load_before [dict create]
foreach row $rows {
    lassign $row cell master function pins
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} { error "eco: no cell $cell" }
    if {[[$inst getMaster] getName] ne $master} { error "eco: $cell is [[$inst getMaster] getName], the table says $master" }
    set keep_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach pair $pins {
        lassign [split $pair =] pin name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
        set net [find_net $name $cell]
        if {![dict exists $load_before [$net getName]]} { dict set load_before [$net getName] [signal_loads $net] }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![dict exists $load_before [$old getName]]} { dict set load_before [$old getName] [signal_loads $old] }
            $old setDoNotTouch 0
            $iterm disconnect
            dict set touched [$old getName] 1
        }
        $net setDoNotTouch 0
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch $keep_touch
}

# CHECKS OF THE CHANGED NETS
# Each has one driver and at most the library's fanout of 8.
set faults 0
set report [open $reports/eco2_nets.rpt w]
puts $report [format "%-52s %7s %6s %7s" net before after drivers]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set loads [signal_loads $net]
    set drivers [signal_drivers $net]
    set before [expr {[dict exists $load_before $name] ? [dict get $load_before $name] : "-"}]
    puts $report [format "%-52s %7s %6d %7d" $name $before $loads $drivers]
    if {[string match spare_*_lo* $name]} continue
    if {$drivers != 1 || $loads > 8 || $loads == 0} {
        puts "eco: FAIL net $name has $drivers drivers and $loads loads"
        incr faults
    }
}
close $report
if {$faults} { error "eco: $faults changed nets break the driver or fanout rule" }
if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }

# GATE TABLE WITH DISTANCES
# For each pin, the net, its loads before and after, and how far the cell
# stands from the net's driver (an input) or its farthest load (an output).
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set report [open $reports/eco2_gates.rpt w]
puts $report [format "%-46s %-20s %-5s %-50s %6s %6s %8s" cell master pin net before after distance]
foreach row $rows {
    lassign $row cell master function pins
    set inst [$block findInst [db_name $cell]]
    foreach pair $pins {
        lassign [split $pair =] pin name
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lassign [centre $iterm] x y
        set far 0.0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set is_driver [expr {[[$other getMTerm] getIoType] eq "OUTPUT"}]
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && !$is_driver} continue
            lassign [centre $other] ox oy
            set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
        }
        set before [expr {[dict exists $load_before [$net getName]] ? [dict get $load_before [$net getName]] : 0}]
        puts $report [format "%-46s %-20s %-5s %-50s %6s %6d %8.1f" $cell $master $pin [$net getName] $before \
            [signal_loads $net] $far]
    }
}
close $report

# WIRES OF THE CHANGED NETS
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set channel [open $build/eco2_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [llength $rows] cells of the gate table connected, [dict size $touched] nets changed, wires of $destroyed destroyed"

save_eco_stage eco2_patch
