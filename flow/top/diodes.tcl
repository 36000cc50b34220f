# antenna diodes at the partitions' edges
# The partition's abstract carries no antenna areas, so check_antennas can't see a long top wire that
# ends on a gate inside a partition, or one driven from inside that ends on a top gate. A diode goes
# beside each partition input pin and beside each top gate that a partition output drives, and
# legalisation then settles them with the SRAMs' diodes (flow/lib/diodes.tcl).
# SRAM diodes on short nets
# A diode beside every SRAM input crowds the channels between the event FIFO SRAMs and the
# partitions, where the receive logic and the partitions' edge diodes lie too, and the router then
# leads nets of the receive ports over the SRAMs on Metal5 and shorts them there. A net whose pins,
# the SRAM's included, span less than sram_diode_span (x plus y) holds under 90 um of wire even
# when routed round three times its span, which is under half of the ratio that the SRAM's own wire
# leaves, and its driver lies within that span. Such a net's diode is taken out again.
set sram_diode_span 30.0
set block [ord::get_db_block]
set short_nets 0
foreach diode [$block getInsts] {
    if {![string match sram_diode_* [$diode getName]]} continue
    set net [[$diode findITerm A] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode_master} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < [ord::microns_to_dbu $sram_diode_span]} {
        odb::dbInst_destroy $diode
        incr short_nets
        incr diode_count -1
    }
}
puts "SRAM diodes taken out again on nets spanning under $sram_diode_span um: $short_nets"

set partition_diodes 0
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne $partition} continue
    set box [$part getBBox]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
        if {[$iterm isInputSignal]} {
            # just outside the edge nearest the pin
            lassign [$iterm getAvgXY] - x y
            set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
            switch $side {
                0 { set x [expr {[$box xMin] - 4000}] }
                1 { set x [expr {[$box xMax] + 2000}] }
                2 { set y [expr {[$box yMin] - 8000}] }
                3 { set y [expr {[$box yMax] + 4000}] }
            }
            place_diode partition $net $x $y
            incr partition_diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal] || [[$load getInst] isBlock] || [[$load getInst] isPad]} continue
                lassign [[$load getInst] getLocation] x y
                place_diode partition $net $x $y
                incr partition_diodes
            }
        }
    }
}
puts "antenna diodes at the partitions' edges: $partition_diodes"
