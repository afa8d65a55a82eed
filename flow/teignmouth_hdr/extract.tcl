# The router's own extraction read sign-off's worst 200 setup endpoints
# 69 ps better on average and up to 0.35 ns better (run r30): its vias
# had a tenth of the kit's resistance, and its capacitance is nominal at
# both corners. The ECO therefore repairs on this extraction, made as
# sign-off makes it.
set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set build $::env(BUILD_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
set layout [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$build/route.def"}]
set out [expr {[info exists ::env(EXTRACT_OUT)] ? $::env(EXTRACT_OUT) : "$build/route_parasitics"}]
read_def $layout

# VIA RESISTANCE
# The kit's values, per cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One extraction serves both corners. Sign-off takes the slow corner's
# capacitance 12% over the rules and the fast corner's 12% under them,
# by the capacitance unit of each file, and so does the flow.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out
write_spef $out/nominal.spef
set nominal_file [open $out/nominal.spef]
set nominal [read $nominal_file]
close $nominal_file
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set count [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" text]
    if {$count != 1} { error "extract: no capacitance unit in $out/nominal.spef" }
    set corner_file [open $out/$corner.spef w]
    puts -nonewline $corner_file $text
    close $corner_file
}
file delete $out/nominal.spef
