# Midway between the early and late rising arrival of a clock at a pin.
proc arrival {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc report_corners {stage} {
    foreach scene {slow fast shift_slow shift_fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
            puts [format "%s: %s %s worst slack %.1f" $stage $scene $side [get_property $path slack]]
        }
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

# Mean clock arrival of the registers of a clock, macros aside.
proc mean_arrival {clock corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [arrival $pin $corner $clock]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count}
}

# Registers that a port's paths start or end at, by full name. The top instance stands for paths from port to
# port.
proc port_registers {ports} {
    set registers {}
    foreach inst [concat [get_fanout -from [get_ports $ports] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]] {
        set name [get_full_name $inst]
        if {$name ne ""} { dict set registers $name 1 }
    }
    dict keys $registers
}

# Registers on port paths against the mean clock arrival of all registers of their clock, at each corner.
proc report_port_registers {stage clock ports} {
    set registers [port_registers $ports]
    foreach corner {slow fast} {
        set mean [mean_arrival $clock $corner]
        set worst 0.0
        set count 0
        foreach name $registers {
            set time [arrival [get_pins $name/CLK] $corner $clock]
            if {$time eq ""} continue
            incr count
            if {abs($time - $mean) > abs($worst)} { set worst [expr {$time - $mean}] }
        }
        puts [format "%s: %s port registers of %s (%d) within %.1f ps of the mean %.1f ps" \
            $stage $corner $clock $count $worst $mean]
    }
}

# Kind of a timing endpoint or load pin: scan data, flop data, SRAM, port or other logic.
proc pin_kind {inst pin} {
    if {[[$inst getMaster] isBlock]} { return sram }
    if {$pin eq "SI"} { return scan }
    if {$pin eq "D" && [string match SDFH* [[$inst getMaster] getName]]} { return data }
    return other
}

# Endpoints under the hold margin in each scene, by pin kind.
proc report_hold_endpoints {stage} {
    set block [ord::get_db_block]
    foreach scene {slow fast shift_slow shift_fast} {
        set counts {scan 0 data 0 sram 0 port 0 other 0}
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                dict incr counts port
                continue
            }
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            dict incr counts [pin_kind $inst [get_property $pin lib_pin_name]]
        }
        puts "$stage: $scene hold endpoints under $::hold_margin ps: $counts"
    }
}

# Repair's hold buffers by the pins that they lead to, through other hold buffers.
proc hold_loads {net} {
    set kinds {}
    if {[llength [$net getBTerms]]} { lappend kinds port }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend kinds {*}[hold_loads [$output getNet]] }
            }
        } else {
            lappend kinds [pin_kind $inst [[$iterm getMTerm] getName]]
        }
    }
    lsort -unique $kinds
}

proc report_hold_buffers {stage} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { dict incr counts [join [hold_loads [$output getNet]] +] }
        }
        incr total
    }
    puts "$stage: $total hold buffers, by the pins they lead to: $counts"
}
