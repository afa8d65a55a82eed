set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(MACRO_NAME).lef
read_verilog $::env(CONNECTIONS_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set out [open $::env(CONNECTIONS_OUT) w]
foreach inst [$block getInsts] {
    set cell "[$inst getName]\t[[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        puts $out "$cell\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
}
foreach bterm [$block getBTerms] {
    puts $out "port\t\t[$bterm getName]\t[[$bterm getNet] getName]"
}
close $out
puts "connections: [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"
