source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/$design\_func.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# BASE FLOORPLAN
# The outline, the cut rows, the tracks, every pin, the macro placement and the channel-mouth blockages are taken
# from the base revision's floorplan, written without its netlist. Tap cells are placed again with the base's
# settings.
read_def -floorplan_initialize $::env(BASE_FLOORPLAN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "macro [$inst getName] has no place in the base floorplan" }
    $inst setPlacementStatus FIRM
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] has no place in the base floorplan" }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 1_floorplan
