set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
define_modes
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {point} {
    lmap value $point { format %.2f [expr {double($value) / $::dbu}] }
}

proc sta_pin {inst pin} {
    get_pins [string map {\\ \\\\} [$inst getName]]/$pin
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc net_on {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: [$inst getName]/$pin is open" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "metal: [$net getName] has no driver"
}

proc expect_master {inst pattern} {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
        error "metal: [$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

# REGISTERS
# Synthesis names each flop after its register with a suffix for its kind. The flops drive QN.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "metal: no register $name" }
    dict get $::registers $name
}

# A net of the register's buffer tree with the wanted polarity (1 for its value), nearest to a point, or "".
proc register_tap {name polarity point} {
    set start [net_on [register $name] QN]
    set queue [list $start 0]
    set best ""
    set best_distance 0
    while {[llength $queue]} {
        set queue [lassign $queue net net_polarity]
        if {$net_polarity == $polarity} {
            set length [distance [centre [driver $net]] $point]
            if {$best eq "" || $length < $best_distance} {
                set best $net
                set best_distance $length
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [net_on [$iterm getInst] Y] $net_polarity
            } elseif {[regexp {^INV} $master]} {
                lappend queue [net_on [$iterm getInst] Y] [expr {1 - $net_polarity}]
            }
        }
    }
    return $best
}

# SPARES
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict lappend free_spares [[$inst getMaster] getName] $inst }
}
set spare_total [dict map {master insts} $free_spares { llength $insts }]
set used [list]

proc take_spare {master point} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $master] {
        if {[string match SDFH* $master] && ![unused_spare $inst]} continue
        set length [distance [centre $inst] $point]
        if {$best eq "" || $length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq ""} { error "metal: no free $master" }
    dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
    $best setDoNotTouch 0
    lappend ::used $best
    return $best
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A pin leaves its net, a spare's tie among them, for another. Dont-touch marks stay as they were.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set inst_mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set mark [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $mark
    }
    set mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $mark
    $inst setDoNotTouch $inst_mark
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    touch $net
    return $net
}

# SHARED TERMS
# The decode and the state terms are the netlist's own. The next-state gate of select_id holds the high address
# bits at zero, the decode cycle and its inverse.
set regport_point [centre [register u_regport.u_core.select_id]]
set select_id_next [expect_master [driver [net_on [register u_regport.u_core.select_id] D]] {^AO32}]
set shared [dict create \
    address_high_zero [net_on $select_id_next A1] \
    decode [net_on $select_id_next A2] \
    not_decode [net_on $select_id_next B2]]

# A two-input gate of the netlist on exactly these two nets, or "".
proc find_gate {pattern a b} {
    foreach iterm [$a getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} continue
        set inputs [lmap pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { $pin getNet } else continue
        }]
        if {[llength $inputs] == 2 && $b in $inputs} { return [net_on $inst Y] }
    }
    return ""
}

# EXECUTE is state 2: state[0] and state[2] low, state[1] high.
set state_low [find_gate {^AND2} [net_on [register u_regport.u_core.state\[0\]] QN] \
    [net_on [register u_regport.u_core.state\[2\]] QN]]
if {$state_low eq ""} { error "metal: no gate for state\[0\] and state\[2\] low" }
set state_one [register_tap u_regport.u_core.state\[1\] 1 $regport_point]
set execute [find_gate {^AND2} $state_low $state_one]
set access_write [register_tap u_regport.u_core.access_write 1 $regport_point]
if {$execute eq "" || $access_write eq ""} { error "metal: no EXECUTE term" }
set execute_write [find_gate {^AND2} $execute $access_write]
if {$execute_write eq ""} { error "metal: no EXECUTE and write term" }
dict set shared execute $execute
dict set shared execute_write $execute_write
dict for {name net} $shared {
    puts [format "metal: shared %-18s %-12s from %s" $name [$net getName] [[driver $net] getName]]
}

