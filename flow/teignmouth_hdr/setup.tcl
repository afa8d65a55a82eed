# PLATFORM
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
file mkdir $reports

source flow/lib/domains.tcl
source flow/lib/database.tcl
source flow/lib/reports.tcl

# LIBRARIES
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$sram_master.lef
}

# CORNERS
# Slow at 1.08 V and 125 C, fast at 1.32 V and -40 C (the SRAM's fast
# view is characterized at -55 C). The 5% on-chip variation comes with
# the mode's constraints, as sign-off reads them.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram_master}_fast_1p32V_m55C.lib

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# Repair keeps data slews well under the library's 2.5 ns limit, so that
# high-fanout nets such as the switched reset get a real buffer tree.
set flow_max_slew 0.6

# LAYERS
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

if {[[ord::get_db] getChip] ne "NULL"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# RC
source $platform/setRC.tcl

# CONSTRAINTS
set main_sdc constraints/hdr_on.sdc
