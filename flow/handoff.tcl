set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $build/handoff
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1

# LIBRARIES OF ONE CORNER
# With both corners loaded, the fast model would take the slow clock-to-output.
foreach lib $::env(LIBERTY_[string toupper $corner]) {
    read_liberty $lib
}

# ROUTED DESIGN
read_db $build/8_final.odb
source $platform/setRC.tcl

# ABSTRACT
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $handoff/$design.lef
}

# PARASITICS
# The functional session of a corner extracts, and the shift session reads what it wrote.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/$design\_$corner.spef
}
read_spef $handoff/$design\_$corner.spef

# TIMING MODEL
# The model would count the driving cell into every arc, so its lines are left out of the functional constraints
# that the model is written from.
if {$mode eq "func"} {
    set model_sdc $handoff/$design\_$corner\_model.sdc
    set file [open constraints/$design\_func.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
    close $file
    set file [open $model_sdc w]
    puts $file [join $lines \n]
    close $file
    read_sdc $model_sdc
    file delete $model_sdc
    write_timing_model -library_name $design\_$corner $handoff/$design\_$corner.lib
}

# REPORTS
read_sdc constraints/$design\_$mode.sdc
report_checks -path_delay max -group_path_count 20 -digits 1 > $handoff/$design\_$mode\_$corner\_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $handoff/$design\_$mode\_$corner\_hold.rpt
