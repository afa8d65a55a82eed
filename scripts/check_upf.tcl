set platform $::env(PLATFORM_DIR)
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "check_upf: FAIL $text"
}

# NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(MACRO_NAME).lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/$::env(MACRO_NAME)_slow_1p08V_125C.lib
read_verilog $::env(UPF_NETLIST)
link_design -hier $::env(DESIGN_TOP)
set block [ord::get_db_block]

# RECORDED UPF COMMANDS
# The reader stores domains and isolation in the database but keeps no
# supply port or net, and it resolves names only when the floorplan is
# made, so every call is recorded on its way to the reader.
set recorded {create_power_domain create_supply_port create_supply_net connect_supply_net
    set_domain_supply_net create_logic_port add_port_state create_pst set_isolation
    set_isolation_control set_level_shifter}
set calls {}
foreach command $recorded {
    rename $command ::upf_reader_$command
    proc $command {args} [format {
        lappend ::calls [list %1$s $args]
        uplevel 1 [list ::upf_reader_%1$s {*}$args]
    } $command]
}

if {[catch {read_upf -file $::env(UPF_FILE)} message]} {
    fault "the reader stopped: $message"
    exit 1
}

proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} { return {} }
    return [lindex $arguments [expr {$index + 1}]]
}

# Arguments that are not options, such as the name that a command makes
set flags {-include_scope -no_isolation -force_isolation -no_shift -force_shift -update -reuse}
proc positional {arguments} {
    set result {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string index $word 0] ne "-"} {
            lappend result $word
        } elseif {$word ni $::flags} {
            incr index
        }
    }
    return $result
}

# Names the reader takes as design objects: a module instance, a cell,
# a pin or a net.
proc design_object {name} {
    set block [ord::get_db_block]
    if {$name eq "."} { return 1 }
    if {[$block findModInst $name] ne "NULL" || [$block findInst $name] ne "NULL"} { return 1 }
    if {[llength [get_pins -quiet $name]] || [llength [get_nets -quiet $name]] || [llength [get_ports -quiet $name]]} { return 1 }
    return 0
}

# SUPPLY PORTS AND NETS
set supply_ports {}
set supply_nets {}
foreach call $calls {
    lassign $call command arguments
    switch $command {
        create_supply_port { lappend supply_ports [lindex [positional $arguments] 0] }
        create_supply_net { lappend supply_nets [lindex [positional $arguments] 0] }
    }
}

# The supply ports are the abstract's supply pins, all of them.
read_lef $::env(UPF_ABSTRACT)
set abstract [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$abstract eq "NULL"} {
    fault "no cell $::env(DESIGN_TOP) in $::env(UPF_ABSTRACT)"
    exit 1
}
set supply_pins {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supply_pins [$mterm getName] }
}
foreach port $supply_ports {
    if {$port ni $supply_pins} { fault "supply port $port is no supply pin of the abstract" }
}
foreach pin $supply_pins {
    if {$pin ni $supply_ports} { fault "supply pin $pin of the abstract is no supply port" }
}

# NAMES IN EACH COMMAND
set domains {}
set checked 0
foreach call $calls {
    lassign $call command arguments
    switch $command {
        create_power_domain {
            set domain [lindex [positional $arguments] 0]
            lappend domains $domain
            foreach element [concat [option $arguments -elements] [option $arguments -exclude_elements]] {
                incr checked
                if {[$block findModInst $element] eq "NULL" && [$block findInst $element] eq "NULL"} {
                    fault "domain $domain element $element is no module instance or cell"
                }
            }
        }
        connect_supply_net {
            incr checked
            set net [lindex [positional $arguments] 0]
            if {$net ni $supply_nets} { fault "connect_supply_net: no supply net $net" }
            foreach port [option $arguments -ports] {
                incr checked
                if {$port ni $supply_ports} { fault "connect_supply_net: no supply port $port" }
            }
        }
        set_domain_supply_net {
            foreach name {-primary_power_net -primary_ground_net} {
                incr checked
                set net [option $arguments $name]
                if {$net ni $supply_nets} { fault "set_domain_supply_net $name: no supply net $net" }
            }
        }
        add_port_state {
            incr checked
            set port [lindex [positional $arguments] 0]
            if {$port ni $supply_ports} { fault "add_port_state: no supply port $port" }
        }
        create_pst {
            foreach supply [option $arguments -supplies] {
                incr checked
                if {$supply ni [concat $supply_ports $supply_nets]} { fault "create_pst: no supply port or net $supply" }
            }
        }
        create_logic_port {
            incr checked
            set port [lindex [positional $arguments] 0]
            if {![llength [get_ports -quiet $port]]} { fault "logic port $port is no port of the netlist" }
        }
        set_isolation - set_isolation_control - set_level_shifter {
            set name [lindex [positional $arguments] 0]
            foreach signal [option $arguments -isolation_signal] {
                incr checked
                if {![design_object $signal]} { fault "$name: isolation signal $signal is no net, pin or port" }
            }
            foreach element [concat [option $arguments -elements] [option $arguments -exclude_elements]] {
                incr checked
                if {![design_object $element]} { fault "$name: element $element is not in the netlist" }
            }
            foreach option {-isolation_power_net -isolation_ground_net} {
                set net [option $arguments $option]
                if {$net eq ""} continue
                incr checked
                if {$net ni $supply_nets} { fault "$name $option: no supply net $net" }
            }
            set domain [option $arguments -domain]
            if {$domain ne "" && $domain ni $domains} { fault "$name: no power domain $domain" }
        }
    }
}
puts "check_upf: [llength $calls] commands, $checked names, [llength $supply_ports] supply ports, [llength $supply_nets] supply nets"

