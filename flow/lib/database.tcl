# A database for restarts and a DEF for the open tools and sign-off
proc save_stage {name} {
    set build $::env(BUILD_DIR)
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved: $build/$name.odb and $build/$name.def"
}
