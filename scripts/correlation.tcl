# Setup slack of sign-off's worst endpoints as the flow reads them on the
# final layout: with the flow's own extraction, with the kit's via
# resistances (those that sign-off sets), and with given SPEF files.
read_db $::env(BUILD_DIR)/final.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/hdr_on.sdc
apply_tool_settings
set_propagated_clock [all_clocks]

set endpoints {}
set list_file [open $::env(CORRELATION_ENDS)]
foreach line [split [read $list_file] \n] {
    if {$line ne ""} { lappend endpoints $line }
}
close $list_file

proc slacks {label} {
    global endpoints
    set out [open $::env(CORRELATION_OUT).$label w]
    foreach name $endpoints {
        set pin [get_pins $name]
        puts $out "$name\t[format %.4f [get_property $pin slack_max]]"
    }
    close $out
    puts "correlation: $label, [llength $endpoints] endpoints"
}

# FLOW EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
slacks flow

# KIT VIA RESISTANCES
# The platform's RC settings give each via a tenth of the LEF's value.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
slacks vias

# OTHER PARASITICS
# Each LABEL=FILE of CORRELATION_SPEFS, read in turn
foreach entry $::env(CORRELATION_SPEFS) {
    lassign [split $entry =] label file
    read_spef -corner slow $file
    slacks $label
}
