source flow/lib/grid.tcl

# SUPPLY NETS
set block [ord::get_db_block]
foreach {name type} {VDD_AON POWER VDD_HDR POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSpecial
    $net setSigType $type
}

# No rows under the SRAMs, their halos or in slivers too narrow to feed
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
connect_domain_supplies

# DOMAINS
# The core domain is the switched one. The strip's grid region reaches
# 0.7 um past the boundary, because pdngen drops a region's outer-rail
# vias when the region ends exactly on a row edge (PDN-0195). That region
# serves the grid only and is removed once the grid is built.
set reach 0.7
set grid_region [odb::dbRegion_create $block aon_grid_region]
odb::dbBox_create $grid_region [um $core_x0] [um $core_y0] [um $core_x1] [um [expr {$strip_top + $reach}]]
set_voltage_domain -power VDD_HDR -ground VSS
set_voltage_domain -name AON -region aon_grid_region -power VDD_AON -ground VSS

# Per net: Metal5 straps every 30.24 um (eight rows, so each stays
# centred on a rail of its own net and the rail vias pass it) and
# TopMetal1 straps every 50 um. Ground straps stand at the same places in
# both grids, so that they can be joined across the boundary. An offset
# of 7.56 um puts the first Metal5 strap on a ground rail; at 6.06 um they
# stood 1.5 um off, and their TopVia1 arrays broke the cut spacing beside
# those of the rail stacks (13,114 router markers).
#
# The stacks from the rails keep the 4 um straps' ten via columns whatever
# the strap width, so that they block no more of Metal2 to Metal4 than
# before.
#
# The 165 MHz grade draws about 10% more current, and the chip's mesh
# leaves the block 1.49% (VSS) and 1.39% (VDD_HDR) at 1.25 times its
# power, against 1.55% and 1.45% with release 1.1's grid at the old
# current. The drop builds up east to west between the taps and the
# middle of the die, where Metal5 and the rails carry the current alone.
# TopMetal1 goes from 16 to 17 um, which puts it at about 67% of the
# block's area, under the kit's 70% ceiling on TopMetal1 density. Metal5
# stays 3 um wide where the rows are busy with east-west routing, and is
# widened to 6 um east of each SRAM tier and in the pin channels, where
# few signals run east to west.
set top_pitch 50.0
set top_width 17.0
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set rail_columns 10
set ground_offset 10.0
set metal5_pitch 30.24
set metal5_width 3.0
set metal5_wide 6.0
set metal5_spacing [expr {3 * $row_height - $metal5_width}]  ;# supply rail three rows above ground

# SWITCHED GRID
define_pdn_grid -name hdr_grid
add_pdn_stripe -grid hdr_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid hdr_grid -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $ground_offset -spacing $top_spacing
add_pdn_connect -grid hdr_grid -layers {Metal1 TopMetal1} -max_columns $rail_columns

# Metal5 runs parallel to the rails, so it stands in a grid of its own:
# in the rails' grid pdngen finds no strap above them and stops.
define_pdn_grid -name hdr_spread
add_pdn_stripe -grid hdr_spread -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset 7.56 -spacing $metal5_spacing
add_pdn_connect -grid hdr_spread -layers {Metal5 TopMetal1}

# SRAM supply pins on Metal4, east to west once turned, joined to the
# TopMetal1 straps that cross them. The arrays keep the 33 via columns
# that a 16 um strap gave them, because their Metal5 pads stand in the
# tracks that cross the strips.
define_pdn_grid -macro -name sram_grid -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1} -max_columns 33

# ALWAYS-ON GRID
define_pdn_grid -name aon_grid -voltage_domains AON
add_pdn_stripe -grid aon_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid aon_grid -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $ground_offset -spacing $top_spacing
add_pdn_connect -grid aon_grid -layers {Metal1 TopMetal1} -max_columns $rail_columns

pdngen -dont_add_pins
odb::dbRegion_destroy $grid_region

# PIN CHANNELS
# Both nets have Metal5 over every channel. The straps run whole over the
# channels; under them, one narrowed stack per rail and net.
#
# Where a channel holds one strap of a net, the sign-off solver chains
# that strap's nodes only through the via arrays of the Metal5 that
# crosses it, so a strap with no Metal5 over the tier read as joined to
# the grid at its top end alone, through a link back to the tier's foot
# (run r36). With the pieces, VSS in slot 4's channel read 13.2 mV at the
# workload's power in place of 15.6.
add_channel_straps [pin_channels $srams 30.0] {VSS VDD_HDR} Metal5 $metal5_width $metal5_pitch \
    via5_6_[expr {int($top_width * 1000)}]_[expr {int($metal5_width * 1000)}]_*
thin_channel_stacks [pin_channels $srams 30.0] {VSS VDD_HDR} $top_width 5.0
drop_covered_vias {VSS VDD_HDR}
narrow_rail_tops {VSS VDD_HDR VDD_AON} 4

# WIDE METAL5
# A 6 um strap still clears the other net's rail stacks, one row away,
# by about 0.5 um.
#
# Each channel of the upper tier sends its current down its straps into
# the middle band at the tier's foot, where it spreads east and west
# along Metal5 and the followpins. The rails there carried the block's
# highest followpin currents (VSS 58.5% of the limit at the workload's
# power under slot 2's channel, run r36), so the Metal5 straps within
# 70 um of the foot are 6 um wide for 100 um on each side of a channel.
widen_straps {VSS VDD_HDR} Metal5 $metal5_wide [concat [east_of_tiers $srams $core_x1 $core_y1] [pin_channels $srams 30.0] \
    [channel_feet $srams 100.0 70.0]]

# Strip straps on Metal5, centred on the ground rails of rows 2, 10 and 18
# and the always-on rails of rows 5 and 13
set ground_centres {}
set supply_centres {}
for {set row 0} {$row <= $strip_rows} {incr row} {
    set y [expr {$core_y0 + $row * $row_height}]
    if {$row % 8 == 2} { lappend ground_centres $y }
    if {$row % 8 == 5} { lappend supply_centres $y }
}
add_strip_straps VSS $ground_centres $core_x0 $core_x1 $metal5_width via5_6_[expr {int($top_width * 1000)}]_[expr {int($metal5_width * 1000)}]_*
add_strip_straps VDD_AON $supply_centres $core_x0 $core_x1 $metal5_width via5_6_[expr {int($top_width * 1000)}]_[expr {int($metal5_width * 1000)}]_*
bridge_ground_straps VSS $strip_top 8.0
drop_covered_vias {VSS VDD_AON}

# SUPPLY PINS
# Four taps per net on TopMetal1: the always-on ones spread along the
# strip, the switched supply and ground near the quadrants' centres.
set strip_middle [expr {($core_y0 + $strip_top) / 2.0}]
foreach index {0 1 2 3} {
    puts "pin: [add_supply_pin VDD_AON $index [expr {$die_width * (2 * $index + 1) / 8.0}] $strip_middle 10.0]"
}
set index 0
foreach {fx fy} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
    set x [expr {$die_width * $fx}]
    set y [expr {$die_height * $fy}]
    puts "pin: [add_supply_pin VDD_HDR $index $x $y 10.0]"
    puts "pin: [add_supply_pin VSS $index $x $y 10.0]"
    incr index
}
