source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 1_floorplan

# SCAN FLOPS
# Every plain flop becomes its scan twin in place, with the enable on scan_en. The scan data pins stay open
# until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> cell flavour]} continue
    if {![dict exists $scan_swap $cell]} continue
    set twin [$db findMaster [dict get $scan_swap $cell]$flavour]
    if {$twin eq "NULL"} { error "no scan twin [dict get $scan_swap $cell]$flavour" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# The register reset's two synchronizer flops clear asynchronously, and the kit has no scan flop with a clear,
# so they stay off the chains. Any other flop without a twin is an error.
set left {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} continue
    if {[string match DFFASRHQN* $master] && [string match u_register_reset* [$inst getName]]} {
        lappend kept [$inst getName]
    } else {
        lappend left [$inst getName]
    }
}
if {[llength $left]} { error "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]" }
puts "scan: [llength $kept] flops with an asynchronous clear kept off the chains"

save_checkpoint 2_scan
