# Clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
    set start [$iterm getNet]
    if {[info exists ::clock_of($start)]} { return $::clock_of($start) }
    set net $start
    while {$net ne "NULL"} {
        if {[info exists ::clock_of($net)]} { return [set ::clock_of($start) $::clock_of($net)] }
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} { return [set ::clock_of($start) [$port getName]] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [set ::clock_of($start) ""]
}

# Source of a data pin, through buffers and inverters: a port name or an instance.
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} { return [list port [$port getName]] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return [list inst $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}
