set block [ord::get_db_block]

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