# OUTPUT UNIT TERMS
# Each out_side bit takes its next state from an OAI22 (behind the hold buffers) that pairs the beat 0 select
# with block_error and the beat 1 select with block_level, both selects active low.
proc beat_mux {bit} {
    set net [net_on [register u_output.out_side\[$bit\]] D]
    set inst [driver $net]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set inst [driver [net_on $inst A]]
    }
    return [expect_master $inst {^OAI22}]
}

proc beat_selects {bit} {
    set mux [beat_mux $bit]
    set error_n [net_on [register u_output.block_error\[$bit\]] QN]
    set level_n [net_on [register u_output.block_level\[$bit\]] QN]
    if {[net_on $mux A2] eq $level_n && [net_on $mux B2] eq $error_n} {
        return [list [net_on $mux B1] [net_on $mux A1]]
    }
    if {[net_on $mux A2] eq $error_n && [net_on $mux B2] eq $level_n} {
        return [list [net_on $mux A1] [net_on $mux B1]]
    }
    error "metal: out_side\[$bit\] mux [$mux getName] does not pair block_error and block_level"
}

# The root of a select's buffer tree: the first driver that is not a buffer.
proc select_root {net} {
    set inst [driver $net]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set net [net_on $inst A]
        set inst [driver $net]
    }
    return $net
}

lassign [beat_selects 0] first_select_n second_select_n
set first_root [select_root $first_select_n]
set second_root [select_root $second_select_n]
for {set bit 1} {$bit < 24} {incr bit} {
    lassign [beat_selects $bit] first second
    if {[select_root $first] ne $first_root || [select_root $second] ne $second_root} {
        error "metal: out_side\[$bit\] has selects of its own"
    }
}

# The beat 0 select is an inverter on a term that out_start shares, so the gate goes on the inverter's input.
# The beat 1 select's root drives only the beat multiplexers, so the gate goes between the root and its loads.
set first_inverter [expect_master [driver $first_root] {^INV}]
set first_select [net_on $first_inverter A]
foreach iterm [$second_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|OAI22)} $master]} { error "metal: the beat 1 select also drives $master" }
}
set second_driver [driver $second_root]
puts "metal: beat 0 select [$first_select getName] into [$first_inverter getName],\
    beat 1 select [$second_root getName] from [$second_driver getName]"

# The block's load: block_error takes a new value when the first read of a block is issued. Its next-state gate
# is an OAI21 whose A2 carries the load and whose B input's AO21 carries its inverse on B.
set load_gate [expect_master [driver [net_on [register u_output.block_error\[0\]] D]] {^OAI21}]
set block_load [net_on $load_gate A2]
set hold_gate [expect_master [driver [net_on $load_gate B]] {^AO21}]
set block_load_n [net_on $hold_gate B]
puts "metal: block load [$block_load getName], inverse [$block_load_n getName]"

# SPARE FLOPS
# Each takes the clock leaf of a register of the logic it joins. A leaf that clocks a port register is refused,
# because the port registers hang on leaves balanced to the mean arrival.
proc port_register {inst} {
    foreach pin {D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

proc leaf_sinks {leaf} {
    lmap iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            $iterm getInst
        } else continue
    }
}

set flop_leaf [dict create]
set flop_of [dict create]
foreach {name register_name rtl_name} {
    select u_regport.u_core.select_id u_regport.u_core.select_sideband
    enable u_regport.u_core.select_id u_regport.u_core.sideband_enable
    block u_output.timing_take[0] u_output.block_enable
} {
    set neighbour [register $register_name]
    set leaf [net_on $neighbour CLK]
    foreach sink [leaf_sinks $leaf] {
        if {[port_register $sink]} { error "metal: leaf [$leaf getName] clocks the port register [$sink getName]" }
    }
    set flop [take_spare SDFHx1_ASAP7_75t_L [centre $neighbour]]
    dict set flop_of $name $flop
    dict set flop_leaf $name $leaf
    puts [format "metal: flop %-6s %s at %s on %s" $name [$flop getName] [microns [centre $flop]] [$leaf getName]]
    puts "metal: register $rtl_name is [$flop getName]"
}

