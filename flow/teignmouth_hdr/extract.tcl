# The router's own extraction read sign-off's worst 200 setup endpoints
# 69 ps better on average and up to 0.35 ns better (run r29): its vias
# have a tenth of the kit's resistance, and its extractor gives long
# wires about 7% less capacitance than the one sign-off runs. The ECO
# therefore repairs on this extraction, made as sign-off makes it.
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
# One set of parasitics serves both corners, as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out
write_spef $out/slow_1p08V_125C.spef
file copy -force $out/slow_1p08V_125C.spef $out/fast_1p32V_m40C.spef
