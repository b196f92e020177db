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

# PORTS WIRED STRAIGHT TO LOGIC
# Setup repair at the tree stage may remove a buffer that placement's repair had put in place of a port's own
# buffer, since it sees only a buffer on a path. The port is then wired straight to the logic behind it. Such a
# port gets its own buffer again here, on the routed database.
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# An input's loads must all be buffers, hold buffers or inverters, and an output's driver one of them. The pins that go
# behind the new buffer are listed with each port.
proc unbuffered_ports {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set moved {}
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {![is_buffer [$iterm getInst]]} { lappend moved $iterm }
            }
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} { set moved [$net getITerms] }
            }
        }
        if {[llength $moved]} { lappend found $bterm $moved }
    }
    return $found
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set placed {}
set touched {}
foreach {bterm moved} [unbuffered_ports] {
    set net [$bterm getNet]
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]]
    set inner [odb::dbNet_create $block [$buffer getName]_net]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $inner
    }
    $buffer setSourceType TIMING

    # Beside the pin, inside the core.
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend placed $buffer
    lappend touched $net $inner
    puts "port eco: $name, [string tolower [$bterm getIoType]], [llength $moved] pins behind [$buffer getName]"
}
puts "port eco: [llength $placed] ports buffered"

# LEGALIZE THE NEW BUFFERS ALONE
# Every other cell is held firm, so that no routed cell moves.
if {[llength $placed]} {
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $placed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach buffer $placed {
        set box [$buffer getBBox]
        puts [format "port eco: %s at %.3f %.3f" [$buffer getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }

    # Only the nets of the buffered ports lose their wires.
    global_route -start_incremental
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/port_eco_drc.rpt -verbose 1
}
if {[llength [unbuffered_ports]]} { error "port eco: ports still wired to logic: [unbuffered_ports]" }
drt::check_drc -output_file $build/reports/port_eco_check.rpt
set wiring_report $build/reports/port_eco_wiring.rpt
source $::env(WIRING_CHECK_SCRIPT)
save_checkpoint 7_1_port_eco

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose
drt::check_drc -output_file $build/reports/final_check.rpt

# FINAL VIEWS
save_checkpoint 8_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
report_corners final
report_port_registers final clk {smp_* out_*}
report_port_registers final reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/final_hold.rpt
report_checks -path_delay max -through [get_nets port_buffer_*] -digits 1 > $build/reports/port_eco_paths.rpt
report_design_area
