# Unit of a pin or port: the first two levels of its instance path
proc unit_of {name} {
    set parts [split [lindex [split $name /] 0] .]
    if {[llength $parts] < 2 || ![string match u_* [lindex $parts 1]]} {
        if {[llength $parts] < 2} { return "(ports)" }
        return [lindex $parts 0]
    }
    return [join [lrange $parts 0 1] .]
}

# Worst setup paths of one corner, one per endpoint, gathered by the units
# they start and end in, so the RTL owners see which stages are long.
proc report_paths_by_unit {corner count file} {
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    array set worst {}
    array set ends {}
    foreach path $paths {
        set slack [$path slack]
        if {$slack >= 0} continue
        set key "[unit_of [get_full_name [$path startpoint]]] -> [unit_of [get_full_name [$path endpoint]]]"
        if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
        incr ends($key)
    }
    set rows {}
    foreach key [array names worst] { lappend rows [list $key $worst($key) $ends($key)] }
    set out [open $file w]
    puts $out [format "%-64s %10s %8s" "start unit -> end unit ($corner)" "worst ns" "ends"]
    foreach row [lsort -real -index 1 $rows] {
        lassign $row key slack number
        puts $out [format "%-64s %10.3f %8d" $key [expr {$slack * 1e9}] $number]
    }
    close $out
}

# Clock arrival of a rising-edge clock pin at one corner, midway between
# early and late, as the constraints' mean arrival counts it
proc clock_pin_arrival {pin corner clock} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Register clock pins of a clock: flops only, no macros and no clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_* $master] || [string match sg13g2_*gcp* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Clock arrivals against the registers' mean at each corner: the SRAM
# clock pins, and the registers on port paths, which the port budgets
# count from that mean. Returns the worst port register offset in ns.
proc report_clock_arrivals {clock sram_pins port_registers window file} {
    set out [open $file w]
    set worst 0.0
    foreach corner {slow fast} {
        set registers {}
        foreach pin [register_clock_pins $clock] {
            set time [clock_pin_arrival $pin $corner $clock]
            if {$time ne ""} { lappend registers $time }
        }
        set mean [mean_of $registers]
        puts $out [format "%s: %d registers, mean %.3f ns, from %.3f to %.3f ns" $corner [llength $registers] $mean \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        set early {}
        foreach pin $sram_pins {
            set time [clock_pin_arrival $pin $corner $clock]
            if {$time ne ""} { lappend early [expr {$mean - $time}] }
        }
        if {[llength $early]} {
            puts $out [format "%s: %d SRAM clock pins ahead of the mean by %.3f to %.3f ns" $corner [llength $early] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
        }
        set outside 0
        foreach pin $port_registers {
            set time [clock_pin_arrival $pin $corner $clock]
            if {$time eq ""} continue
            set offset [expr {$time - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) > $window} {
                incr outside
                puts $out [format "  %s %+.3f ns" [get_full_name $pin] $offset]
            }
        }
        puts $out [format "%s: %d port registers, %d beyond %.3f ns of the mean" $corner [llength $port_registers] $outside $window]
    }
    close $out
    return $worst
}

# Clock pins of the registers that take an input port or drive an output
# port through logic alone
proc port_register_clock_pins {inputs outputs} {
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] { lappend cells [get_full_name [$pin instance]] }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[$pin instance] ne "NULL"} { lappend cells [get_full_name [$pin instance]] }
    }
    set pins {}
    foreach name [lsort -unique $cells] {
        set cell [get_cells $name]
        if {[get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend pins $pin }
        }
    }
    return $pins
}

# Drivers in the clock network with more than the library's fanout
proc report_clock_fanout {limit file} {
    set out [open $file w]
    set over 0
    set widest 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        set widest [expr {max($widest, $loads)}]
        if {$loads > $limit} {
            incr over
            puts $out "[$net getName] $loads"
        }
    }
    puts $out "clock nets over a fanout of $limit: $over, widest $widest"
    close $out
    return $over
}

# Setup and hold at both corners, and the design area, of one stage
proc report_stage_summary {stage} {
    set file $::env(BUILD_DIR)/reports/${stage}_summary.rpt
    set out [open $file w]
    foreach clock [all_clocks] {
        puts $out [format "clock %s period %.3f ns" [get_name $clock] [get_property $clock period]]
    }
    foreach corner {slow fast} {
        puts $out [format "setup %-4s WNS %8.3f ns  TNS %10.2f ns" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
        puts $out [format "hold  %-4s WNS %8.3f ns  TNS %10.2f ns" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $out
    report_design_area >> $file
}
