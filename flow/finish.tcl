set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
load_checkpoint 7_route

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose
drt::check_drc -output_file $build/reports/final_check.rpt

# FINAL VIEWS
# Extraction drops the router's patches, so the database, the DEF and the netlist are written first.
save_checkpoint 8_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_corners final
report_port_registers final clk {smp_* out_*}
report_port_registers final reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/final_hold.rpt
report_design_area
