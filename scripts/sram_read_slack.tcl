# Worst setup slack of the SRAM read paths (A_DOUT to the read registers)
# of each tier, on the final layout with sign-off's slow-corner parasitics.
read_db $::env(BUILD_DIR)/final.odb
source flow/teignmouth_hdr/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/hdr_on.sdc
apply_tool_settings
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SRAM_READ_SPEF)

foreach {tier pattern} {line_buffer *u_line_buffer* tensor_store *u_tensor.u_store*} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ A_DOUT*"]
    set pins [lmap pin $pins { expr {[string match $pattern [get_full_name $pin]] ? $pin : [continue]} }]
    set path [find_timing_paths -from $pins -path_delay max -corner slow -group_path_count 1]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "sram read: %-12s %3d pins, worst slack %+.3f ns at %s" $tier [llength $pins] $slack $end]
}
