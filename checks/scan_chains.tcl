set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)
source flow/scan_trace.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# SCAN CHAINS
# Only the register reset's two synchronizer flops, which clear asynchronously, may stay plain.
set plain {}
set clearing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} continue
    if {[string match DFFASRHQN* $master] && [string match u_register_reset* [$inst getName]]} {
        lappend clearing $inst
    } else {
        lappend plain $inst
    }
}
if {[llength $plain]} { fail "[llength $plain] flops have no scan twin" }
if {[llength $clearing] != 2} { fail "[llength $clearing] register reset flops with a clear, not 2" }
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[unused_spare $inst]} {
        incr spares
    } else {
        dict set flops $inst 0
    }
}
# Scan data pins and ports that a net reaches, through the buffers and inverters that repair may add and the
# lockup latches of the tree stage.
proc reached {net} {
    set scan_pins {}
    set ports [lmap port [$net getBTerms] {$port getName}]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[$pin isOutputSignal]} continue
        if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
            lappend scan_pins $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match DLL* $master] && [[$pin getMTerm] getName] eq "D")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [reached [$output getNet]] more_pins more_ports
                    lappend scan_pins {*}$more_pins
                    lappend ports {*}$more_ports
                }
            }
        }
    }
    list $scan_pins $ports
}

# A spare flop that a metal fix put on a chain is counted apart, so the balance rule judges the stitched chains.
set stitched 0
set lengths {}
set taken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set count 0
    set clocks {}
    set last ""
    set ports {}
    set spares_on_chain 0
    set expected [expr {$chain == $scan_port_chain ? $scan_port_clock : $scan_clock_port}]
    while {$net ne "NULL"} {
        lassign [reached $net] next ports
        if {[llength $next] > 1} { fail "chain $chain forks after [$last getName]" }
        set next [lindex $next 0]
        if {$next eq ""} break
        if {[dict get $flops $next]} {
            fail "chain $chain meets [$next getName] twice"
            break
        }
        dict set flops $next 1
        dict set clocks [clock_source [$next findITerm CLK]] 1
        set last $next
        incr count
        if {[string match spare_* [$next getName]]} { incr spares_on_chain }
        set net [[$next findITerm QN] getNet]
    }
    if {$count == 0} {
        fail "chain $chain is not stitched"
        continue
    }
    incr stitched
    lappend lengths $count
    lappend taken $spares_on_chain
    if {"scan_out\[$chain\]" ni $ports} { fail "chain $chain does not end at scan_out\[$chain\]" }
    if {[dict keys $clocks] ne [list $expected]} { fail "chain $chain runs on [dict keys $clocks], not $expected" }
    lassign [data_source [$last findITerm D]] kind source
    if {$kind eq "port" && $source in $async_inputs} {
        fail "chain $chain ends on the first stage [$last getName]"
    } elseif {$kind eq "inst" && [string match SDFH* [[$source getMaster] getName]] &&
              [clock_source [$source findITerm CLK]] ne $expected} {
        fail "chain $chain ends on the first stage [$last getName]"
    }
}
set loose [llength [lmap {inst seen} $flops { if {!$seen} { set inst } else continue }]]
if {$stitched} {
    if {$loose} { fail "$loose scan flops are on no chain" }
    set core_lengths [lmap length [lrange $lengths 0 end-1] on_chain [lrange $taken 0 end-1] {
        expr {$length - $on_chain}
    }]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "core chains are not balanced: $core_lengths without the spare flops on them"
    }
}
puts "scan: [dict size $flops] flops, $stitched chains of [join $lengths { }], $spares spare flops with a tied clock"
puts "scan: spare flops on the chains [join $taken { }]"

if {$failures} {
    puts "SCAN CHAIN CHECK FAIL ($failures)"
    exit 1
}
puts "SCAN CHAIN CHECK PASS"
