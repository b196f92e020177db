set block [ord::get_db_block]

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan: no clock port behind [$inst getName]" }
    set domain($inst) $clock
    lappend flops $inst
}

set first_stages [first_stages $flops]

# CHAINS BY LOCATION
set core_flops {}
set port_flops {}
foreach inst $flops {
    switch $domain($inst) \
        $scan_clock_port { lappend core_flops [list {*}[centre $inst] $inst] } \
        $scan_port_clock { lappend port_flops [list {*}[centre $inst] $inst] } \
        default { error "scan: [$inst getName] is on clock $domain($inst)" }
}
# Core flops are cut into stripes of equal count from south to north, one chain each, so the chains
# are balanced and each engine band holds its own.
set core_chains [expr {$scan_chains - 1}]
set ordered [lsort -integer -index 1 [lsort -integer -index 0 $core_flops]]
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lsort -integer -index 0 [lrange $ordered $first $last]]
}
set chains [linsert $chains $scan_port_chain [lsort -integer -index 0 [lsort -integer -index 1 $port_flops]]]

# STITCHING
set length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lmap entry [lindex $chains $chain] {lindex $entry 2}]
    if {![llength $members]} { error "scan: chain $chain is empty" }
    set members [end_off_first_stage $members $first_stages]

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The scan output was tied low. Its tie buffer goes, and the port takes the chain's last output.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach pin [$old getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net
    lappend length [llength $members]
}

# Tie cells that fed only the removed buffers go too.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "scan: [llength $flops] flops in $scan_chains chains of [join $length { }], [llength $first_stages] first stages"
