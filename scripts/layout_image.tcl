set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Supply nets and the layers from Metal5 up would hide the rest: the
# picture shows the SRAM strips, the channels and the wires on Metal2
# to Metal4. It is kept small enough for the README.
set hidden {}
foreach layer {Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$hidden $::env(LAYOUT_IMAGE)
