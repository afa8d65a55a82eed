read_db $::env(BUILD_DIR)/eco3.odb
source flow/teignmouth_hdr/setup.tcl

# METAL FILL
# Metal1 to Metal5 only: TopMetal1 is dense enough from the grid, and
# TopMetal2 belongs to the chip. Squares of 5 down to 1 um, 0.42 um apart,
# on each layer's filler datatype. Metal2 and Metal3 carry the short
# signal wires between the rows and reach the density floor only with
# fill as close to them as the rules allow. The other layers keep more
# room to drawn metal, which holds down the coupling that the sign-off
# extraction does not see.
set fill_layers {Metal1 8 0.6 Metal2 10 0.42 Metal3 30 0.42 Metal4 50 1.0 Metal5 67 1.0}
set fill_sizes {5.0 3.0 2.0 1.0}
set fill_space 0.42
set rules {}
foreach {layer number fill_space_to_metal} $fill_layers {
    lappend rules "\"$layer\": {\"layer\": $number, \"datatype\": 0, \"name\": \"$layer\", \"space_to_outline\": 0,
        \"non-opc\": {\"datatype\": 22, \"width\": \[[join $fill_sizes ,]\], \"height\": \[[join $fill_sizes ,]\],
        \"space_to_fill\": $fill_space, \"space_to_non_fill\": $fill_space_to_metal}}"
}
set rules_file $build/fill_rules.json
set channel [open $rules_file w]
puts $channel "{\"layers\": {[join $rules ,\n]},\n \"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $channel
density_fill -rules $rules_file
set fill_count [dict create]
foreach fill [[ord::get_db_block] getFills] {
    dict incr fill_count [[$fill getTechLayer] getName]
}
puts "fill: $fill_count"

save_stage final
write_verilog -remove_cells $filler_cells $build/final.v
