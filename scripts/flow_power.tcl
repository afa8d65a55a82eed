set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set stage $::env(FLOW_POWER_STAGE)
set corner $::env(FLOW_POWER_CORNER)
set out $::env(FLOW_POWER_OUT)
file mkdir [file dirname $out]

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(FLOW_POWER_DEF)

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/${sram_master}_$corner.lib

# CONSTRAINTS
# Before the clock tree the clocks stay ideal, as the placement stage
# times them; a propagated clock there would drive every register
# through one unbuffered net.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/$::env(FLOW_POWER_MODE).sdc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Wire and via values as the flow's setup gives them
source $platform/setRC.tcl
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set spef ""
if {[info exists ::env(FLOW_POWER_SPEF)]} {
    set spef $::env(FLOW_POWER_SPEF)
}
if {$spef eq ""} {
    estimate_parasitics -placement
    puts "flow_power: parasitics estimated from placement"
} else {
    read_spef $spef
    puts "flow_power: parasitics read from $spef"
}

# ACTIVITY WINDOW
# The activity must cover exactly the window of the power limits, or the
# rates in it are averaged over the wrong time.
set saif [open $::env(FLOW_POWER_SAIF)]
set saif_head [read $saif 4096]
close $saif
if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $saif_head match timescale unit]
    || ![regexp {\(DURATION\s+([0-9.eE+]+)\)} $saif_head match duration]} {
    puts "flow_power: FAIL no TIMESCALE or DURATION in $::env(FLOW_POWER_SAIF)"
    exit 1
}
set ns_per_unit [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set saif_ns [expr {$duration * $timescale * $ns_per_unit}]
set window_ns [expr {$::env(FLOW_POWER_TO_NS) - $::env(FLOW_POWER_FROM_NS)}]
puts [format "flow_power: activity over %.3f ns, window %.3f ns" $saif_ns $window_ns]
if {abs($saif_ns - $window_ns) > 0.001} {
    puts "flow_power: FAIL the activity does not cover the window"
    exit 1
}

# ACTIVITY
read_saif -scope $::env(FLOW_POWER_SCOPE) $::env(FLOW_POWER_SAIF)
sta::redirect_file_begin $out.annotation.rpt
report_activity_annotation -report_unannotated
sta::redirect_file_end

# Every pin that the file did not name takes the tool's default activity,
# so the share of named pins is checked before any figure is believed.
set annotation [open $out.annotation.rpt]
set annotated 0
set unannotated ""
set unannotated_pins {}
foreach line [split [read $annotation] \n] {
    if {[regexp {^(\S+)\s+([0-9]+)$} $line match source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    } elseif {$unannotated ne "" && [string trim $line] ne "" && ![string match "Unannotated*" $line]} {
        lappend unannotated_pins [string trim $line]
    }
}
close $annotation
if {$unannotated eq "" || $annotated + $unannotated == 0} {
    puts "flow_power: FAIL no pin count in $out.annotation.rpt"
    exit 1
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "flow_power: %d of %d pins annotated (%.2f%%), %d unannotated" \
    $annotated [expr {$annotated + $unannotated}] $annotated_share $unannotated]
foreach pin [lrange $unannotated_pins 0 19] {
    puts "flow_power: unannotated $pin"
}
if {$annotated_share < 95.0} {
    puts "flow_power: FAIL under 95% of the pins have an activity from the file"
    exit 1
}

# POWER BY GROUP
report_power -digits 6
report_power -digits 6 > $out.power.rpt
set scene [sta::cmd_scene]
set groups [open $out.groups.tsv w]
puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set values [sta::design_power $scene]
if {[llength $values] != 24} {
    puts "flow_power: FAIL the timer gave [llength $values] group figures, not 24"
    exit 1
}
foreach group {total sequential combinational clock macro pad} {
    puts $groups [join [concat $group [lrange $values 0 3]] \t]
    set values [lrange $values 4 end]
}
close $groups

# POWER BY INSTANCE
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set instances 0
foreach instance [get_cells *] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    set name [string map {\\ ""} [get_full_name $instance]]
    puts $table "$name\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
    incr instances
}
close $table
if {$instances == 0} {
    puts "flow_power: FAIL no instance in the layout"
    exit 1
}
puts "flow_power: $instances instances written to $out.instances.tsv"
