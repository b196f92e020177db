set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. The SRAM views come last, since the first library sets the units.
foreach lib $::env(LIBERTY_SLOW) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off RTL check
# can pair every register of the netlist with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design {*}$::env(RTL_FILES)
link_design
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
read_sdc -read_dir /opt/signoff constraints/$design\_func.sdc

# SYNTHESIS
synthesize -stages $build/synth_stages
report_results
write_netlist $build/synth.v
report_cell_usage > $build/reports/synth_cells.rpt
report_design_area > $build/reports/synth_area.rpt
report_checks -path_count 20 -digits 1 > $build/reports/synth_timing.rpt
report_wns -digits 1 > $build/reports/synth_wns.rpt
report_tns -digits 1 >> $build/reports/synth_wns.rpt
