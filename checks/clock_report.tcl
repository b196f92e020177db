set ::clock_tree_built 1
source flow/corners.tcl
source flow/timing_reports.tcl
read_db $build/8_final.odb
source $platform/setRC.tcl
define_modes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

# INSERTION AND SKEW
# Latency is the mean of the early and late rising arrival at each register's clock pin, macros aside; skew is
# the spread of those latencies. The plan sets no bound on either, since setup and hold carry the skew, so this
# reports them and fails only where a clock has no timed register.
set failures 0
foreach clock {clk reg_clk} {
    foreach corner {slow fast} {
        set times {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set time [arrival $pin $corner $clock]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} {
            puts "FAIL $clock $corner: no register arrival found"
            incr failures
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$high - $low}]
        puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
            $clock $corner [llength $times] $low $high $mean $skew]
    }
}
puts [expr {$failures ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
if {$failures} { exit 1 }
