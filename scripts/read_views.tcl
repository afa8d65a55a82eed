set views $::env(VIEWS_DIR)
set design $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
set macro $::env(MACRO_NAME)
set kind $::env(VIEWS_KIND)
set failures 0

proc fail {text} {
    puts "read_views: FAIL $text"
    incr ::failures
}

# CLOCK PERIODS
# Both clocks run at the periods of the design description, except in scan
# shift, which runs them at 40 ns. An ECO's run names its own description.
set design_file [expr {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne "" ? $::env(DESIGN_JSON) : "design.json"}]
proc design_period {port} {
    set handle [open $::design_file]
    set text [read $handle]
    close $handle
    if {![regexp "\"port\": \"$port\",\\s*\"period_ns\": (\[0-9.\]+)" $text -> period]} {
        error "no period_ns of $port in $::design_file"
    }
    return $period
}
set pix_period [design_period pix_clk]
set pm_period [design_period pm_clk]

# ABSTRACT
# The LEF is read as a chip's floorplan reads it, after the kit's
# technology LEF, and held to the die and pins of the layout.
if {$kind eq "lef"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$views/$design.lef holds no macro $design"
    } else {
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set signals 0
        set supplies 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} { incr supplies } else { incr signals }
        }
        puts "read_views: lef $design $width x $height um, $signals signal pins, $supplies supply pins"
        if {$width != $::env(VIEWS_DIE_WIDTH) || $height != $::env(VIEWS_DIE_HEIGHT)} {
            fail "macro is $width x $height um, the die $::env(VIEWS_DIE_WIDTH) x $::env(VIEWS_DIE_HEIGHT)"
        }
        if {$signals != $::env(VIEWS_SIGNAL_PINS) || $supplies != 12} {
            fail "$signals signal and $supplies supply pins, expected $::env(VIEWS_SIGNAL_PINS) and 12"
        }
    }
}

# TIMING MODEL
# The model is linked under a one-instance top, as the chip's timer links
# it, and both clocks must reach a timed output and a timed input.
if {$kind eq "model"} {
    set model $::env(VIEWS_MODEL)
    read_liberty $model
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
        fail "$model holds no cell $design"
    } else {
        # Ports of the top, one for each scalar pin and each bus
        set widths [dict create]
        set directions [dict create]
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_name $pin]
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
                dict set widths $bus [expr {max($width, $bit + 1)}]
                dict set directions $bus [get_property $pin direction]
            } elseif {![dict exists $directions $name]} {
                dict set directions $name [get_property $pin direction]
            }
        }
        set top [file rootname [file tail $model]]_top
        set wrapper $::env(VIEWS_WORK)/$top.v
        set handle [open $wrapper w]
        puts $handle "module $top ([join [dict keys $directions] {, }]);"
        dict for {name direction} $directions {
            set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
            puts $handle "  [expr {$direction eq "output" ? "output" : "input"}] $range$name;"
        }
        puts $handle "  $design u_block ([join [lmap name [dict keys $directions] { string cat .$name ( $name ) }] {, }]);"
        puts $handle "endmodule"
        close $handle
        set ports [dict keys $directions]
        read_verilog $wrapper
        link_design $top
        create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
        create_clock -name pm_clk -period $pm_period [get_ports pm_clk]
        puts "read_views: model clocks pix_clk $pix_period ns, pm_clk $pm_period ns"
        set_input_delay 0 -clock pix_clk [get_ports pi_*]
        set_output_delay 0 -clock pix_clk [get_ports po_*]
        set_output_delay 0 -clock pm_clk [get_ports pm_hdr_ack]
        set outputs [llength [find_timing_paths -to [get_ports po_*] -group_path_count 1000 -endpoint_path_count 1]]
        set inputs [llength [find_timing_paths -from [get_ports pi_*] -group_path_count 1000 -endpoint_path_count 1]]
        set handshake [llength [find_timing_paths -to [get_ports pm_hdr_ack] -group_path_count 10]]
        puts "read_views: model [file tail $model], [llength $ports] ports, timed paths to $outputs po_* pins, from pi_* to $inputs checks, $handshake to pm_hdr_ack"
        if {$outputs == 0 || $inputs == 0 || $handshake == 0} {
            fail "the model times no path at the pixel ports or the handshake"
        }
    }
}

# NETLIST, CONSTRAINTS AND PARASITICS
# The flat netlist is linked with the corner's libraries, the mode's SDC
# is read against it and the corner's SPEF annotates it, as a chip's timer
# reads the three together.
if {$kind eq "timing"} {
    set corner $::env(VIEWS_CORNER)
    set libraries [dict create \
        slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C ${macro}_slow_1p08V_125C] \
        fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C ${macro}_fast_1p32V_m55C]]
    foreach library [dict get $libraries $corner] {
        read_liberty $platform/lib/$library.lib
    }
    read_verilog $views/final.v
    link_design $design
    read_sdc $::env(VIEWS_SDC)
    set periods [dict create pix_clk $pix_period pm_clk $pm_period]
    if {$::env(VIEWS_MODE) eq "scan_shift"} {
        set periods [dict create pix_clk 40.0 pm_clk 40.0]
    }
    dict for {name period} $periods {
        set clock [get_clocks -quiet $name]
        if {[llength $clock] != 1} {
            fail "[file tail $::env(VIEWS_SDC)] defines no clock $name"
            continue
        }
        set read [get_property $clock period]
        puts "read_views: [file tail $::env(VIEWS_SDC)] $name [format %g $read] ns"
        if {abs($read - $period) > 0.0005} {
            fail "$name runs at [format %g $read] ns in [file tail $::env(VIEWS_SDC)], expected $period ns"
        }
    }
    read_spef $views/spef/$corner.spef
    # A driver whose net has no load carries no parasitics: only loaded
    # nets count.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially unannotated drivers} $report -> count names partial]} {
        fail "the annotation report was not read: $report"
    } else {
        set loaded {}
        foreach name [split [string trim $names] "\n"] {
            set pin [get_pins [string trim $name]]
            # A spare cell's output is open: no net, no load
            set net [$pin net]
            if {$net eq "NULL"} continue
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads]} { lappend loaded [string trim $name] }
        }
        puts "read_views: $count drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
        if {[llength $loaded] || $partial > 0} {
            fail "loaded drivers without parasitics: [lrange $loaded 0 4], $partial partly annotated"
        }
    }
    puts "read_views: timing [file tail $::env(VIEWS_SDC)] at $corner, worst setup [format %.3f [worst_slack -max]] ns,\
        hold [format %.3f [worst_slack -min]] ns"
}

if {$failures == 0} {
    puts "read_views: PASS $kind"
}
