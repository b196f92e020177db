set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$master.lef
}
read_def $build/4_place.def

# PICTURE
# Cells and macros only, since the grid's straps would hide the placement.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width 1300 $build/placement_full.png
