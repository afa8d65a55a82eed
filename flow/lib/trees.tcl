proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Net that drives the most reset pins of one domain's flops; tie cells
# (flops without a reset) are left out.
proc main_reset_net {group_name} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ne $group_name} continue
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        dict incr counts [[$pin getNet] getName]
    }
    set best ""
    set most 0
    dict for {name count} $counts {
        set net [[ord::get_db_block] findNet $name]
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied && $count > $most} {
            set most $count
            set best $net
        }
    }
    if {$best eq ""} { error "trees: no reset net in $group_name" }
    return $best
}

# Buffers that repair put on a net, down to its real loads
proc repeaters_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match u_* [$inst getName]] || ![is_repeater $inst]} continue
        lappend found [$inst getName] {*}[repeaters_below [output_net $inst]]
    }
    return $found
}

# Depth, repeaters, largest fanout and loads of the tree below a net
proc fanout_tree_figures {net} {
    set level [list $net]
    set depths {}
    set depth 0
    set repeaters 0
    set widest 0
    set loads 0
    while {[llength $level]} {
        set next {}
        foreach node $level {
            set fanout 0
            foreach iterm [$node getITerms] {
                if {![$iterm isInputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                if {![string match u_* [$inst getName]] && [is_repeater $inst]} {
                    incr repeaters
                    lappend next [output_net $inst]
                } else {
                    incr loads
                    dict incr depths $depth
                }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set level $next
        incr depth
    }
    set levels [lsort -integer [dict keys $depths]]
    dict create loads $loads repeaters $repeaters widest_fanout $widest \
        shallowest [lindex $levels 0] deepest [lindex $levels end]
}

# The builder marks its nets as clock nets; these carry data.
proc mark_signal_tree {net} {
    $net setSigType SIGNAL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match u_* [$inst getName]] && [is_repeater $inst]} { mark_signal_tree [output_net $inst] }
    }
}

# A balanced tree of at most eight loads a driver on a high-fanout data
# net. The clock tree builder makes it: every load sits at the same depth.
# Buffers that repair left on the net are taken out first. The tree gets
# no non-default rule, since it carries no clock.
# Loads in root_group stay on the root net, off the tree. A tree that
# feeds the switched domain has switched buffers, and an always-on load
# below one of them would take a switched input (an unisolated crossing).
proc build_fanout_tree {net max_slew {root_group ""}} {
    set root [$net getName]
    set old [repeaters_below $net]
    if {[llength $old]} { remove_buffers {*}$old }
    set net [[ord::get_db_block] findNet $root]
    set kept {}
    foreach iterm [$net getITerms] {
        set group [[$iterm getInst] getGroup]
        if {[$iterm isInputSignal] && $group ne "NULL" && [$group getName] eq $root_group} { lappend kept $iterm }
    }
    foreach iterm $kept { $iterm disconnect }
    clock_tree_synthesis -clk_nets $root -sink_clustering_size 8 -max_slew $max_slew -apply_ndr none
    set net [[ord::get_db_block] findNet $root]
    foreach iterm $kept { $iterm connect $net }
    mark_signal_tree $net
    set figures [fanout_tree_figures $net]
    puts "trees: $root, [llength $old] old buffers out, [dict get $figures loads] loads under\
        [dict get $figures repeaters] buffers, depth [dict get $figures shallowest] to [dict get $figures deepest],\
        fanout at most [dict get $figures widest_fanout], [llength $kept] loads kept on the root"
    return $figures
}