# EVALUATION
# The reader groups the cells of each domain and joins the supplies when
# the floorplan is made. Here the floorplan is only the abstract's
# outline, and each domain of its own gets the whole core.
set width [ord::dbu_to_microns [$abstract getWidth]]
set height [ord::dbu_to_microns [$abstract getHeight]]
set core [list 10 10 [expr {$width - 10}] [expr {$height - 10}]]
foreach domain [$block getPowerDomains] {
    if {[llength [$domain getElements]] && [$domain getElements] ne "."} {
        set_domain_area [$domain getName] -area $core
    }
}
if {[catch {initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site CoreSite} message]} {
    fault "the reader stopped at the floorplan: $message"
    exit 1
}

# Every domain of its own holds exactly the cells under its elements.
foreach domain [$block getPowerDomains] {
    set group [$domain getGroup]
    if {$group eq "NULL"} continue
    set expected 0
    foreach element [$domain getElements] {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {$name eq $element || [string first "$element/" $name] == 0} { incr expected }
        }
    }
    set grouped [llength [$group getInsts]]
    puts "check_upf: [$domain getName] holds $grouped cells, $expected under [join [$domain getElements] {, }]"
    if {$grouped == 0 || $grouped != $expected} { fault "[$domain getName] holds $grouped cells, not $expected" }
}

# CROSSINGS
# The strategies insert nothing, so each crossing must meet a cell that
# the netlist already has: an output clamp out of the switched domain,
# and an input gate or the domain clock gate, through buffers and
# inverter pairs, into it. A clamp or input gate is known by its
# structure, so that one built later from spare cells counts too: an
# AND cell of the always-on domain with its direction's enable on one
# input and a driven signal on the other.
set switched_group {}
foreach domain [$block getPowerDomains] {
    if {[$domain getGroup] ne "NULL"} { lappend switched_group [[$domain getGroup] getName] }
}
proc switched {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [$group getName] in $::switched_group}
}
proc source_cell {iterm} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
        if {[string match sg13g2_inv* $master]} { incr inversions }
        set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
        set net [$input getNet]
        if {$net eq "NULL"} break
        set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength $drivers] != 1} break
        set iterm [lindex $drivers 0]
    }
    list [[$iterm getInst] getName] [expr {$inversions % 2}]
}
# Source of a net, or the input port that drives it
proc net_source {net} {
    if {$net eq "NULL"} { return {} }
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $drivers] == 1} { return [source_cell [lindex $drivers 0]] }
    set ports [lmap term [$net getBTerms] { expr {[$term getIoType] eq "INPUT" ? $term : [continue]} }]
    if {[llength $drivers] == 0 && [llength $ports] == 1} { return [list "port [[lindex $ports 0] getName]" 0] }
    return {}
}

# Each enable is the source that most of the RTL's gates of one
# direction take on their B pins. A gate on another source fails at its
# crossing, and one whose pins the router swapped still counts.
proc enable_of {pattern kind} {
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_and2_1"} continue
        set source [net_source [[$inst findITerm B] getNet]]
        if {[llength $source]} { dict incr taken $source }
    }
    if {![dict size $taken]} {
        fault "no $kind enable: no gate matches $pattern"
        return {}
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $taken] enable count
    set total [tcl::mathop::+ {*}[dict values $taken]]
    puts "check_upf: $kind enable from [lindex $enable 0][expr {[lindex $enable 1] ? { inverted} : {}}], on $count of $total B pins"
    return $enable
}
set input_enable [enable_of {^u_aon/u_in_gate\.} "input gate"]
set clamp_enable [enable_of {^u_aon/u_out_clamp\.} "output clamp"]
proc isolation_gate {inst enable} {
    if {$enable eq "" || [[$inst getMaster] getName] ne "sg13g2_and2_1" || [switched $inst]} { return 0 }
    set sources {}
    foreach pin {A B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { return 0 }
        lappend sources [net_source [$iterm getNet]]
    }
    set on_enable [lsearch -all -exact $sources $enable]
    if {[llength $on_enable] != 1} { return 0 }
    expr {[llength [lindex $sources [expr {1 - [lindex $on_enable 0]}]]] > 0}
}
set by_structure {}
# A crossing that signoff/pending names by its net under upf_crossings
# is reported, but does not fail.
set pending_text ""
if {[file exists $::env(UPF_PENDING)]} {
    set channel [open $::env(UPF_PENDING)]
    foreach line [split [read $channel] "\n"] {
        if {[lindex [split $line] 0] eq "upf_crossings"} { set pending_text $line }
    }
    close $channel
}
proc crossing_fault {net text} {
    if {[lsearch -exact [split $::pending_text " ,;()"] $net] >= 0} {
        puts "check_upf: pending $text"
    } else {
        fault $text
    }
}
set crossings_in 0
set crossings_out 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach driver $drivers {
        set from_switched [switched [$driver getInst]]
        foreach load $loads {
            if {[switched [$load getInst]] == $from_switched} continue
            if {$from_switched} {
                incr crossings_out
                set name [[$load getInst] getName]
                if {![isolation_gate [$load getInst] $clamp_enable]} {
                    crossing_fault [$net getName] "net [$net getName] leaves the switched domain into $name, no clamp"
                } elseif {![regexp {^u_aon/u_out_clamp\.} $name]} {
                    dict set by_structure $name 1
                }
            } else {
                incr crossings_in
                lassign [source_cell $driver] origin inverted
                set origin_inst [$block findInst $origin]
                if {$inverted || [switched $origin_inst] || !([regexp {^u_aon/u_core_clock_gate\.} $origin]
                        || [isolation_gate $origin_inst $input_enable])} {
                    crossing_fault [$net getName] "net [$net getName] enters the switched domain from $origin, no input gate"
                } elseif {![regexp {^u_aon/(u_in_gate|u_core_clock_gate)\.} $origin]} {
                    dict set by_structure $origin 1
                }
                break
            }
        }
    }
}
puts "check_upf: $crossings_out loads out of the switched domain, $crossings_in nets into it"
foreach name [lsort [dict keys $by_structure]] { puts "check_upf: gate by structure $name" }
if {$crossings_out == 0 || $crossings_in == 0} { fault "no crossing between the domains" }

