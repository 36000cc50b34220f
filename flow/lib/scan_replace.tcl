# Each flop becomes its scan twin under the same name, with the same nets on the pins the two
# share. OpenROAD's scan_replace crashes on this kit once the power grid exists, so the swap runs
# ahead of it. Scan data and enable stay open until the chain is stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set replaced 0
if {![info exists scan_excluded]} {
    set scan_excluded {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $scan_excluded} continue
    if {![dict exists $kit_scan_flops $master]} {
        if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
            fail "[$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $kit_scan_flops $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    incr replaced
}
if {$replaced == 0} {
    fail "no flops to replace with scan flops"
}
puts "scan: $replaced flops replaced with scan flops"
