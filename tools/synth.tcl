set top $env(DESIGN_TOP)
set platform $env(PLATFORM_DIR)
set macro $env(MACRO_NAME)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Slow corner first, so its units hold; the SRAM's view comes last.
# Scan flops are swapped in after the floorplan, so synthesis may not use
# them; clock gates come only from the RTL's own wrapper.
read_liberty -dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib

# The technology LEF gives real wire loads; without it the Liberty wire
# load model more than doubles the logic.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/${macro}.lef

# DESIGN RULES
# Registers keep their names, polarity and count, so that the sign-off
# check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The two domains and the units below them stay apart, so that every cell
# is named by its unit and each domain's cells are found by their path.
set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP_MODULES)

read_rtl -top $top {*}$env(RTL_FILES)
link_design

# Instantiated clamps, clock gates and reset test muxes stay as written.
set kept_cells [get_cells -hierarchical -filter "ref_name == sg13g2_and2_1 || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1"]
puts "synth: dont_touch on [llength $kept_cells] clamp, clock-gate and reset-mux cells"
set_dont_touch $kept_cells

read_sdc -read_dir /opt/signoff -read_dir [pwd] $env(SDC_FILE)

# Synthesis sees plain flops, and the scan flops that replace them after
# the floorplan cost each stage 0.18 ns. Its estimate also read the
# solver's 20 x 10 products 1.3 ns better than the routed layout did
# (run r29). So synthesis aims at pix_clk with this much more setup
# uncertainty than the constraints give.
set synthesis_margin $env(SYNTH_SETUP_MARGIN)
set_clock_uncertainty -setup [expr {0.2 + $synthesis_margin}] [get_clocks pix_clk]

# BUILD
# The inner stages guide the equivalence check of the layout's netlist.
file delete -force $env(SYNTH_STAGES)
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

set reports $env(REPORTS_DIR)
report_results > $reports/synth_results.rpt
report_estimate -path_count 20 > $reports/synth_estimate.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_netlist -flat -paths $env(NETLIST)
