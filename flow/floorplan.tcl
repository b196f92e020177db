source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/$design\_func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# OUTLINE
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS BY ENGINE AND STAGE
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    if {![regexp $engine_pattern [$inst getName] -> engine]} {
        error "SRAM [$inst getName] belongs to no engine"
    }
    dict lappend engines $engine $inst
}
set engine_count [dict size $engines]
set band_height [expr {$core_height / $engine_count}]
puts "floorplan: $engine_count engines, bands of $band_height um"

proc stage_macros {macros stage} {
    lassign [dict get $::stages $stage] masters include exclude
    set found {}
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ni $masters} continue
        if {![regexp $include $name]} continue
        if {$exclude ne "" && [regexp $exclude $name]} continue
        lappend found [list [expr {-[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}] $name $inst]
    }
    return [lmap entry [lsort -real -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

# Fixed spaces of the band plan, so the filled space follows from the core width.
set macro_width 0.0
set fixed_space $output_strip
set fill_weight 0.0
set first_engine [lindex [dict keys $engines] 0]
set taken {}
foreach slot $band_plan {
    lassign $slot space stage
    set candidates [stage_macros [dict get $engines $first_engine] $stage]
    set index [expr {[dict exists $taken $stage] ? [dict get $taken $stage] : 0}]
    dict set taken $stage [expr {$index + 1}]
    set inst [lindex $candidates $index]
    if {$inst eq ""} { error "band plan: no macro $index of stage $stage" }
    set macro_width [expr {$macro_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    if {[regexp {^fill([0-9.]*)$} $space -> weight]} {
        set fill_weight [expr {$fill_weight + ($weight eq "" ? 1 : $weight)}]
    } else {
        set fixed_space [expr {$fixed_space + $space}]
    }
}
set fill_space [expr {($core_width - $macro_width - $fixed_space) / $fill_weight}]
puts "floorplan: macros [format %.2f $macro_width] um wide per band, [format %.2f $fill_space] um a share of the rest"

foreach {engine macros} [lsort -stride 2 -integer -index 0 $engines] {
    set taken {}
    set placed {}
    set x $core_left
    set band_top [expr {$core_bottom + ($engine + 1) * $band_height}]
    foreach slot $band_plan {
        lassign $slot space stage orientation
        set index [expr {[dict exists $taken $stage] ? [dict get $taken $stage] : 0}]
        dict set taken $stage [expr {$index + 1}]
        set inst [lindex [stage_macros $macros $stage] $index]
        if {$inst eq ""} { error "engine $engine: no macro $index of stage $stage" }
        if {[regexp {^fill([0-9.]*)$} $space -> weight]} {
            set space [expr {($weight eq "" ? 1 : $weight) * $fill_space}]
        }
        # A macro origin after a space sits on the site grid. Abutting macros stay flush, since a gap of a few
        # nanometres between their obstructions breaks the spacing rules.
        set x [expr {$x + $space}]
        if {$space > 0} {
            set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
        }
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        # Macros hang from the top of their band, so each band's channel runs along its south side.
        set y [expr {floor(($band_top - $height) / $row_height) * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set x [expr {$x + $width}]
    }
    foreach inst $macros {
        if {$inst ni $placed} { error "engine $engine: [$inst getName] has no place in the band plan" }
    }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# Soft blockages at both ends of each channel between macros of a band keep the placer from packing the
# entrances, which global routing needs for the macros' pins.
set halo_dbu [ord::microns_to_dbu $macro_halo]
set depth [ord::microns_to_dbu $mouth_depth]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend boxes [$inst getBBox] }
}
set blocked 0.0
foreach box $boxes {
    set right [$box xMax]
    set neighbour ""
    foreach other $boxes {
        if {[$other xMin] <= $right || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        if {$neighbour eq "" || [$other xMin] < [$neighbour xMin]} { set neighbour $other }
    }
    if {$neighbour eq "" || [$neighbour xMin] - $right <= 2 * $halo_dbu} continue
    set left_edge [expr {$right + $halo_dbu}]
    set right_edge [expr {[$neighbour xMin] - $halo_dbu}]
    set low [expr {max([$box yMin], [$neighbour yMin])}]
    set high [expr {min([$box yMax], [$neighbour yMax])}]
    foreach {from to} [list $low [expr {$low + $depth}] [expr {$high - $depth}] $high] {
        set blockage [odb::dbBlockage_create $block $left_edge $from $right_edge $to]
        $blockage setSoft
        set blocked [expr {$blocked + double($right_edge - $left_edge) * ($to - $from)}]
    }
}

# EXPECTED UTILIZATION
set cell_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> cell flavour] &&
        [dict exists $scan_swap $cell]} {
        set twin [$db findMaster [dict get $scan_swap $cell]$flavour]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] - $area}]
    }
}
set row_area [expr {-$blocked}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "floorplan: cells %.0f um2 and %.0f um2 of scan over %.0f um2 of rows, %.1f%% expected" \
    [expr {$cell_area / 1e6}] [expr {$scan_area / 1e6}] [expr {$row_area / 1e6}] \
    [expr {100.0 * ($cell_area + $scan_area) / $row_area}]]

