set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_OUT)
