# Sourced by flow/route.tcl and flow/metal_eco.tcl after the last detailed route, with the report's path in
# wiring_report. laypnr's check_wiring counts opens, dead ends, rings and joints by metal alone. The count goes
# into the report, which the flow gate reads.
set wiring_faults [check_wiring]
set wiring_file [open $wiring_report w]
puts $wiring_file "wiring: $wiring_faults faults"
close $wiring_file
