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
