# Timing of the two places where a full-scale clip can enter the input
# stage, on release 2.3's final layout with sign-off's slow parasitics
read_db $::env(RELEASE_DIR)/final.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/hdr_on.sdc
apply_tool_settings
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(INSERTION_SPEF)

set stage u_core.u_input_stage
proc flop_pin {register bit pin} {
    get_pins "$::stage.$register\\\[$bit\\\]\$_DFF_P_/$pin"
}
proc worst {args} {
    set path [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1]
    if {$path eq ""} { error "insertion: no path for $args" }
    return $path
}
proc ns {value} { format %+.3f $value }

# REGISTER 2: offset bit 11 and slope bit 7 of each pixel
# The OR's late input is the flop's present D net; its early input is the
# clip, formed from the twelve raw_pair bits of the pixel.
foreach pixel {0 1} {
    foreach {register bit} [list offset [expr {12 * $pixel + 11}] slope [expr {8 * $pixel + 7}]] {
        set d [flop_pin $register $bit D]
        set path [worst -to $d]
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        set start [get_full_name [get_property $path startpoint]]
        puts [format "insertion: register 2 pixel %d %-6s %2d D arrival %s required %s slack %s from %s" \
            $pixel $register $bit [ns $arrival] [ns $required] [ns [get_property $path slack]] $start]
    }
    set latest 0.0
    set tightest 1.0
    set tight_bit ""
    for {set bit [expr {12 * $pixel}]} {$bit < 12 * $pixel + 12} {incr bit} {
        set q [flop_pin raw_pair $bit Q]
        set path [worst -through $q]
        set slack [get_property $path slack]
        set loads [llength [get_pins -of_objects [get_nets -of_objects $q] -filter "direction == input"]]
        puts [format "insertion: raw_pair %2d loads %d worst slack through it %s at %s" $bit $loads [ns $slack] \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < $tightest} { set tightest $slack; set tight_bit $bit }
    }
    puts [format "insertion: register 2 pixel %d raw_pair tightest %s (bit %s)" $pixel [ns $tightest] $tight_bit]
}

# REGISTER 3: the saturating select of linear_pair
# Each linear_pair bit takes 4095 when the sum passes 4095; the select is
# the net that all twelve D cones of a pixel share last.
foreach pixel {0 1} {
    set worst_slack 1.0
    set worst_bit ""
    for {set bit [expr {12 * $pixel}]} {$bit < 12 * $pixel + 12} {incr bit} {
        set path [worst -to [flop_pin linear_pair $bit D]]
        set slack [get_property $path slack]
        if {$slack < $worst_slack} { set worst_slack $slack; set worst_bit $bit; set worst_path $path }
    }
    puts [format "insertion: register 3 pixel %d linear_pair worst D slack %s (bit %d, arrival %s)" $pixel \
        [ns $worst_slack] $worst_bit [ns [get_property $worst_path arrival]]]

    # The select is the last pin of that path whose fan-out reaches all
    # twelve D pins of the pixel.
    set ends {}
    for {set bit [expr {12 * $pixel}]} {$bit < 12 * $pixel + 12} {incr bit} {
        lappend ends [get_full_name [flop_pin linear_pair $bit D]]
    }
    set select ""
    foreach point [get_property $worst_path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set reached [lmap end [get_fanout -from $pin -flat -endpoints_only] { get_full_name $end }]
        set all 1
        foreach end $ends { if {$end ni $reached} { set all 0; break } }
        if {$all} { set select $pin; set select_arrival [get_property $point arrival] }
    }
    if {$select eq ""} { error "insertion: no pin of pixel $pixel's worst path reaches all twelve bits" }
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $select] -filter "direction == input"]]
    puts [format "insertion: register 3 pixel %d saturating select %s, fanout %d, arrival %s" $pixel \
        [get_full_name $select] $fanout [ns $select_arrival]]
    report_checks -path_delay max -corner slow -to [flop_pin linear_pair $worst_bit D] -fields {fanout cap slew input_pins} \
        -digits 3 -format full_clock_expanded
}

# The worst path to each register-2 bit in full, for the record
foreach pin [list [flop_pin offset 11 D] [flop_pin slope 7 D] [flop_pin offset 23 D] [flop_pin slope 15 D]] {
    report_checks -path_delay max -corner slow -to $pin -fields {fanout cap slew input_pins} -digits 3
}
