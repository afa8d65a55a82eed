# Scan flops by odb edits. The router has no scan commands of its own;
# on this kit the swap must come before the power grid is built.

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
