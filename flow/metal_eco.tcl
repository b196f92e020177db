set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
define_modes
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {inst pin} {
    get_pins [string map {\\ \\\\} [$inst getName]]/$pin
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# REGISTERS
# Synthesis names each flop after its register with a suffix for its kind.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z]+_$} [plain_name $inst] -> name]} { dict set registers $name $inst }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "metal: no register $name" }
    dict get $::registers $name
}

# Every net of a register's buffer tree with its polarity, 1 where it carries the register's value. The flops
# drive QN, so their own output net carries the inverse.
proc register_nets {name} {
    set inst [register $name]
    set start [[$inst findITerm QN] getNet]
    set found [list $start 0]
    set queue [list $start 0]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next $polarity
            } elseif {[regexp {^INV} $master]} {
                set next [expr {1 - $polarity}]
            } else {
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet] $next
                    lappend queue [$output getNet] $next
                }
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "metal: [$net getName] has no driver"
}

# The net of a register with the wanted polarity whose driver is nearest to a point, or "" if none has it.
proc register_tap {name polarity point} {
    set best ""
    set best_distance 0
    foreach {net net_polarity} [register_nets $name] {
        if {$net_polarity != $polarity} continue
        set length [distance [inst_centre [driver_of $net]] $point]
        if {$best eq "" || $length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    return $best
}

# SPARES
# Free spares by master, each with its cluster's tie net.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
}

proc take_spare {master point} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $master] {
        set length [distance [inst_centre $inst] $point]
        if {$best eq "" || $length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq ""} { error "metal: no free $master" }
    dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
    return $best
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# An input pin of a spare leaves its tie net for a new one.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    }
    $iterm connect $net
    touch $net
}

# THE CHANGE
# STATUS bit 1 is set by a waiting block and cleared by a read of STATUS in EXECUTE, and ID[8] reads 1.
# Each gate: name, master, then pin and source. A source is another gate, a register with its polarity
# (1 for the value, 0 for its inverse), or the present next state of a register. The gates read the
# registers' inverses, which every flop drives.
set gates {
    low         AND2x2_ASAP7_75t_L  {A {u_regport.u_core.state[0] 0} B {u_regport.u_core.state[2] 0}}
    read_n      NAND2x1_ASAP7_75t_L {A low B {u_regport.u_core.access_write 0}}
    status_n    OR2x2_ASAP7_75t_L   {A {u_regport.u_core.state[1] 0} B {u_regport.u_core.select_status 0}}
    id_n        OR2x2_ASAP7_75t_L   {A {u_regport.u_core.state[1] 0} B {u_regport.u_core.select_id 0}}
    read_status NOR2x1_ASAP7_75t_L  {A read_n B status_n}
    read_id     NOR2x1_ASAP7_75t_L  {A read_n B id_n}
    keep        NOR2x1_ASAP7_75t_L  {A {u_regport.u_core.status[1] 0} B read_status}
    hold        AND2x2_ASAP7_75t_L  {A {u_core_reset.reset_out 0} B keep}
    status_next OR2x2_ASAP7_75t_L   {A {next u_regport.u_core.status[1]} B hold}
    id_next     OR2x2_ASAP7_75t_L   {A {next u_regport.u_core.core_rdata[8]} B read_id}
}
set changed {status_next u_regport.u_core.status[1] id_next u_regport.u_core.core_rdata[8]}

