set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

# LIBRARIES BY CORNER
# The SRAM views are typical only, so both corners read the same ones.
define_corners slow fast
foreach lib $::env(LIBERTY_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBERTY_FAST) {
    read_liberty -corner fast $lib
}

# Each mode is timed at both corners. The corners' own scenes time the functional mode, and shift gets two
# scenes of its own, so that repair sees the hold checks of the scan ports too.
proc define_modes {} {
    set_mode func
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(LIBERTY_SLOW)
    define_scene shift_fast -mode shift -liberty $::env(LIBERTY_FAST)
    set_scene slow
}

proc read_constraints {} {
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$::design\_$mode.sdc
    }
}

# Wires are estimated before the constraints are read, since behind the tree the port delays take their reference
# from the clock arrivals that the wires give. parasitics is placement or global_routing.
proc load_checkpoint {name {parasitics placement}} {
    read_db $::build/$name.odb
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    define_modes
    estimate_parasitics -$parasitics
    read_constraints
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
