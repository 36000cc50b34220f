set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
    -offset [expr {$seal_ring_gap + $bondpad_size}]

# supply pads are taken from the netlist by kind and side, in name order
proc supply_pad {kind side} {
    global supply_masters supply_used
    set master [dict get $supply_masters $kind]
    foreach name [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master && [string match *_${side}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]] {
        if {![info exists supply_used($name)]} {
            set supply_used($name) 1
            return $name
        }
    }
    error "no free $master pad for the $side side"
}

# The kit's IOVdd pad breaks Cnt.b and TV2.b where it abuts a Vdd pad (the pad joint check in
# flow/top/pad_joints.py), and a 1 um filler between clears it, so each IOVdd pad stands 1 um clear
# of the pads on both sides and the ring's fill closes the gaps.
set supply_gap {IOVDD 1.0}

# groups of abutting pads along one side in order, each centred where asked
# unless the group before it pushes it further along
proc place_side {side groups} {
    global io_width supply_masters supply_gap
    set row IO_[string toupper $side]
    set end -1e9
    foreach {center entries} $groups {
        set position [expr {max($center - [llength $entries] * $io_width / 2.0, $end)}]
        foreach entry $entries {
            set gap [expr {[dict exists $supply_gap $entry] ? [dict get $supply_gap $entry] : 0.0}]
            if {[dict exists $supply_masters $entry]} {
                set name [supply_pad $entry $side]
            } else {
                set name [pad_of $entry]
            }
            set position [expr {$position + $gap}]
            place_pad -row $row -location $position $name
            set position [expr {$position + $io_width + $gap}]
        }
        set end $position
    }
}

proc lanes_of {port} {
    set lanes {}
    foreach i {0 1 2 3} {
        lappend lanes rx_${port}_data\[$i\]
    }
    lappend lanes rx_${port}_frame fclk_$port
    foreach i {4 5 6 7} {
        lappend lanes rx_${port}_data\[$i\]
    }
    return $lanes
}

# west and east, as released
# The port pads keep the bond positions of doc/pinout.csv, so the pinout stays that of release 1.1
# while the partitions beside them are shorter. A pad's bond pad is centred on it.
set stream [open $pinout_table]
set released 0
foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string match side,* $line] || $line eq ""} continue
    lassign [split $line ,] side - - - - instance - bond_y
    if {$side ni {west east}} continue
    if {[[ord::get_db_block] findInst $instance] eq "NULL"} {
        fail "no pad $instance of $pinout_table"
    }
    place_pad -row IO_[string toupper $side] -location [expr {$bond_y - $io_width / 2.0}] $instance
    incr released
}
close $stream
if {$released != 56} {
    fail "$pinout_table places $released pads on the west and east sides, not 56"
}

# north, the capture link's 17 outputs on both sides of mclk and cap_clk, the output drivers' supply pairs split between the flanks
set high {}
set low {}
for {set i 15} {$i >= 8} {incr i -1} {
    lappend high cap_data\[$i\]
}
for {set i 7} {$i >= 0} {incr i -1} {
    lappend low cap_data\[$i\]
}
set pairs [llength [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_IOPadIOVdd" && [string match *_north_* [$inst getName]] ? 1 : [continue]}
}]]
set west_flank [lrepeat [expr {($pairs + 1) / 2}] IOVDD IOVSS]
set east_flank [lrepeat [expr {$pairs / 2}] IOVSS IOVDD]
place_side north [list $spine_center [list VDD VSS {*}$west_flank {*}$high mclk cap_clk cap_valid {*}$low {*}$east_flank VSS VDD]]

# south, test pins on both sides of core_clk, clear of the keep-out
set tests [list scan_in\[1\] scan_out\[1\] scan_in\[0\] scan_out\[0\] IOVSS test_mode scan_en core_clk rst_n IOVDD \
    scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]
set reach [expr {[llength $tests] * $io_width / 2.0}]
place_side south [list \
    [expr {$spine_center - $reach - 3.5 * $io_width}] {VSS VDD IOVSS} \
    $spine_center $tests \
    [expr {$spine_center + $reach + 3.5 * $io_width}] {IOVDD VDD VSS}]

# supplies join before abutment, which would otherwise name ring nets of its own
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners $io_corner
foreach side {NORTH SOUTH EAST WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
global_connect
connect_by_abutment
set pads [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
place_bondpad -bond $bondpad -offset [list 5.0 [expr {-$bondpad_size}]] $pads
remove_io_rows
