read_db $::env(BUILD_DIR)/place.odb
set failed {}
foreach net {VDD_AON VDD_HDR VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/grid_$net.rpt} message]} {
        puts "check_grid: $net FAILED: $message"
        lappend failed $net
    } else {
        puts "check_grid: $net connected"
    }
}
if {[llength $failed]} { error "check_grid: $failed not connected" }
