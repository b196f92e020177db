source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 2_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# CORE GRID
# M6 and M8 both run horizontal, so the M7 straps are what carries the feed from M8 down to M6. M8 and M9
# carry supply only and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
straps core M5 $strap_m5
straps core M6 $strap_m6
straps core M7 $strap_m7
straps core M8 $strap_m8
straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array stands 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# SRAM GRID
# M5 straps across each macro pick up its M4 supply pins and reach the core grid's M6. The grid's halo is half
# the rows' halo, so the core straps still cross the first rail beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells $sram_masters -orient $sram_orientations \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
straps sram M5 $strap_sram
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
