set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)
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
proc um {value} { ord::dbu_to_microns $value }
proc overlap {a b} {
    expr {max(0, min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])) *
          max(0, min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]))}
}
proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
set halo [ord::microns_to_dbu $macro_halo]

# MACROS
set macros {}
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lappend macros $inst
    if {[$inst getOrient] ni $sram_orientations} {
        fail "macro [$inst getName] is [$inst getOrient], not one of $sram_orientations"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[regexp $engine_pattern [$inst getName] -> engine]} {
        dict lappend engines $engine $inst
    } else {
        fail "macro [$inst getName] belongs to no engine"
    }
}
set engine_count [dict size $engines]
set band_height [expr {([lindex $core 3] - [lindex $core 1]) / double($engine_count)}]
dict for {engine insts} $engines {
    set low [expr {[lindex $core 1] + $engine * $band_height}]
    set high [expr {$low + $band_height}]
    foreach inst $insts {
        set bounds [box [$inst getBBox]]
        if {[lindex $bounds 1] < $low - 1 || [lindex $bounds 3] > $high + 1} {
            fail "macro [$inst getName] lies outside the band of engine $engine"
        }
    }
}
puts "macros: [llength $macros] in $engine_count bands"

# UTILIZATION
# Standard-cell area over the rows' area less placement blockages. The rows are already cut around the
# macros and their halos. Taps, fill and decap are left out of the cells.
set row_area 0.0
set rows {}
foreach row [$block getRows] {
    set rect [box [$row getBBox]]
    lappend rows $rect
    set row_area [expr {$row_area + double([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]
}
set blocked 0.0
set hard_blockages {}
foreach blockage [$block getBlockages] {
    set rect [box [$blockage getBBox]]
    if {![$blockage isSoft]} { lappend hard_blockages $rect }
    foreach row $rows {
        if {[lindex $row 2] > [lindex $rect 0] && [lindex $row 0] < [lindex $rect 2] &&
            [lindex $row 3] > [lindex $rect 1] && [lindex $row 1] < [lindex $rect 3]} {
            set blocked [expr {$blocked + [overlap $rect $row]}]
        }
    }
}
# Cells that timing repair added are counted apart, since the figure is taken before repair.
set cell_area 0.0
set repair_area 0.0
set all_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    if {[$inst getSourceType] eq "TIMING"} {
        set repair_area [expr {$repair_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set placeable [expr {$row_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $placeable}]
puts [format "utilization: %.1f%% (cells %.0f um2 over %.0f um2 placeable), %.1f%% with %.0f um2 of repair;\
    sign-off utilisation_pct %.1f%%" $utilization [expr {$cell_area / 1e6}] [expr {$placeable / 1e6}] \
    [expr {100.0 * ($cell_area + $repair_area) / $placeable}] [expr {$repair_area / 1e6}] \
    [expr {100.0 * $all_area / $core_area}]]
if {$utilization > $utilization_max} {
    fail [format "utilization %.1f%% is over %.1f%%" $utilization $utilization_max]
}

# THRESHOLD VOLTAGES
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "threshold voltages: %d of %d cells SLVT (%.1f%%)" $slvt [llength $cells] $slvt_share]
if {$slvt_share > $slvt_max} { fail [format "SLVT share %.1f%% is over %.1f%%" $slvt_share $slvt_max] }

# KEEP-OUTS
set keepouts $hard_blockages
foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set rect [$inst getBBox]
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
            if {[incr intruders] <= 5} { fail "cell [$inst getName] lies in a keep-out" }
            break
        }
    }
}
puts "keep-outs: [llength $keepouts], $intruders cells inside"

# PINS
set middle_x [expr {([lindex $core 0] + [lindex $core 2]) / 2.0}]
set middle_y [expr {([lindex $core 1] + [lindex $core 3]) / 2.0}]
set window [ord::microns_to_dbu $clock_pin_window]
set east_low {}
set east_high {}
set tracks {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {[[$shape getTechLayer] getRoutingLevel] > 7} { fail "port $name is on $layer, above M7" }
    lassign [box $shape] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x0 <= [lindex $die 0]} {
        set side west
    } elseif {$x1 >= [lindex $die 2]} {
        set side east
    } elseif {$y0 <= [lindex $die 1]} {
        set side south
    } else {
        set side north
    }
    dict lappend tracks $side [list [expr {$side in {west east} ? $y : $x}] $name]
    switch -regexp -matchvar match $name {
        {^smp_data\[([0-9]+)\]$} {
            set lane [expr {[lindex $match 1] / 16}]
            set low [expr {[lindex $core 1] + $lane * $band_height}]
            if {$side ne "west" || $y < $low || $y > $low + $band_height} {
                fail "port $name is not on the west edge in band $lane"
            }
        }
        {^smp_} {
            if {$side ne "west"} { fail "port $name is on the $side edge, not west" }
        }
        {^out_} {
            if {$side ne "east"} { fail "port $name is on the $side edge, not east" }
            lappend east_low $y
        }
        {^(clk|rst_n|reg_clk|reg_rst_n)$} {
            if {$side ne "south" || abs($x - $middle_x) > $window} {
                fail "port $name is not at the middle of the south edge"
            }
        }
        {^(reg_|scan_)} {
            if {$side ne "south"} { fail "port $name is on the $side edge, not south" }
        }
        default {
            fail "port $name has no side in the plan"
        }
    }
}
# The pin placer moves a pin that lands on a taken track to the next free one, so two pins nearer than the
# smallest planned pitch were put on one track.
set nearest [ord::microns_to_dbu [expr {min($pin_pitch_west, $pin_pitch_east, $pin_pitch_south) - 0.01}]]
dict for {side pins} $tracks {
    set pins [lsort -real -index 0 $pins]
    foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
        if {[lindex $next 0] - [lindex $previous 0] < $nearest} {
            fail [format "ports %s and %s share a track on the %s edge (%.3f um apart)" [lindex $previous 1] \
                [lindex $next 1] $side [um [expr {int([lindex $next 0] - [lindex $previous 0])}]]]
        }
    }
}
if {[llength $east_low]} {
    set centre [expr {([tcl::mathfunc::min {*}$east_low] + [tcl::mathfunc::max {*}$east_low]) / 2}]
    if {abs($centre - $middle_y) > [ord::microns_to_dbu 2.0]} {
        fail [format "output pins are centred at %.1f um, not at %.1f um" [um $centre] [um $middle_y]]
    }
}
puts "pins: [llength [$block getBTerms]] ports"

# ROUTING LAYERS
lassign $signal_layers bottom top
set tech [ord::get_db_tech]
if {[[$tech findLayer $top] getRoutingLevel] > 7 || [[$tech findLayer $bottom] getRoutingLevel] < 1} {
    fail "signal layers $bottom to $top leave M1 to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
puts "routing layers: signals on $bottom to $top"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
