# Setup and hold through each cell of the gate table, on the ECO's final
# layout with its sign-off parasitics; each needs 0.1 ns of setup at the
# slow corner.
read_db $::env(BUILD_DIR)/final.odb
source flow/teignmouth_hdr/setup.tcl
source flow/teignmouth_hdr_eco2/lib.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(PATHS_MODE).sdc
apply_tool_settings
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATHS_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(PATHS_SPEF_DIR)/fast_1p32V_m40C.spef

set setup_margin 0.1

# HDR off holds the input gates low, so the clip enable is a constant and
# the paths through the clip logic are not timed.
set switched_off [expr {$::env(PATHS_MODE) eq "hdr_off"}]
set faults 0
set report [open $reports/eco2_paths_$::env(PATHS_MODE).rpt w]
puts $report [format "%-48s %-18s %9s %9s  %s" cell pin setup hold "worst setup endpoint"]
foreach row [read_gate_table $::env(ECO_GATES)] {
    lassign $row cell master function pins
    set inst [get_cells [db_name $cell]]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            puts $report [format "%-48s %-18s %9s %9s  open" $cell [get_property $pin lib_pin_name] - -]
            continue
        }
        set late [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
        set early [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1]
        if {$late eq "" || $early eq ""} {
            if {$switched_off} {
                puts $report [format "%-48s %-18s %9s %9s  untimed, input gates held low" $cell [get_property $pin lib_pin_name] - -]
            } else {
                puts $report [format "%-48s %-18s %9s %9s  no path" $cell [get_property $pin lib_pin_name] - -]
                incr faults
            }
            continue
        }
        set setup [get_property $late slack]
        set hold [get_property $early slack]
        puts $report [format "%-48s %-18s %+9.3f %+9.3f  %s" $cell [get_property $pin lib_pin_name] $setup $hold \
            [get_full_name [get_property $late endpoint]]]
        if {$setup < $setup_margin || $hold < 0} { incr faults }
    }
}
close $report
puts "paths: $::env(PATHS_MODE) [expr {$faults ? "FAIL $faults pins under 0.1 ns of setup or with negative hold" : "every ECO path with 0.1 ns of setup and no hold miss"}]"
if {$faults} { exit 1 }