# PINS
proc place_row {names layer edge start step} {
    lassign $::pin_track offset pitch
    set position $start
    foreach name $names {
        set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_right $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set die_right [expr {$core_right + $core_margin}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]

# Lane k of the sample bus enters band k, so each input buffer's write path stays inside its engine. Valid and
# start reach every lane, so they enter at the middle of the edge. With an odd number of bands the middle lane
# is centred there too, so they go in the middle of that lane's group instead of onto its tracks.
set middle_lane [expr {[dict size $engines] % 2 ? [dict size $engines] / 2 : -1}]
foreach engine [lsort -integer [dict keys $engines]] {
    set names [bus smp_data [expr {16 * $engine}] [expr {16 * $engine + 15}]]
    if {$engine == $middle_lane} {
        set names [concat [lrange $names 0 7] smp_valid smp_start [lrange $names 8 end]]
    }
    set centre [expr {$core_bottom + ($engine + 0.5) * $band_height}]
    set start [expr {$centre - ([llength $names] - 1) * $pin_pitch_west / 2}]
    place_row $names $pin_layer_horizontal west $start $pin_pitch_west
}
if {$middle_lane < 0} {
    place_row {smp_valid smp_start} $pin_layer_horizontal west [expr {$middle_y - 0.5 * $pin_pitch_west}] $pin_pitch_west
}

set names [concat [bus out_data 0 39] out_valid out_start [bus out_side 0 23]]
set start [expr {$middle_y - ([llength $names] - 1) * $pin_pitch_east / 2}]
place_row $names $pin_layer_horizontal east $start $pin_pitch_east

set names {rst_n clk reg_clk reg_rst_n}
place_row $names $pin_layer_vertical south [expr {$middle_x - 1.5 * $pin_pitch_south * 2}] [expr {2 * $pin_pitch_south}]

# The register port's chain comes out beside the register port.
set names [concat scan_in\[$scan_port_chain\] scan_out\[$scan_port_chain\] reg_req reg_write [bus reg_addr 0 11] \
    [bus reg_wdata 0 31] reg_ack [bus reg_rdata 0 31]]
set start [expr {$core_right - 2.0 - ([llength $names] - 1) * $pin_pitch_south}]
place_row $names $pin_layer_vertical south $start $pin_pitch_south

set names {scan_en}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_port_chain} { lappend names scan_in\[$chain\] scan_out\[$chain\] }
}
set start [expr {$middle_x - 6.0 - [llength $names] * $pin_pitch_south}]
place_row $names $pin_layer_vertical south $start $pin_pitch_south

save_checkpoint 1_floorplan
