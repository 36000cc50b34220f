# antenna diodes at the partitions' edges
# The partition's abstract carries no antenna areas, so check_antennas can't see a long top wire that
# ends on a gate inside a partition, or one driven from inside that ends on a top gate. A diode goes
# beside each partition input pin and beside each top gate that a partition output drives, and
# legalisation then settles them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $kit_diode]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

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
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal] || [[$load getInst] isBlock] || [[$load getInst] isPad]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna diodes at the partitions' edges: $diodes"

# the capture link's matched cells stay as the clock tree stage left them through the repairs
source $level_dir/query.tcl
hold_link_cells
# The repairs run next, and the antenna repair after them cannot put a diode on a net held as it is
# (ODB-0373), so the nets into the link cells are freed as that repair starts.
if {[info commands link_repair_antennas] eq ""} {
    rename repair_antennas link_repair_antennas
    proc repair_antennas {args} {
        release_link_nets
        link_repair_antennas {*}$args
    }
}

# The receive lanes are matched by placement and judged by the lane spread report, so their nets
# from the pad through the edge trim to the flop stay out of the repairs on the global routes,
# which would add delay cells where the tree stage had met hold.
set lane_nets {}
foreach port {a b c d} {
    foreach lane [concat rx_${port}_frame [lmap i {0 1 2 3 4 5 6 7} {string cat rx_${port}_data\[ $i \]}]] {
        lappend lane_nets [[[$block findInst [pad_of $lane]] findITerm p2c] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^lane_trim_\w_\d+_\d+$} [$inst getName]]} {
        lappend lane_nets [[$inst findITerm Y] getNet]
    }
}
# The lane flops leave their anchors as placed cells, since repair may resize one and a resized
# anchored cell can't take its new origin (ODB-0359).
set lane_flops {}
foreach net $lane_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend lane_flops [$inst getName]
        }
    }
}
puts "lane nets kept as they are: [llength $lane_nets], with [llength $lane_flops] flops placed"
