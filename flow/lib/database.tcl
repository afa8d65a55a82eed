# A database for restarts and a DEF for the open tools and sign-off. From
# the spare stage on, each stage first checks the spares against the
# stage's record of them.
proc save_stage {name} {
    set build $::env(BUILD_DIR)
    if {$name ne "floorplan"} {
        if {![file exists $build/spares.tsv]} { error "spares: no record $build/spares.tsv, which the spare stage writes" }
        check_spares $name $build/spares.tsv
    }
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved: $build/$name.odb and $build/$name.def"
}
