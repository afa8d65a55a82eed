read_db $::env(BUILD_DIR)/floorplan.odb
source flow/teignmouth_hdr/setup.tcl

set block [ord::get_db_block]
proc dbu {microns} { ord::microns_to_dbu $microns }
proc box_of {object} {
    if {[catch {$object getBBox} box]} { set box $object }
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set switched_region [box_of [lindex [[[domain_group hdr] getRegion] getBoundaries] 0]]
set always_on_region [box_of [lindex [[[domain_group aon] getRegion] getBoundaries] 0]]
set ::spare_row_index [spare_rows]
set ::spare_taken {}
set blockages [lmap blockage [$block getBlockages] { box_of $blockage }]
set manifest [open $build/spares.tsv w]
set made [dict create]

# SRAM TIERS
# A tier is the box round its SRAMs; each pair of SRAMs faces one pin
# channel between them.
set halo [dbu 2.5]
set tiers {}
set channels {}
foreach {tier pattern} {lb *line_buffer* tn *tensor*} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend srams [box_of $inst] }
    }
    set srams [lsort -integer -index 0 $srams]
    set x0 [tcl::mathfunc::min {*}[lmap box $srams { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $srams { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $srams { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $srams { lindex $box 3 }]]
    lappend tiers [list $x0 $y0 $x1 $y1]
    set pair 0
    foreach {west east} $srams {
        lappend channels $tier$pair [list [expr {[lindex $west 2] + $halo}] $y0 [expr {[lindex $east 0] - $halo}] $y1]
        incr pair
    }
}
set tier_keep_out [lmap box $tiers {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]

set module [lindex [with_ties [list [concat $spare_module_cells]]] 0]
set strip_module [lindex [with_ties [list [concat [lrange $spare_module_cells 0 end-2] $spare_crossing_cells \
    [lrange $spare_module_cells end-1 end]]]] 0]
set module_width [spare_width $module]
puts "spares: module [expr {[llength $module] / 2}] cells, [ord::dbu_to_microns $module_width] um of row"

# SWITCHED GRID
# 15 columns by 9 rows over the switched region, about 180 um apart. A
# point on a tier is dropped, since the tier's channels have modules of
# their own; one on a halo or blockage moves to the nearest free rows.
# The three rows between the tensor tier and the strip hold the input
# stage, whose cells stood up to 260 um from every module with the
# tier's points dropped, so the lowest row's points on a tier move down
# into that band instead.
set columns 15
set grid_rows 9
lassign $switched_region x0 y0 x1 y1
set pitch_x [expr {($x1 - $x0) / double($columns)}]
set pitch_y [expr {($y1 - $y0) / double($grid_rows)}]
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
        set on_tier 0
        foreach tier $tiers {
            if {![box_inside [list $x $y $x $y] $tier]} continue
            set on_tier 1
            set band_top [expr {[lindex $tier 1] - $halo}]
            if {$row == 0 && $band_top - $y0 < $pitch_y / 2} {
                set y [expr {($y0 + $band_top) / 2.0}]
                set on_tier 0
            }
        }
        if {$on_tier} { incr dropped; continue }
        set place [find_spare_place $x $y [list $module_width] $switched_region [concat $blockages $tier_keep_out] [dbu 150]]
        set prefix [format spare_grid_r%02dc%02d $row $column]
        dict incr made grid [build_spare_module $prefix [list $module] $place hdr VDD_HDR $manifest]
    }
}
puts "spares: grid [expr {$columns * $grid_rows - $dropped}] modules, $dropped points on the SRAM tiers dropped"

# SRAM PIN CHANNELS
# An 85 um module fits no channel (60 to 65 um inside the halos), so each
# of the two in a channel stands over two adjacent rows, at one third and
# two thirds of the channel's height.
set halves [split_row $module]
set half_widths [lmap cells $halves { spare_width $cells }]
foreach {name channel} $channels {
    lassign $channel x0 y0 x1 y1
    foreach third {1 2} {
        set y [expr {$y0 + $third * ($y1 - $y0) / 3.0}]
        set place [find_spare_place [expr {($x0 + $x1) / 2}] $y $half_widths $channel $blockages [dbu 40]]
        dict incr made chan [build_spare_module spare_chan_${name}t$third $halves $place hdr VDD_HDR $manifest]
    }
}

# CONFIGURATION BANK
# Always-on flops for one new configuration field with its working copy,
# since switched flops lose their state at power-down. Four rows beside
# u_config, whose cells were centred at (1338, 45.5) um in the placed
# layout of release 2.2.
set bank_rows {}
for {set row 0} {$row < 4} {incr row} {
    set cells {}
    foreach pair {0 1 2 3} {
        set flop [expr {$row * 8 + $pair * 2}]
        set mux [expr {$row * 4 + $pair}]
        lappend cells [format flop%02d $flop] sg13g2_sdfrbp_1 [format mux%02d $mux] sg13g2_mux2_1
        if {$pair % 2 == 0} { lappend cells and[expr {$row * 2 + $pair / 2}] sg13g2_and2_1 }
        lappend cells [format flop%02d [expr {$flop + 1}]] sg13g2_sdfrbp_1
    }
    lappend bank_rows $cells
}
set bank_rows [with_ties $bank_rows]
lset bank_rows end [concat [lindex $bank_rows end] {tiehi sg13g2_tiehi}]
set place [find_spare_place [dbu 1338.0] [dbu 45.5] [lmap cells $bank_rows { spare_width $cells }] \
    $always_on_region $blockages [dbu 60]]
dict incr made bank [build_spare_module spare_bank_cfg $bank_rows $place aon VDD_AON $manifest]

# ALWAYS-ON STRIP
# One module every 300 um or so, in the second row from the strip's top,
# next to the clamps and input gates; each holds two AND gates for a new
# crossing.
lassign $always_on_region x0 y0 x1 y1
set strip_y [expr {$y1 - [dbu 3.78] * 1.5}]
set strip_modules 9
set strip_width [spare_width $strip_module]
for {set index 0} {$index < $strip_modules} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / double($strip_modules)}]
    set place [find_spare_place $x $strip_y [list $strip_width] $always_on_region $blockages [dbu 40]]
    dict incr made strip [build_spare_module [format spare_strip_s%02d [expr {$index + 1}]] [list $strip_module] \
        $place aon VDD_AON $manifest]
}
close $manifest

puts "spares: [join [lmap {region count} $made { list $region $count }] {, }] cells"
save_stage spares
