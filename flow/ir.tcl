source [file join [file dirname [info script]] setup.tcl]
load_checkpoint $::env(IR_STAGE)

# LAYER RESISTANCE
# The platform's RC settings give M8 and M9 no resistance, so they take the extraction rules' values.
dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# SRAM POWER
# The SRAM views carry no clock-pin power, so each macro gets its modeled share here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}

# FEED POINTS
proc feed_points {net_name volts file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $::feed_pitch]
    set out [open $file w]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set width [ord::dbu_to_microns [expr {[$shape xMax] - [$shape xMin]}]]
            for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
                puts $out "[ord::dbu_to_microns $x], [ord::dbu_to_microns $y], $width, $volts"
            }
        }
    }
    close $out
}

# DROP
feed_points VDD $supply_volts $build/reports/ir_sources_vdd.csv
analyze_power_grid -net VDD -vsrc $build/reports/ir_sources_vdd.csv -voltage_file $build/reports/ir_vdd.csv
feed_points VSS 0 $build/reports/ir_sources_vss.csv
analyze_power_grid -net VSS -vsrc $build/reports/ir_sources_vss.csv -voltage_file $build/reports/ir_vss.csv
report_power