# Scan: the flop goes between two flops of its leaf that follow each other directly on a chain, the pair nearest
# to it, and its scan enable joins theirs.
proc insert_in_chain {flop leaf} {
    set best ""
    set best_distance 0
    set sinks [leaf_sinks $leaf]
    foreach after $sinks {
        if {[string match spare_* [$after getName]]} continue
        set net [net_on $after SI]
        if {[catch {driver $net} before] || $before ni $sinks || [string match spare_* [$before getName]]} continue
        set length [expr {[distance [centre $before] [centre $flop]] + [distance [centre $after] [centre $flop]]}]
        if {$best eq "" || $length < $best_distance} {
            set best [list $before $after]
            set best_distance $length
        }
    }
    if {$best eq ""} { error "metal: no chain step within [$leaf getName]" }
    lassign $best before after
    rewire $flop SI [net_on $before QN]
    rewire $after SI [net_on $flop QN]
    rewire $flop SE [net_on $after SE]
    rewire $flop CLK $leaf
    puts "metal: [$flop getName] on the chain between [$before getName] and [$after getName]"
}

proc worst_hold {pins} {
    set worst ""
    foreach pin $pins {
        foreach scene {fast shift_fast} {
            set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Every data and scan pin that the leaves capture, as instance and pin.
proc captured_pins {} {
    set pins {}
    foreach leaf [lsort -unique [dict values $::flop_leaf]] {
        foreach sink [leaf_sinks $leaf] {
            lappend pins [list $sink D] [list $sink SI]
        }
    }
    return $pins
}

proc sta_pins {pins} {
    lmap pin $pins { sta_pin {*}$pin }
}

# The leaves' hold before the change, for the report.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
set leaf_hold_before [worst_hold [sta_pins [captured_pins]]]
puts [format "metal: hold captured on the leaves before the change %.1f ps" $leaf_hold_before]

# THE CHANGE
# Each gate: name, master, and its pins with their sources. A source is a gate or flop of the change, a shared
# term, a register with its polarity (1 for its value), or the old next state of a register. The flops of the
# change are named select (select_sideband), enable (sideband_enable) and block (block_enable); their QN
# carries the inverse.
set regport_gates {
    address_high   NAND2x1_ASAP7_75t_L {A {shared address_high_zero} B {u_regport.u_core.access_addr[2] 1}}
    address_zeros  NOR2x1_ASAP7_75t_L  {A {u_regport.u_core.access_addr[3] 1} B {u_regport.u_core.access_addr[0] 1}}
    address_low    NAND2x1_ASAP7_75t_L {A {u_regport.u_core.access_addr[1] 1} B address_zeros}
    address_n      OR2x2_ASAP7_75t_L   {A address_high B address_low}
    select_next    AOI22x1_ASAP7_75t_L {A1 {shared decode} A2 address_n B1 {shared not_decode} B2 {flop select}}
    select_on      INVx1_ASAP7_75t_L   {A {flop select}}
    write_n        NAND2x1_ASAP7_75t_L {A {shared execute_write} B select_on}
    write          INVx1_ASAP7_75t_L   {A write_n}
    enable_hold_n  AO22x1_ASAP7_75t_L  {A1 write A2 {u_regport.u_core.access_wdata[0] 0} B1 write_n B2 {flop enable}}
    enable_next    NAND2x1_ASAP7_75t_L {A {u_core_reset.reset_out 0} B enable_hold_n}
    read_n         NAND2x1_ASAP7_75t_L {A {shared execute} B {u_regport.u_core.access_write 0}}
    enable_on      INVx1_ASAP7_75t_L   {A {flop enable}}
    sideband_n     NAND2x1_ASAP7_75t_L {A select_on B enable_on}
    read_sideband  NOR2x1_ASAP7_75t_L  {A read_n B sideband_n}
    rdata0_next    OR2x2_ASAP7_75t_L   {A {next u_regport.u_core.core_rdata[0]} B read_sideband}
    read_id        NOR2x1_ASAP7_75t_L  {A read_n B {u_regport.u_core.select_id 0}}
    rdata8_next    OR2x2_ASAP7_75t_L   {A {next u_regport.u_core.core_rdata[8]} B read_id}
}
set output_gates {
    block_next     AOI22x1_ASAP7_75t_L {A1 {net block_load} A2 {crossing enable} B1 {net block_load_n} B2 {flop block}}
    block_on       INVx1_ASAP7_75t_L   {A {flop block}}
    first_side     AND2x2_ASAP7_75t_L  {A {net first_select} B block_on}
    second_side_n  OR2x2_ASAP7_75t_L   {A {root second} B {flop block}}
}
set flop_inputs {select select_next enable enable_next block block_next}
set changed {rdata0_next u_regport.u_core.core_rdata[0] rdata8_next u_regport.u_core.core_rdata[8]}

set net_of [dict create]
set spare_of [dict create]
set point_of [dict create]
foreach {name flop} $flop_of {
    set net [new_net ${name}_n]
    rewire $flop QN $net
    dict set net_of "flop $name" $net
}

# The beat 1 select's root moves to a net of its own, and its gate drives the old net.
set second_raw [new_net second_select_raw]
rewire $second_driver Y $second_raw

# The gates of each unit take the free spares nearest the registers they join, those of the read data nearest
# its register.
set anchors {
    read_sideband u_regport.u_core.core_rdata[0]
    rdata0_next u_regport.u_core.core_rdata[0]
    read_id u_regport.u_core.core_rdata[8]
    rdata8_next u_regport.u_core.core_rdata[8]
}
set output_point [centre $first_inverter]
foreach {gates point} [list $regport_gates $regport_point $output_gates $output_point] {
    foreach {name master pins} $gates {
        set anchor [expr {[dict exists $anchors $name] ? [centre [register [dict get $anchors $name]]] : $point}]
        set inst [take_spare $master $anchor]
        dict set spare_of $name $inst
        set net [expr {$name eq "second_side_n" ? $second_root : [new_net $name]}]
        rewire $inst Y $net
        dict set net_of $name $net
    }
}
rewire $first_inverter A [dict get $net_of first_side]

# THE CROSSING
# The enable's inverse leaves the register port for the output unit on one flop-to-flop path, with a spare
# buffer about every crossing_step micrometres of the way.
set crossing_step 50.0
set from [centre [dict get $flop_of enable]]
set to [centre [dict get $spare_of block_next]]
set stages [expr {int(ceil([distance $from $to] / ($crossing_step * $dbu))) - 1}]
set crossing [net_on [dict get $flop_of enable] QN]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
    set buffer [take_spare BUFx2_ASAP7_75t_L $point]
    rewire $buffer A $crossing
    set crossing [new_net crossing_$stage]
    rewire $buffer Y $crossing
    puts "metal: crossing stage $stage [$buffer getName] at [microns [centre $buffer]]"
}
dict set net_of "crossing enable" $crossing
dict set net_of "net block_load" $block_load
dict set net_of "net block_load_n" $block_load_n
dict set net_of "net first_select" $first_select
dict set net_of "root second" $second_raw

# Inputs. A register's tap of the right polarity nearest the spare feeds each pin, through a spare inverter where
# the register's tree has no such net.
foreach {name master pins} [concat $regport_gates $output_gates] {
    set inst [dict get $spare_of $name]
    foreach {pin source} $pins {
        if {[dict exists $net_of $source]} {
            set net [dict get $net_of $source]
        } elseif {[lindex $source 0] eq "shared"} {
            set net [dict get $shared [lindex $source 1]]
        } elseif {[lindex $source 0] eq "next"} {
            set net [net_on [register [lindex $source 1]] D]
        } else {
            lassign $source register_name polarity
            set net [register_tap $register_name $polarity [centre $inst]]
            if {$net eq ""} {
                set inverter [take_spare INVx1_ASAP7_75t_L [centre $inst]]
                rewire $inverter A [register_tap $register_name [expr {1 - $polarity}] [centre $inverter]]
                set net [new_net ${name}_$pin]
                rewire $inverter Y $net
                puts "metal: [$inverter getName] inverts $register_name for $name"
            }
        }
        rewire $inst $pin $net
    }
    puts [format "metal: %-14s %-22s at %s" $name [$inst getName] [microns [centre $inst]]]
}

# New next states: the spare flops' data pins and the two read data bits, whose old next state feeds the OR.
foreach {name gate} $flop_inputs {
    rewire [dict get $flop_of $name] D [dict get $net_of $gate]
}
foreach {gate register_name} $changed {
    rewire [register $register_name] D [dict get $net_of $gate]
}
foreach {name flop} $flop_of {
    insert_in_chain $flop [dict get $flop_leaf $name]
}

# ROUTE THE TOUCHED NETS
# Only the nets that gained or lost a pin lose their wires, the two clock leaves among them. Every cell stays
# where it is.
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

# HOLD ON THE LEAVES
# A captured pin under the routed hold margin at FF in either mode gets a free spare buffer in front of it, the
# buffer nearest the pin, one round at a time.
for {set round 0} {$round < $metal_hold_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints
    set mended 0
    foreach pin [captured_pins] {
        set slack [worst_hold [sta_pins [list $pin]]]
        if {$slack eq "" || $slack >= $routed_hold_margin} continue
        lassign $pin inst pin_name
        set buffer [take_spare BUFx2_ASAP7_75t_L [centre $inst]]
        rewire $buffer A [net_on $inst $pin_name]
        set delayed [new_net hold_${round}_$mended]
        rewire $buffer Y $delayed
        rewire $inst $pin_name $delayed
        puts [format "metal: round %d %s/%s hold %.1f ps, %s in front" $round [$inst getName] $pin_name $slack \
            [$buffer getName]]
        incr mended
    }
    if {!$mended} break
    route_touched
}

drt::check_drc -output_file $build/reports/metal_check.rpt
set wiring_report $build/reports/metal_wiring.rpt
source $::env(WIRING_CHECK_SCRIPT)

# CHAINS
# Each chain is counted from its scan output back to its scan input, for the scan shift simulation.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set count 0
    while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        set inst [driver $net]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr count
            set net [net_on $inst SI]
        } elseif {[string match DLL* $master]} {
            set net [net_on $inst D]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [net_on $inst A]
        } else {
            error "metal: chain $chain meets $master [$inst getName]"
        }
    }
    lappend lengths $count
}
puts "scan: [tcl::mathop::+ {*}$lengths] flops in $scan_chains chains of [join $lengths { }], with the metal\
    revision's [dict size $flop_of] spare flops"

# FINAL VIEWS
save_checkpoint 8_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_corners metal
puts [format "metal: hold captured on the leaves %.1f ps before, %.1f ps after" $leaf_hold_before \
    [worst_hold [sta_pins [captured_pins]]]]
foreach name [dict keys $spare_of] {
    set pin [sta_pin [dict get $spare_of $name] Y]
    puts [format "metal: net eco_%-14s setup slack %7.1f ps, hold slack %7.1f ps" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach {name flop} $flop_of {
    set pin [sta_pin $flop D]
    puts [format "metal: flop %-6s D setup slack %7.1f ps, hold slack %7.1f ps" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
set counts [dict create]
foreach inst $used {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $spare_total {
    set taken [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    puts [format "metal: spares %-22s used %3d left %4d" $master $taken [expr {$count - $taken}]]
}
report_port_registers metal clk {smp_* out_*}
report_port_registers metal reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/metal_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/metal_hold.rpt
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 5 -digits 1 > $build/reports/metal_changed.rpt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 5 -digits 1 >> $build/reports/metal_changed.rpt
report_design_area
