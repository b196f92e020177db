set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
load_checkpoint 6_global_route global_routing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM PIN COLUMNS
# fakeregfile_128x64 runs its M4 supply stripes to 24 nm from the ends of its signal pins, so a via dropped on a
# pin from M5 breaks spacing to them. An M5 blockage over the pin column of each SRAM makes the router enter the
# pins on M4. The blockages are taken out again once the nets are routed.
set block [ord::get_db_block]
set blockage_layer [[ord::get_db_tech] findLayer M5]
set margin [ord::microns_to_dbu $pin_column_margin]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set column {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {![llength $column]} {
            set column [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            continue
        }
        lassign $column left bottom right top
        set column [list [expr {min($left, [$pin xMin])}] [expr {min($bottom, [$pin yMin])}] \
            [expr {max($right, [$pin xMax])}] [expr {max($top, [$pin yMax])}]]
    }
    lassign $column left bottom right top
    lappend blockages [odb::dbObstruction_create $block $blockage_layer [expr {$left - $margin}] $bottom \
        [expr {$right + $margin}] $top]
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The port delays are read again against the routed clocks. A repair script for the router in use, where the
# make include names one, then reroutes what it changes.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_corners detailed_route
if {[info exists ::env(ROUTE_REPAIR_SCRIPT)]} {
    source $::env(ROUTE_REPAIR_SCRIPT)
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
drt::check_drc -output_file $build/reports/route_check.rpt
set wiring_report $build/reports/route_wiring.rpt
source $::env(WIRING_CHECK_SCRIPT)

save_checkpoint 7_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_corners route
report_port_registers route clk {smp_* out_*}
report_port_registers route reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/route_hold.rpt