# The spares nearest the register port's registers that the change reads and writes.
set points {}
foreach {name master pins} $gates {
    foreach {pin source} $pins {
        set register_name [expr {[lindex $source 0] eq "next" ? [lindex $source 1] : [lindex $source 0]}]
        if {[string match u_regport.* $register_name]} { lappend points [inst_centre [register $register_name]] }
    }
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
puts [format "metal: change centred at %.2f %.2f" [expr {double([lindex $centre 0]) / $dbu}] \
    [expr {double([lindex $centre 1]) / $dbu}]]

set spare_of [dict create]
set output_of [dict create]
foreach {name master pins} $gates {
    set inst [take_spare $master $centre]
    $inst setDoNotTouch 0
    dict set spare_of $name $inst
    set net [odb::dbNet_create $block eco_$name]
    [$inst findITerm Y] connect $net
    touch $net
    dict set output_of $name $net
}

# Inputs. The nearest net of the right polarity feeds each pin; a spare inverter makes one where the tree has
# none.
foreach {name master pins} $gates {
    set inst [dict get $spare_of $name]
    foreach {pin source} $pins {
        if {[dict exists $output_of $source]} {
            set net [dict get $output_of $source]
        } elseif {[lindex $source 0] eq "next"} {
            set net [[[register [lindex $source 1]] findITerm D] getNet]
        } else {
            lassign $source register_name polarity
            set net [register_tap $register_name $polarity [inst_centre $inst]]
            if {$net eq ""} {
                set inverter [take_spare INVx1_ASAP7_75t_L [inst_centre $inst]]
                $inverter setDoNotTouch 0
                rewire $inverter A [register_tap $register_name [expr {1 - $polarity}] [inst_centre $inverter]]
                set net [odb::dbNet_create $block eco_${name}_$pin]
                [$inverter findITerm Y] connect $net
                touch $net
                puts "metal: [$inverter getName] inverts $register_name for $name"
            }
        }
        rewire $inst $pin $net
    }
    puts [format "metal: %-12s %s at %s" $name [$inst getName] [lmap value [inst_centre $inst] {
        format %.2f [expr {double($value) / $dbu}]}]]
}

# The new next states.
foreach {name register_name} $changed {
    set iterm [[register $register_name] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $output_of $name]
}

# ROUTE THE TOUCHED NETS
# Only the nets that gained or lost a pin lose their wires. Every cell stays where it is.
proc route_touched {} {
    global_route -start_incremental
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/metal_drc.rpt -verbose 1
    set ::touched [dict create]
}
route_touched

# HOLD ON THE NEW PATHS
# A changed register under the routed hold margin in any mode at FF gets a free spare buffer in front of its
# data pin, one at a time.
proc changed_hold {register_name} {
    set worst ""
    foreach scene {fast shift_fast} {
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [sta_pin [register $register_name] D]] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

for {set round 0} {$round < $metal_hold_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints
    set mended 0
    foreach {name register_name} $changed {
        set slack [changed_hold $register_name]
        puts [format "metal: round %d hold at %s/D %.1f ps" $round $register_name $slack]
        if {$slack >= $routed_hold_margin} continue
        set flop [register $register_name]
        set buffer [take_spare BUFx2_ASAP7_75t_L [inst_centre $flop]]
        $buffer setDoNotTouch 0
        set data [$flop findITerm D]
        set net [$data getNet]
        rewire $buffer A $net
        $data disconnect
        set delayed [odb::dbNet_create $block eco_${name}_hold_$round]
        [$buffer findITerm Y] connect $delayed
        $data connect $delayed
        touch $delayed
        puts "metal: [$buffer getName] delays $register_name/D"
        incr mended
    }
    if {!$mended} break
    route_touched
}

drt::check_drc -output_file $build/reports/metal_check.rpt
set wiring_report $build/reports/metal_wiring.rpt
source $::env(WIRING_CHECK_SCRIPT)

# FINAL VIEWS
save_checkpoint 8_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_corners metal
foreach {name inst} $spare_of {
    set pin [sta_pin $inst Y]
    puts [format "metal: net eco_%-12s setup slack %7.1f ps, hold slack %7.1f ps" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_port_registers metal clk {smp_* out_*}
report_port_registers metal reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/metal_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/metal_hold.rpt
report_checks -path_delay max -through [get_nets eco_*] -digits 1 > $build/reports/metal_changed.rpt
report_design_area
