# GATE TABLE
# One row a cell: name, master, function and pin=net pairs. A net named
# tiehi is the tie-high output of the cell's own spare module.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc read_gate_table {file} {
    set rows {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign [split $line \t] cell master function pins
        lappend rows [list $cell $master $function $pins]
    }
    close $channel
    return $rows
}

proc spare_module {cell} { string range $cell 0 [expr {[string last _ $cell] - 1}] }

proc used_spares {rows} {
    set used {}
    foreach row $rows {
        if {[string match spare_* [lindex $row 0]]} { lappend used [lindex $row 0] }
    }
    return $used
}

proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

proc signal_drivers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

# SPARE CHECK OF THE ECO
# Every spare stays as the spare stage made it (master, place, fixed,
# group, rail). An unused spare keeps its inputs on its module's tie nets
# and its outputs open; a used one has each pin on the gate table's net.
proc check_eco_spares {stage manifest_file rows} {
    set block [ord::get_db_block]
    set table [dict create]
    foreach row $rows {
        lassign $row cell master function pins
        foreach pair $pins {
            lassign [split $pair =] pin net
            if {$net eq "tiehi"} {
                set net [eco_tie_net_name $cell]
                dict set table [spare_module $cell]_tiehi L_HI $net
            }
            dict set table $cell $pin $net
        }
    }
    set faults {}
    set seen [dict create]
    set used 0
    set manifest [open $manifest_file]
    while {[gets $manifest line] >= 0} {
        lassign [split $line \t] name master x y orient group rail
        dict set seen $name 1
        set module [spare_module $name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend faults "$name removed"; continue }
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name resized to [[$inst getMaster] getName]" }
        if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name [$inst getPlacementStatus], not fixed" }
        if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $group} { lappend faults "$name out of group $group" }
        set in_table [dict exists $table $name]
        if {$in_table} { incr used }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" && ($net eq "NULL" || [$net getName] ne $rail)} { lappend faults "$name not on $rail" }
            if {$type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS")} { lappend faults "$name not on VSS" }
            if {$type in {POWER GROUND}} continue
            if {$in_table && [dict exists $table $name $pin]} {
                set want [db_name [dict get $table $name $pin]]
                if {$net eq "NULL" || [$net getName] ne $want} { lappend faults "$name/$pin not on $want" }
                continue
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${module}_lo* [$net getName]])} {
                lappend faults "$name/$pin off its tie net"
            }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                && ![string match spare_*_lo* [$net getName]] && !($in_table && [string match *tie* $master])} {
                lappend faults "$name/$pin drives [$net getName]"
            }
        }
    }
    close $manifest
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $seen [$inst getName]]} {
            lappend faults "[$inst getName] not made by the spare stage"
        }
    }
    foreach cell [dict keys $table] {
        if {[string match spare_* $cell] && ![dict exists $seen $cell]} { lappend faults "$cell in the gate table is no spare" }
    }
    set out [open $::env(BUILD_DIR)/reports/${stage}_spares.rpt w]
    puts $out "spares [dict size $seen], used [llength [used_spares $rows]] by the gate table"
    puts $out "faults [llength $faults]"
    foreach fault [lrange $faults 0 49] { puts $out "  $fault" }
    close $out
    if {[llength $faults]} { error "spares: $stage has [llength $faults] faults, such as [lindex $faults 0]" }
    puts "spares: $stage [dict size $seen] cells in place, fixed, in their groups and on their rails, $used of them used as the gate table says"
}

# The tie-high output of a module, named after the module when the ECO
# first uses it
proc eco_tie_net_name {cell} {
    set tie [[ord::get_db_block] findInst [spare_module $cell]_tiehi]
    if {$tie ne "NULL"} {
        set net [[$tie findITerm L_HI] getNet]
        if {$net ne "NULL"} { return [$net getName] }
    }
    return [spare_module $cell]_hi
}

proc save_eco_stage {name} {
    set build $::env(BUILD_DIR)
    check_eco_spares $name $::env(ECO_SPARES) [read_gate_table $::env(ECO_GATES)]
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved: $build/$name.odb and $build/$name.def"
}
