# The switched domain takes an always-on signal only through its input
# gate (an AND clamp in u_aon); its output net is found from the input.
proc input_gate_output {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "u_aon.*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_and2_1"
            && [[$iterm getMTerm] getName] eq "A"} {
            return [[$inst findITerm X] getNet]
        }
    }
    error "scan: [$net getName] reaches the switched domain through no input gate"
}

# Swap every flop for its scan twin. swapMaster refuses masters with more
# pins, so each flop is made anew under its own name, on the same nets and
# in the same group. Until the chains are stitched each scan input takes
# the flop's own output, so the flop holds in shift, function is
# unchanged, and no path is added between clocks or domains.
proc swap_scan_flops {enable_port} {
    # Plain flop and its scan twin, with the same data, clock and reset pins
    set twins {
        sg13g2_dfrbp_1  sg13g2_sdfrbp_1
        sg13g2_dfrbp_2  sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable(aon) [$block findNet $enable_port]
    if {$enable(aon) eq "NULL"} { error "scan: no net $enable_port" }
    set enable(hdr) [input_gate_output $enable(aon)]
    set swapped 0
    set unmatched {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} {
            if {[string match "sg13g2_*df*" $master] && ![string match "sg13g2_sdf*" $master]} {
                lappend unmatched [$inst getName]
            }
            continue
        }
        set twin [$db findMaster [dict get $twins $master]]
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SCD] connect [dict get $nets Q]
        if {$group eq "NULL"} { error "scan: $name is in no domain" }
        join_group $flop $group
        [$flop findITerm SCE] connect $enable([$group getName])
        incr swapped
    }
    if {[llength $unmatched]} { error "scan: [llength $unmatched] flops without a scan twin, such as [lindex $unmatched 0]" }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Net of a port, as odb names it
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Output net of a flop for the chain; a flop that drives only Q_N gets a
# net on Q.
proc scan_output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Chain the flops in the order given: the first takes the chain's input
# net, each next one the output of the one before. Returns the last
# flop's output net.
proc chain_flops {flops input_net} {
    set previous $input_net
    foreach flop $flops {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [scan_output_net $flop]
    }
    return $previous
}

# A chain must not end on a synchronizer's first stage.
proc keep_synchronizer_off_end {flops} {
    set last [lindex $flops end]
    if {[string match "*first_stage*" [$last getName]] && [llength $flops] > 1} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }
    return $flops
}

# Serpentine order through columns of the die, so that neighbours on a
# chain are neighbours in the layout
proc order_by_location {flops columns} {
    set placed {}
    foreach flop $flops { lappend placed [list $flop {*}[inst_location $flop]] }
    set placed [lsort -integer -index 1 $placed]
    set size [expr {max(1, int(ceil([llength $placed] / double($columns))))}]
    set ordered {}
    for {set column 0} {$column * $size < [llength $placed]} {incr column} {
        set slice [lsort -integer -index 2 [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
        if {$column % 2} { set slice [lreverse $slice] }
        foreach item $slice { lappend ordered [lindex $item 0] }
    }
    return $ordered
}

# The output port's clamp or tie is replaced by the chain: the switched
# chains' outputs pass their output clamps, the always-on ones go straight
# to the port.
proc finish_chain {port last_net through_clamp} {
    set port_driver {}
    foreach iterm [[port_net $port] getITerms] {
        if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
    }
    if {$through_clamp} {
        if {$port_driver eq "" || [[$port_driver getMaster] getName] ne "sg13g2_and2_1"} {
            error "scan: $port is not driven by an output clamp"
        }
        set kept [$port_driver isDoNotTouch]
        $port_driver setDoNotTouch 0
        set pin [$port_driver findITerm A]
        $pin disconnect
        $pin connect $last_net
        $port_driver setDoNotTouch $kept
    } else {
        set bterm [[ord::get_db_block] findBTerm $port]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $last_net
        if {$port_driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy $port_driver
            odb::dbNet_destroy $old
        }
    }
}

# Ten chains, none across a clock or a domain: scan_in[0..7] the switched
# pix_clk flops in eight columns of the die, scan_in[8] the always-on
# pix_clk flops, scan_in[9] the pm_clk flops.
proc stitch_scan_chains {} {
    set pm_flops {}
    foreach cell [all_registers -clock pm_clk -cells] {
        lappend pm_flops [[ord::get_db_block] findInst [get_full_name $cell]]
    }
    set switched {}
    set always_on {}
    foreach cell [all_registers -clock pix_clk -cells] {
        set flop [[ord::get_db_block] findInst [get_full_name $cell]]
        if {![string match "sg13g2_sdf*" [[$flop getMaster] getName]]} continue
        if {$flop in $pm_flops} { error "scan: [$flop getName] is on both clocks" }
        if {[[$flop getGroup] getName] eq "hdr"} { lappend switched $flop } else { lappend always_on $flop }
    }

    set ordered [order_by_location $switched 8]
    set size [expr {int(ceil([llength $ordered] / 8.0))}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set flops [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        # Each chain ends at its southern end, next to its output clamp and
        # pin: the chain's last flop drives scan_out in function too, with
        # the pixel output's budget, and from the line-buffer tier it
        # missed 6.06 ns by 0.19 ns (run r31).
        if {[lindex [inst_location [lindex $flops end]] 1] > [lindex [inst_location [lindex $flops 0]] 1]} {
            set flops [lreverse $flops]
        }
        set flops [keep_synchronizer_off_end $flops]
        set input [input_gate_output [port_net "scan_in\[$chain\]"]]
        finish_chain "scan_out\[$chain\]" [chain_flops $flops $input] 1
        puts "scan: chain $chain, switched pix_clk, [llength $flops] flops"
    }
    set flops [keep_synchronizer_off_end [order_by_location $always_on 1]]
    finish_chain "scan_out\[8\]" [chain_flops $flops [port_net "scan_in\[8\]"]] 0
    puts "scan: chain 8, always-on pix_clk, [llength $flops] flops"
    set flops [keep_synchronizer_off_end [order_by_location $pm_flops 1]]
    finish_chain "scan_out\[9\]" [chain_flops $flops [port_net "scan_in\[9\]"]] 0
    puts "scan: chain 9, pm_clk, [llength $flops] flops"
}
