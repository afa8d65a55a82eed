set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set output $::env(VIEW_OUT)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_db $build/final.odb

# ABSTRACT
# The LEF blocks every layer that the layout uses over the whole block,
# leaving the pins and the twelve supply taps on TopMetal1. The netlist
# with supplies is the one that layout-versus-schematic at the chip reads.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $output.lef
    write_verilog -include_pwr_gnd -remove_cells $filler_cells $output.pg.v
    exit
}

# LIBRARIES
# Only the view's own corner is loaded. With both corners in one session
# the fast view would take the slow corner's clock-to-output, which hides
# hold misses at the chip.
set corner $::env(VIEW_CORNER)
set libraries [dict create \
    slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
    fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them, after the clock tree.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
if {$view eq "liberty"} {
    set timing_view 1
}
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
if {$view eq "liberty"} {
    # The model holds no derate. The chip applies its own on-chip
    # variation to the block's arcs, as to any cell's, and the writer
    # would otherwise derate the input checks but not the output arcs.
    unset_timing_derate
    write_timing_model -library_name ${::env(DESIGN_TOP)}_${mode}_$corner -cell_name $::env(DESIGN_TOP) $output

    # Flat timing at the ports, for the views check: the arrivals at the
    # outputs, then each input's setup and hold against its clock, from a
    # delay of zero at the pin and no uncertainty.
    set flat [open [file rootname $output].flat.tsv w]
    foreach port [all_outputs] {
        foreach kind {max min} {
            foreach path [find_timing_paths -to $port -path_delay $kind -group_path_count 1] {
                set clock [get_name [get_property $path startpoint_clock]]
                puts $flat "[get_full_name $port]\t$clock\t$kind\t[get_property $path arrival]"
            }
        }
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }
    foreach port [all_inputs -no_clocks] {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
            set clock [get_property $path startpoint_clock]
            if {$clock ne "" && [get_property $path endpoint_clock] eq $clock} {
                set_input_delay 0 -clock $clock $port
            }
        }
    }
    foreach port [all_inputs -no_clocks] {
        foreach {kind check} {max setup min hold} {
            foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count 1] {
                set clock [get_property $path startpoint_clock]
                if {$clock eq "" || [get_property $path endpoint_clock] ne $clock} {
                    continue
                }
                set slack [get_property $path slack]
                set value [expr {$check eq "setup" ? [get_property $clock period] - $slack : -$slack}]
                puts $flat "[get_full_name $port]\t[get_name $clock]\t$check\t$value"
            }
        }
    }
    close $flat
} else {
    write_sdc -digits 4 $output
}
