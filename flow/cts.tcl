source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
load_checkpoint 4_place
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK TREE
# The builder's own rule is left off, since the trunks get one of double width and spacing below.
clock_tree_synthesis -max_slew $clock_slew -apply_ndr none
estimate_parasitics -placement

# SRAM CLOCKS
proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc is_clock_buffer {inst} {
    regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]
}

# Inputs checked against one clock pin of an SRAM. A two-port macro's read pins start with r and its write pins
# with w, like their clocks.
proc checked_inputs {macro clock_pin} {
    set inputs {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || $name in $::sram_clock_pins} continue
        if {$clock_pin ne "clk" && [string index $name 0] ne [string index $clock_pin 0]} continue
        lappend inputs [sta_pin $iterm]
    }
    return $inputs
}

# Lead of an SRAM clock pin over the mean clock of the registers that drive its inputs.
proc lead {macro clock_pin corner} {
    set sum 0.0
    set count 0
    foreach start [get_fanin -to [checked_inputs $macro $clock_pin] -startpoints_only] {
        if {[get_property $start is_port]} continue
        set time [arrival $start $corner]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count - [arrival [sta_pin [$macro findITerm $clock_pin]] $corner]}
}

# Clock gate in front of an SRAM clock pin, through the buffers that the tree put after it.
proc sram_gate {iterm} {
    set net [$iterm getNet]
    while {[set out [driver $net]] ne ""} {
        set inst [$out getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        if {![is_clock_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    error "no clock gate in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each SRAM gate hangs from a leaf of the tree. Where the SRAM leads its registers by less than the aim, the gate
# moves up one level, unless that overshoots the aim by more than the allowance. The net above stays in the
# gate's own branch, so no enable is bypassed.
set db [ord::get_db]
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach clock_pin $sram_clock_pins {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} { lappend sram_pins [list $inst $clock_pin] }
    }
}
set moved 0
set emptied {}
foreach entry $sram_pins {
    lassign $entry macro clock_pin
    set gate [sram_gate [$macro findITerm $clock_pin]]
    set gate_clock [$gate findITerm CLK]
    set leaf [driver [$gate_clock getNet]]
    if {$leaf eq "" || ![is_clock_buffer [$leaf getInst]]} continue
    set parent [driver [[[$leaf getInst] findITerm A] getNet]]
    if {$parent eq ""} continue
    set lead [lead $macro $clock_pin slow]
    set gain [expr {[arrival [sta_pin $leaf] slow] - [arrival [sta_pin $parent] slow]}]
    if {$lead >= $sram_clock_lead || $lead + $gain > $sram_clock_lead + $sram_lead_allowance} continue
    $gate_clock disconnect
    $gate_clock connect [[[$leaf getInst] findITerm A] getNet]
    lappend emptied [$leaf getInst]
    incr moved
}
# A leaf that drove SRAM gates alone is left without loads.
set removed 0
foreach inst [lsort -unique $emptied] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "cts: $moved SRAM clock gates moved up one level, $removed emptied leaves removed"

# PORT REGISTERS
# The tree leaves the free-running registers about 20 ps ahead of the mean, which the gated half pulls late, and
# the port budgets count from that mean. The sample and output bus registers therefore hang in small groups from
# leaf buffers of their own. Each group's buffer size and the free-running net that feeds it are chosen by the
# arrivals that they give, so that the worst register of the group is nearest the mean at both corners.
proc free_clock_nets {port} {
    set nets {}
    set queue [list [[ord::get_db_block] findNet $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $nets
}

# Registers sorted by y are cut at their widest gap until each group is short and small enough for one buffer.
proc port_groups {registers} {
    set sorted [lsort -integer -index 0 [lmap inst $registers {list [lindex [$inst getLocation] 1] $inst}]]
    set extent [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
    if {[llength $sorted] <= $::port_group_size && $extent <= [ord::microns_to_dbu $::port_group_height]} {
        return [list [lmap entry $sorted {lindex $entry 1}]]
    }
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index 0] - [lindex $sorted $index-1 0]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    concat [port_groups [lmap entry [lrange $sorted 0 $cut-1] {lindex $entry 1}]] \
        [port_groups [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]]
}

# Worst offset from the mean over the registers' clock pins, at both corners.
proc worst_offset {pins} {
    set worst 0.0
    foreach corner {slow fast} {
        foreach pin $pins {
            set offset [expr {[arrival $pin $corner] - [dict get $::means $corner]}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
    }
    return $worst
}

# Worst slew at the registers' clock pins, at either corner.
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# The load pin of a net nearest a point stands for the net's arrival there, since a trunk's far end arrives later
# than its driver.
proc nearest_load {net x y} {
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match port_clock_buffer_* [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }
    if {$nearest eq ""} { return [driver $net] }
    return $nearest
}

# Where the settings bound the port registers' clock slew, a choice within the bound beats any choice outside it,
# since a wide group on a small buffer can pass the tree's slew limit after routing. Where no size keeps a group
# within it on the placement estimates, the largest size is taken. The slew bound never outranks the settings'
# bound on the offset from the mean, which keeps the port rule. Between choices alike in this, the smaller offset
# from the mean wins.
proc better_port_choice {master worst slew choice} {
    if {$choice eq ""} { return 1 }
    lassign $choice chosen_master tap chosen_worst chosen_slew
    if {[info exists ::port_clock_slew]} {
        set near [expr {abs($worst) <= $::port_clock_offset}]
        set chosen_near [expr {abs($chosen_worst) <= $::port_clock_offset}]
        if {$near != $chosen_near} { return $near }
        set within [expr {$slew <= $::port_clock_slew}]
        set chosen_within [expr {$chosen_slew <= $::port_clock_slew}]
        if {$within != $chosen_within} { return $within }
        if {!$within} {
            set size [lsearch $::port_clock_buffers $master]
            set chosen_size [lsearch $::port_clock_buffers $chosen_master]
            if {$size != $chosen_size} { return [expr {$size > $chosen_size}] }
        }
    }
    return [expr {abs($worst) < abs($chosen_worst)}]
}

set free_nets [free_clock_nets clk]
set west {}
set east {}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach name [port_registers {smp_* out_*}] {
    set inst [$block findInst [string map {\\ ""} $name]]
    if {[[$inst findITerm CLK] getNet] ni $free_nets} { error "port register $name is behind a clock gate" }
    if {[lindex [$inst getLocation] 0] < $middle} { lappend west $inst } else { lappend east $inst }
}
set means {}
foreach corner {slow fast} {
    dict set means $corner [mean_arrival clk $corner]
}
set tap_radius [ord::microns_to_dbu $port_tap_radius]
set branch 0
foreach registers [concat [port_groups $west] [port_groups $east]] {
    set x 0
    set y 0
    foreach inst $registers {
        lassign [$inst getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set leaf [[[lindex $registers 0] findITerm CLK] getNet]
    set net [odb::dbNet_create $block port_clock_$branch]
    $net setSigType CLOCK
    set pins {}
    foreach inst $registers {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
        lappend pins [sta_pin $clock]
    }

    # For each size, the buffer's delay is measured on the registers' old leaf. The free nets whose arrival plus
    # that delay come nearest the mean are tried in turn, and the best measured result is kept.
    set choice ""
    foreach master $port_clock_buffers {
        set buffer [odb::dbInst_create $block [$db findMaster $master] port_clock_buffer_$branch]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $leaf
        estimate_parasitics -placement
        set delays {}
        foreach corner {slow fast} {
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [arrival $pin $corner]}]
            }
            dict set delays $corner [expr {$sum / [llength $pins] - [arrival [sta_pin [nearest_load $leaf $x $y]] $corner]}]
        }
        set ranked {}
        foreach candidate $free_nets {
            if {[driver $candidate] eq ""} continue
            set load [nearest_load $candidate $x $y]
            lassign [[$load getInst] getLocation] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $tap_radius} continue
            set error 0.0
            foreach corner {slow fast} {
                set time [expr {[arrival [sta_pin $load] $corner] + [dict get $delays $corner]}]
                set error [expr {max($error, abs($time - [dict get $means $corner]))}]
            }
            lappend ranked [list $error $candidate]
        }
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$port_tap_trials - 1}]] {
            set tap [lindex $entry 1]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap
            estimate_parasitics -placement
            set worst [worst_offset $pins]
            set slew [worst_slew $pins]
            if {[better_port_choice $master $worst $slew $choice]} { set choice [list $master $tap $worst $slew] }
        }
        foreach iterm [$buffer getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $buffer
    }
    lassign $choice master tap worst slew
    set buffer [odb::dbInst_create $block [$db findMaster $master] port_clock_buffer_$branch]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $tap
    puts [format "cts: %d port registers on %s, %s from %s, worst %.1f ps from the mean, slew %.1f ps" \
        [llength $registers] [$net getName] $master [$tap getName] $worst $slew]
    incr branch
}
estimate_parasitics -placement

# TRUNK RULE
# Trunks are the clock nets that reach no register or macro directly.
create_ndr -name clock_trunk -width *$trunk_scale -spacing *$trunk_scale
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver $net] eq ""} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} { set trunk 0; break }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: rule clock_trunk on $trunks nets"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree stands, so the constraints are
# read again on fresh estimates.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# REPAIR
report_hold_endpoints tree
repair_timing -setup -setup_margin $setup_margin
# Hold repair keeps the setup margin too, so its buffers leave the port paths room for routing.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners cts
report_hold_buffers cts
foreach entry $sram_pins {
    lassign $entry macro clock_pin
    puts [format "cts: %s/%s leads by %.0f ps (slow), %.0f ps (fast)" [$macro getName] $clock_pin \
        [lead $macro $clock_pin slow] [lead $macro $clock_pin fast]]
}
report_port_registers cts clk {smp_* out_*}
report_port_registers cts reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/cts_hold.rpt
report_design_area
save_checkpoint 5_cts
