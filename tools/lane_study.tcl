set platform $env(PLATFORM_DIR)
set reports $env(STUDY_REPORTS)
set_thread_count $env(STUDY_THREADS)

# LIBRARIES
# As for the block, with the same cells left out.
read_liberty -dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach setting $env(STUDY_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $env(STUDY_TOP) {*}$parameters {*}$env(STUDY_RTL)
link_design
read_sdc -read_dir [pwd] constraints/lane_stage.sdc

# BUILD
synthesize -effort $env(STUDY_EFFORT) -goal $env(STUDY_GOAL)

# REPORTS
# Product and weight registers of every lane, apart from the divider's
# products.
set product_cells [get_cells -hierarchical -filter "name =~ *product\\\[* || name =~ *u_lane.product\\\[*"]
set weight_cells [get_cells -hierarchical -filter "name =~ weight\\\[* || name =~ *u_lane.weight\\\[*"]
puts "study: [llength $product_cells] product and [llength $weight_cells] weight registers"
report_checks -to $product_cells -path_count 3 > $reports/product_paths.rpt
report_checks -to $weight_cells -path_count 3 > $reports/weight_paths.rpt
report_checks -path_count 60 -format end > $reports/endpoints.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
