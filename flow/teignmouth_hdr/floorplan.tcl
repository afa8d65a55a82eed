source flow/teignmouth_hdr/setup.tcl

read_verilog $build/synth.v
link_design teignmouth_hdr
set block [ord::get_db_block]

# OUTLINE
# The die is the released one, so that the grade replaces the 150 MHz
# block at the chip: it was sized at RTL freeze from 1,394,094 um2 of
# synthesized cells and the SRAMs at 62% utilization, 1.6 times as wide
# as tall. The core's margins are whole sites across and whole rows up,
# so rows, sites and tracks stay in step.
set frozen_cell_area 1394094.0
set utilization 0.62
set aspect 1.6
set row_height 3.78
set site_width 0.48
set margin_x 6.72
set margin_y 7.56

set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set sram_area [expr {[llength $srams] * 596.48 * 118.78}]
set core_target [expr {($frozen_cell_area + $sram_area) / $utilization}]

# Die height h from (aspect*h - 2*margin_x) * (h - 2*margin_y) = core area
set a $aspect
set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(round(($die_height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set sites [expr {int(round(($aspect * $die_height - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

puts [format "floorplan: cells %.0f um2, SRAMs %d (%.0f um2), die %.2f x %.2f um, %d rows, starting utilization %.1f%%" \
    $cell_area [llength $srams] $sram_area $die_width $die_height $rows \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid (0.48 um across, 0.42 um up) on the
# signal layers; the platform's pitches miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER DOMAINS
# The always-on strip is the bottom 20 rows, an even count, so its upper
# boundary lies on a VSS rail that both domains share.
set strip_rows 20
set strip_top [expr {$core_y0 + $strip_rows * $row_height}]
set always_on [create_domain aon [list $core_x0 $core_y0 $core_x1 $strip_top]]
set switched [create_domain hdr [list $core_x0 $strip_top $core_x1 $core_y1]]
foreach inst [assign_domains_by_path $switched $always_on] {
    puts "domains: top-level cell [$inst getName] ([[$inst getMaster] getName])"
}
join_added_cells

# SRAM STRIPS
# Rotated into strips 118.78 um wide and 596.48 um tall, so that Metal5
# crosses them east to west with the data. Each pair faces one pin
# channel: the west strip turns its pins east (R90), the east strip west
# (R270). Positions follow the first floorplan, scaled in x to this die.
set strip_width 118.78
set strip_height 596.48
set scale_x [expr {$die_width / 2880.0}]
set line_buffer_channel 70.0
set tensor_channel 65.0
set pair_gap 5.0

# Turned macros are not snapped by the placer: keep them on a 10 nm grid
proc on_grid {value} { expr {round($value * 100.0) / 100.0} }

proc sram_instances {srams pattern} {
    set found {}
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# Pairs from west to east, each pair's two strips in name order; returns
# the tier's east edge
proc place_tier {names x0 y0 strip_width channel gap} {
    set x $x0
    set y [on_grid $y0]
    foreach {west east} $names {
        place_macro -macro_name $west -location [list [on_grid $x] $y] -orientation R90
        set x [expr {$x + $strip_width + $channel}]
        place_macro -macro_name $east -location [list [on_grid $x] $y] -orientation R270
        set x [expr {$x + $strip_width + $gap}]
    }
    return [expr {$x - $gap}]
}

set line_buffer_srams [sram_instances $srams *line_buffer*]
set tensor_srams [sram_instances $srams *tensor*]
if {[llength $line_buffer_srams] != 12 || [llength $tensor_srams] != 8} {
    error "floorplan: expected 12 line-buffer and 8 tensor SRAMs, found [llength $line_buffer_srams] and [llength $tensor_srams]"
}

# Line-buffer tier top left, flush with the core's top edge; the core's
# margin stands in for the first floorplan's 3.5 um below the die edge.
set line_buffer_x0 [expr {$core_x0 + 10.0 * $scale_x}]
set line_buffer_y0 [expr {$core_y1 - $strip_height}]
set line_buffer_x1 [place_tier $line_buffer_srams $line_buffer_x0 $line_buffer_y0 $strip_width $line_buffer_channel $pair_gap]

# Tensor tier bottom left, 14.4 um above the always-on strip
set tensor_x0 [expr {$core_x0 + 60.0 * $scale_x}]
set tensor_y0 [expr {$strip_top + 14.4}]
set tensor_x1 [place_tier $tensor_srams $tensor_x0 $tensor_y0 $strip_width $tensor_channel $pair_gap]

foreach inst $srams { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# A hard 2.5 um halo round every strip keeps cells off the SRAM edges, and
# the gap between the line-buffer tier and the core edge is closed. The
# pin channels stay open: the registers at the SRAM pins belong there.
# At 2 um the n-wells of the cells and of the SRAM stood 1.5 to 1.8 um
# apart, under the deck's 1.8 um (rule NW.b1, 869 markers).
set halo 2.5
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set y0 [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
    set x1 [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    set y1 [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
create_blockage -region [list $core_x0 $line_buffer_y0 $line_buffer_x0 $core_y1]

# SCAN FLOPS
# Swapped before the grid: the swap crashes once it is built.
source flow/lib/scan.tcl
swap_scan_flops scan_en

# The swap makes new instances, so the constraints are read after it
read_sdc $main_sdc

# PINS
# Pixel input west and pixel output east, both within the strip's rows;
# clocks, resets, handshake, scan and memory test south near the middle.
set pixel_inputs [lmap port [get_ports pi_*] { get_name $port }]
set pixel_outputs [lmap port [get_ports po_*] { get_name $port }]
set south_ports {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![string match pi_* $name] && ![string match po_* $name]} { lappend south_ports $name }
}
set strip_span "[expr {$core_y0 + 2.0}]-[expr {$strip_top - 2.0}]"
set middle_span "[expr {$die_width / 2 - 250.0}]-[expr {$die_width / 2 + 250.0}]"
set_io_pin_constraint -pin_names $pixel_inputs -region left:$strip_span
set_io_pin_constraint -pin_names $pixel_outputs -region right:$strip_span
set_io_pin_constraint -pin_names $south_ports -region bottom:$middle_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/teignmouth_hdr/pdn.tcl

save_stage floorplan
