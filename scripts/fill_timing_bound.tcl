set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(BOUND_CORNER)
set mode $::env(BOUND_MODE)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

read_db $build/final.odb
set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# The kit's rules and via resistances, at nominal, as sign-off's
# extraction starts from.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef $build/reports/fill_bound_${mode}_$corner.spef

proc worst {label} {
    global mode corner
    puts [format "fill bound %s %s %-8s setup %.4f hold %.4f" $mode $corner $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
worst "no fill"

# FILL AS GROUND
# Grounded fill loads each wire more than floating fill does, so the
# second extraction bounds what the fill costs.
set block [ord::get_db_block]
set ground [odb::dbNet_create $block fill_bound]
$ground setSpecial
$ground setSigType GROUND
set wire [odb::dbSWire_create $ground ROUTED]
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
}
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
worst "fill"
file delete $spef
