set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(BOUND_CORNER)
set mode $::env(BOUND_MODE)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

read_db $build/final.odb
set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# The kit's rules and via resistances, at nominal, as sign-off's
# extraction starts from.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef $build/reports/fill_bound_${mode}_$corner.spef

proc worst {label} {
    global mode corner
    puts [format "fill bound %s %s %-8s setup %.4f hold %.4f" $mode $corner $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Endpoint objects, keyed by name, with their setup slack
proc endpoint_slacks {count} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        dict set slacks [get_full_name $endpoint] [list $endpoint [get_property $path slack]]
    }
    return $slacks
}

proc endpoint_slack {endpoint} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
worst "no fill"
set plain_slacks [endpoint_slacks 200]
set plain_spef $build/reports/fill_bound_${mode}_${corner}_plain.spef
file rename -force $spef $plain_spef

# FILL AS GROUND
# Grounded fill loads each wire more than floating fill does, so the
# second extraction bounds what the fill costs.
set block [ord::get_db_block]
set ground [odb::dbNet_create $block fill_bound]
$ground setSpecial
$ground setSigType GROUND
set wire [odb::dbSWire_create $ground ROUTED]
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
}
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
worst "fill"

# ENDPOINTS THAT THE FILL SLOWS
# The 200 worst setup endpoints without fill, with their slack with it:
# the ten worst with fill and the five that lose most, then the path of
# the worst with the load of each stage, with fill and without.
set losses {}
dict for {name entry} $plain_slacks {
    lassign $entry endpoint slack
    set filled [endpoint_slack $endpoint]
    lappend losses [list $name [expr {$slack - $filled}] $slack $endpoint $filled]
}
foreach loss [lrange [lsort -real -index 4 $losses] 0 9] {
    lassign $loss name lost slack endpoint filled
    puts [format "fill bound %s %s worst %.4f ns with fill, %.4f lost, at %s" $mode $corner $filled $lost $name]
}
foreach loss [lrange [lsort -real -decreasing -index 1 $losses] 0 4] {
    lassign $loss name lost slack endpoint filled
    puts [format "fill bound %s %s loss %.4f ns at %s (%.4f with fill)" $mode $corner $lost $name $filled]
}
set traced [lindex [lsort -real -index 4 $losses] 0 3]
set trace $build/reports/fill_bound_${mode}_${corner}_path.rpt
report_checks -path_delay max -to $traced -fields {capacitance slew} -digits 4 > $trace
read_spef $plain_spef
set note [open $trace a]
puts $note "without fill"
close $note
report_checks -path_delay max -to $traced -fields {capacitance slew} -digits 4 >> $trace
file delete $spef $plain_spef
