set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
load_checkpoint 5_cts
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route
report_hold_endpoints global_route

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold repair keeps the setup margin too, so its buffers leave the port paths room for routing.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# REPORTS
# The constraints are read again, so that the port delays refer to the clocks as repair left them.
estimate_parasitics -global_routing
read_constraints
report_corners repaired
report_hold_buffers repaired
report_port_registers repaired clk {smp_* out_*}
report_port_registers repaired reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/global_route_hold.rpt
report_design_area
save_checkpoint 6_global_route
