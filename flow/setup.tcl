set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIBERTY_SLOW) {
    read_liberty $lib
}

# LAYOUT VIEWS
proc read_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach master $::sram_masters {
        read_lef $::platform/lef/$master.lef
    }
}

proc load_checkpoint {name} {
    read_db $::build/$name.odb
    read_sdc constraints/$::design\_func.sdc
    source $::platform/setRC.tcl
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
