read_db $::env(BUILD_DIR)/eco.odb
source flow/teignmouth_hdr/setup.tcl
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v