# ECO GATE TABLE
# An AND cell of a metal-only ECO's gate table on the always-on side,
# whose output the table runs to a switched cell, is the ECO's input
# gate: it must be found above as a gate by structure on a crossing. The
# table applies to a netlist that holds its spare cells, which the small
# bad cases do not.
set gate_table [expr {[info exists ::env(ECO_GATES)] ? $::env(ECO_GATES) : ""}]
proc table_domain {cell} {
    expr {[regexp {^(spare_(strip|bank)_|u_aon\.)} $cell] ? "aon" : "hdr"}
}
proc table_instance {cell} {
    set scope [expr {[table_domain $cell] eq "aon" ? "u_aon" : "u_core"}]
    return $scope/[regsub "^$scope\\." $cell {}]
}
if {$gate_table ne ""} {
    if {[catch {open $gate_table} channel]} {
        fault "gate table $gate_table cannot be read: $channel"
        exit 1
    }
    set rows [lmap line [lrange [split [read $channel] "\n"] 1 end] { expr {[string trim $line] eq "" ? [continue] : [split $line "\t"]} }]
    close $channel
    set table_spares [lmap row $rows { expr {[string match spare_* [lindex $row 0]] ? [lindex $row 0] : [continue]} }]
    set present [lmap cell $table_spares { expr {[$block findInst [table_instance $cell]] eq "NULL" ? [continue] : $cell} }]
    if {![llength $present]} {
        puts "check_upf: gate table not applied, the netlist holds none of its [llength $table_spares] spare cells"
        set rows {}
    } elseif {[llength $present] != [llength $table_spares]} {
        fault "[expr {[llength $table_spares] - [llength $present]}] spare cells of $gate_table are not in the netlist"
    }
}
if {$gate_table ne "" && [llength $rows]} {
    set switched_nets {}
    foreach row $rows {
        lassign $row cell master function pins
        if {[table_domain $cell] ne "hdr"} continue
        foreach pair $pins { lappend switched_nets [lindex [split $pair =] 1] }
    }
    set gates 0
    foreach row $rows {
        lassign $row cell master function pins
        if {$master ne "sg13g2_and2_1" || [table_domain $cell] ne "aon"} continue
        set output ""
        foreach pair $pins {
            lassign [split $pair =] pin net
            if {$pin eq "X"} { set output $net }
        }
        if {$output eq "" || $output ni $switched_nets} continue
        incr gates
        set name [table_instance $cell]
        if {[$block findInst $name] eq "NULL"} {
            fault "ECO input gate $name of $gate_table is not in the netlist"
        } elseif {![dict exists $by_structure $name]} {
            fault "ECO input gate $name ($output) is no input gate on a crossing into the switched domain"
        } else {
            puts "check_upf: ECO crossing $output through input gate $name"
        }
    }
    puts "check_upf: gate table [llength $rows] cells, $gates ECO input gates"
}

# The reader must count every crossing as isolated or let pass.
set bare [report_domain_crossings -bare -quiet]
puts "check_upf: $bare crossings that the reader reports bare"
if {$bare != 0} { fault "the reader reports $bare crossings without isolation" }

if {[llength $faults]} {
    puts "check_upf: FAIL [llength $faults] faults in $::env(UPF_FILE)"
    exit 1
}
puts "check_upf: PASS $::env(UPF_FILE) with $::env(UPF_NETLIST)"
