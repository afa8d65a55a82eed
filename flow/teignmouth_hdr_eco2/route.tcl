# Routing of the changed nets alone. The router moves neighbours and clock
# trunks when it reroutes, so this is a scratch session from the patched
# DEF in which every other net is held as special wiring; the final stage
# splices the changed nets' wiring back into the patched layout.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(BUILD_DIR)/eco2_patch.def
source flow/teignmouth_hdr/setup.tcl
source flow/teignmouth_hdr_eco2/lib.tcl
set block [ord::get_db_block]

set changed [dict create]
set channel [open $build/eco2_nets.txt]
foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
close $channel

# PIN ACCESS
# An output of a spare was open in release 2.3, so other nets' wires may
# pass over it, where the inputs had their tie wiring. A net with a shape
# on Metal1, Via1 or Metal2 within the halo of a used spare's output is
# routed again with the changed nets. Clock nets stay held.
set pin_access_halo 0.0
set halo [ord::microns_to_dbu $pin_access_halo]
set blocked_layers {Metal1 Via1 Metal2}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set pins {}
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]] || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend pins [list [expr {[$rect xMin] - $halo}] [expr {[$rect yMin] - $halo}] \
                    [expr {[$rect xMax] + $halo}] [expr {[$rect yMax] + $halo}]]
            }
        }
    }
}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL"} continue
    set near 0
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $blocked_layers} continue
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} { set hit 1; break }
        }
    }
    if {$hit} {
        lappend freed [$net getName]
        dict set changed [$net getName] 1
        odb::dbWire_destroy $wire
    }
}
set channel [open $build/eco2_freed_nets.txt w]
puts $channel [join [lsort $freed] \n]
close $channel
set channel [open $build/eco2_routed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "eco: [llength $freed] nets over the used spares' pins routed again: [lrange [lsort $freed] 0 9]"

# HELD NETS
# Each wire shape becomes a special box of the same net, and the net
# becomes special, so the router neither moves it nor routes it again.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring ($shapes shapes), [dict size $changed] to route"

# ROUTES OF THE CHANGED NETS
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/eco2_route_congestion.rpt -verbose
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco2_route_antennas.rpt]
set unrouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco: FAIL $name has no wiring"
        incr unrouted
    }
}
set check [open $reports/eco2_route_check.rpt w]
puts $check "held nets $held"
puts $check "routed nets [dict size $changed]"
puts $check "router violations $violations"
puts $check "antenna violations $antennas"
puts $check "unrouted changed nets $unrouted"
close $check
puts "eco: router violations $violations, antenna violations $antennas, unrouted $unrouted"
# Only the changed nets' wiring leaves this session; the held nets' boxes,
# some of which have odd sizes that DEF's special paths can't hold, go.
foreach net [$block getNets] {
    if {![$net isSpecial] || [dict exists $changed [$net getName]]} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $build/eco2_scratch.def
if {$violations || $unrouted} { error "eco: the changed nets did not route clean" }
