set output [lindex $argv 0]
file mkdir $output
foreach source [lrange $argv 1 end] {
    set in [open $source]
    set out [open [file join $output [file tail $source]] w]
    set clock_pin 0
    set pin_depth 0
    set skip_depth 0
    set depth 0
    set removed 0
    while {[gets $in line] >= 0} {
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        if {$skip_depth > 0} {
            incr depth [expr {$opened - $closed}]
            if {$depth < $skip_depth} { set skip_depth 0 }
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*(clk|rclk|wclk)\s*\)} $line]} {
            set clock_pin 1
            set pin_depth [expr {$depth + 1}]
        } elseif {$clock_pin && [regexp {^\s*internal_power\s*\(} $line]} {
            set skip_depth [expr {$depth + 1}]
            incr depth [expr {$opened - $closed}]
            incr removed
            if {$depth < $skip_depth} { set skip_depth 0 }
            continue
        }
        incr depth [expr {$opened - $closed}]
        if {$clock_pin && $depth < $pin_depth} { set clock_pin 0 }
        puts $out $line
    }
    close $in
    close $out
    if {$removed == 0} { error "[file tail $source]: no clock-pin internal power found" }
    puts "[file tail $source]: $removed clock-pin power groups removed"
}
