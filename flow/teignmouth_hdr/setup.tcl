# PLATFORM
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
file mkdir $reports

source flow/lib/domains.tcl
source flow/lib/database.tcl
source flow/lib/reports.tcl
source flow/lib/spares.tcl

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

# CLOCK TREE
# The SRAM clock pins lead the registers by 0.5 to 0.8 ns; registers on
# port paths keep within 2% of the period of the mean arrival.
set sram_clock_lead 0.65
set port_clock_share 0.02

# Hold repair keeps 0.1 ns in hand, which the SRAM inputs need.
set sram_hold_margin 0.1

# LAYERS
# Signals may use Metal1 to Metal5; Metal1 is left to the cells' pins and
# rails, as the platform does.
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# GLOBAL ROUTE
# Capacity cut by layer: Metal2 and Metal3 keep room for pin access and
# for the vias to the layers above.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# SETUP MARGINS
# Sign-off read the routed layout up to 0.35 ns worse than the router's
# estimates and extraction did (run r30), and the ECO's repair on the
# routed layout gains little, so placement and global routing keep more
# in hand than at 150 MHz (0.2 and 0.1 ns).
set place_setup_margin 0.3
set groute_setup_margin 0.2

# ECO
set sram_input_slew 0.45
set sram_routed_slew 0.35
set eco_setup_margin 0.25
# The last round only sizes cells on measured wires, so it keeps just the
# gap between the flow's extraction and sign-off's in hand.
set eco_size_margin 0.1
set eco_hold_options {}
set sram_read_reach 250.0

# DETAILED ROUTE
# Fill cells only: the decap cells break rule M1.b of the kit's deck.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {[[ord::get_db] getChip] ne "NULL"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# RC
# The extraction rules let the estimates foretell the extracted wires.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# The platform gives each via a tenth of the kit's resistance per cut,
# which sign-off and the kit's LEF use; at that value estimates and the
# router's extraction read sign-off's worst endpoints 19 ps better on
# average and up to 0.17 ns (run r30).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# CONSTRAINTS
set main_sdc constraints/flow.sdc

# The place-and-route tool's own settings stand with the tool layer, which
# names them in PNR_SETTINGS; each timed stage reads them after the
# constraints.
proc apply_tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(PNR_SETTINGS)]
    }
}
