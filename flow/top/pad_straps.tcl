# Straps from the core ring into the VDD and VSS pads that pdngen leaves out. The
# kit's supply pads have no pin on their core-side edge, only rails across the
# pad, and pdngen's connection over the pads gives up where a TopMetal2 pin lies
# over the rail, so those straps are drawn here. The VDD ring is
# the outer one. West and east straps run on TopMetal2 over the TopMetal1 ring
# sides, north and south VDD straps on TopMetal2 into the ring's own layer, and
# north and south VSS straps on TopMetal1 under the outer VDD ring.

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [ord::microns_to_dbu 1.96]
set via_margin [ord::microns_to_dbu 0.95]
# gap kept between a new cut's metal and a via already on the net: with the cuts' 0.5 um
# enclosure this keeps their cuts 1.2 um apart, above TopVia2's spacing rule
set via_clearance [ord::microns_to_dbu 0.2]
set strap_clearance [ord::microns_to_dbu 3.0]
set pad_margin [ord::microns_to_dbu 8.0]
# strap pieces under the 30 um that the kit lets metal run without a slit, apart by the wide
# metal spacing of TopMetal2
set strap_piece [ord::microns_to_dbu 20.0]
set strap_gap [ord::microns_to_dbu 5.0]

# rail positions in the pad's own frame, measured from its bond side
set rail_depth {VDD {142.0 156.0} VSS {160.0 178.0}}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# a field of TopVia2 cuts over a rectangle, leaving out each cut that would meet one of the
# net's vias already there
# Where a core grid stripe on TopMetal1 ends on the TopMetal2 ring, pdngen has its own via array,
# and cuts of a strap's field laid over it overlapped that array's cuts (TV2.a at 60 places and
# TV2.b at 89 on the first closing round's layout, all at the north VSS pads).
proc via_field {swire rect vias} {
    global top_via via_pitch via_margin via_clearance
    lassign $rect x0 y0 x1 y1
    set half [expr {$via_pitch / 2}]
    for {set x [expr {$x0 + $via_margin}]} {$x <= $x1 - $via_margin} {incr x $via_pitch} {
        for {set y [expr {$y0 + $via_margin}]} {$y <= $y1 - $via_margin} {incr y $via_pitch} {
            set clear 1
            foreach via $vias {
                lassign $via vx0 vy0 vx1 vy1
                if {$x + $half + $via_clearance > $vx0 && $x - $half - $via_clearance < $vx1 &&
                    $y + $half + $via_clearance > $vy0 && $y - $half - $via_clearance < $vy1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                odb::dbSBox_create $swire $top_via $x $y STRIPE
            }
        }
    }
}

# the widest stretch along the pad that no wire of another net crosses on the strap's layer
proc free_span {layer across span horizontal others} {
    global strap_clearance
    lassign $span low high
    set cuts {}
    foreach box $others {
        if {[[$box getTechLayer] getName] ne $layer} continue
        lassign [box_of $box] x0 y0 x1 y1
        if {$horizontal} {
            if {$x1 <= [lindex $across 0] || $x0 >= [lindex $across 1]} continue
            lappend cuts [list [expr {$y0 - $strap_clearance}] [expr {$y1 + $strap_clearance}]]
        } else {
            if {$y1 <= [lindex $across 0] || $y0 >= [lindex $across 1]} continue
            lappend cuts [list [expr {$x0 - $strap_clearance}] [expr {$x1 + $strap_clearance}]]
        }
    }
    set best {}
    set start $low
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_high <= $low || $cut_low >= $high} continue
        if {$cut_low > $start && ($best eq "" || $cut_low - $start > [lindex $best 1] - [lindex $best 0])} {
            set best [list $start [expr {min($cut_low, $high)}]]
        }
        set start [expr {max($start, $cut_high)}]
    }
    if {$high > $start && ($best eq "" || $high - $start > [lindex $best 1] - [lindex $best 0])} {
        set best [list $start $high]
    }
    return $best
}

# the strap's span narrowed where a stripe of its own net runs beside it on the same layer, parallel
# and closer than the clearance without overlapping it, since the gap between the two would be a
# space under the layer's rule (TM2.b, TM1.b); a stripe that overlaps the span merges with the strap
proc clear_own_stripes {layer across span horizontal stripes} {
    global strap_clearance
    lassign $span low high
    foreach box $stripes {
        if {[[$box getTechLayer] getName] ne $layer} continue
        lassign [box_of $box] x0 y0 x1 y1
        if {$horizontal} {
            if {$x1 <= [lindex $across 0] || $x0 >= [lindex $across 1]} continue
            set near $y0
            set far $y1
        } else {
            if {$y1 <= [lindex $across 0] || $y0 >= [lindex $across 1]} continue
            set near $x0
            set far $x1
        }
        if {$far <= $low && $low - $far < $strap_clearance} {
            set low [expr {$far + $strap_clearance}]
        } elseif {$near >= $high && $near - $high < $strap_clearance} {
            set high [expr {$near - $strap_clearance}]
        }
    }
    if {$high <= $low} {
        return {}
    }
    return [list $low $high]
}

set core [$block getCoreArea]
foreach {net master other} {VDD sg13g2_IOPadVdd VSS VSS sg13g2_IOPadVss VDD} {
    set supply [$block findNet $net]
    set others [concat {*}[lmap swire [[$block findNet $other] getSWires] {$swire getWires}]]
    set others [lmap box $others {expr {[$box isVia] ? [continue] : $box}}]
    set rings [lmap box [concat {*}[lmap swire [$supply getSWires] {$swire getWires}]] {
        expr {![$box isVia] && [$box getWireShapeType] eq "RING" ? $box : [continue]}
    }]
    set wires [lmap box [concat {*}[lmap swire [$supply getSWires] {$swire getWires}]] {expr {[$box isVia] ? [continue] : [box_of $box]}}]
    set own_stripes [lmap box [concat {*}[lmap swire [$supply getSWires] {$swire getWires}]] {
        expr {![$box isVia] && [$box getWireShapeType] ne "RING" ? $box : [continue]}
    }]
    set vias [lmap box [concat {*}[lmap swire [$supply getSWires] {$swire getWires}]] {expr {[$box isVia] ? [box_of $box] : [continue]}}]
    set swire [odb::dbSWire_create $supply ROUTED]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pad [box_of [$inst getBBox]]
        lassign $pad px0 py0 px1 py1

        # pdngen reaches some pads through their rails already
        if {[llength [lmap wire $wires {expr {[overlap $wire $pad] eq "" ? [continue] : 1}}]]} continue
        lassign [dict get $rail_depth $net] rail_low rail_high
        set rail_low [ord::microns_to_dbu $rail_low]
        set rail_high [ord::microns_to_dbu $rail_high]

        # the pad's side, its rail in die coordinates, and the ring side it faces
        if {$px1 <= [$core xMin]} {
            set horizontal 1
            set rail [list [expr {$px0 + $rail_low}] $py0 [expr {$px0 + $rail_high}] $py1]
        } elseif {$px0 >= [$core xMax]} {
            set horizontal 1
            set rail [list [expr {$px1 - $rail_high}] $py0 [expr {$px1 - $rail_low}] $py1]
        } elseif {$py0 >= [$core yMax]} {
            set horizontal 0
            set rail [list $px0 [expr {$py1 - $rail_high}] $px1 [expr {$py1 - $rail_low}]]
        } else {
            set horizontal 0
            set rail [list $px0 [expr {$py0 + $rail_low}] $px1 [expr {$py0 + $rail_high}]]
        }
        set layer [expr {$net eq "VSS" && !$horizontal ? "TopMetal1" : "TopMetal2"}]
        set ring {}
        foreach box $rings {
            set candidate [box_of $box]
            lassign $candidate rx0 ry0 rx1 ry1
            if {$horizontal && $ry0 <= $py0 && $ry1 >= $py1 || !$horizontal && $rx0 <= $px0 && $rx1 >= $px1} {
                if {$ring eq "" || abs(($rx0 + $rx1) - ($px0 + $px1)) + abs(($ry0 + $ry1) - ($py0 + $py1)) < [lindex $ring 4]} {
                    set ring [list {*}$candidate [expr {abs(($rx0 + $rx1) - ($px0 + $px1)) + abs(($ry0 + $ry1) - ($py0 + $py1))}] $box]
                }
            }
        }
        if {$ring eq ""} {
            fail "no $net ring side faces [$inst getName]"
        }
        lassign $ring rx0 ry0 rx1 ry1 - ring_box

        # strap from the rail to the far edge of its ring, as wide as the other net's wires allow
        if {$horizontal} {
            set across [list [expr {min([lindex $rail 0], $rx0)}] [expr {max([lindex $rail 2], $rx1)}]]
            set span [free_span $layer $across [list [expr {$py0 + $pad_margin}] [expr {$py1 - $pad_margin}]] 1 $others]
            set strap [list [lindex $across 0] [lindex $span 0] [lindex $across 1] [lindex $span 1]]
        } else {
            set across [list [expr {min([lindex $rail 1], $ry0)}] [expr {max([lindex $rail 3], $ry1)}]]
            set span [free_span $layer $across [list [expr {$px0 + $pad_margin}] [expr {$px1 - $pad_margin}]] 0 $others]
            set strap [list [lindex $span 0] [lindex $across 0] [lindex $span 1] [lindex $across 1]]
        }
        if {$span ne ""} {
            set span [clear_own_stripes $layer $across $span $horizontal $own_stripes]
        }
        if {$span eq "" || [lindex $span 1] - [lindex $span 0] < [ord::microns_to_dbu 10.0]} {
            fail "no room for a $net strap into [$inst getName]"
        }

        # The strap goes in as parallel pieces no wider than the kit's slit rule allows unslit (Slt.c).
        set pieces_width [expr {[lindex $span 1] - [lindex $span 0]}]
        set piece_count [expr {int(ceil(double($pieces_width + $strap_gap) / ($strap_piece + $strap_gap)))}]
        set piece_size [expr {($pieces_width - ($piece_count - 1) * $strap_gap) / $piece_count / 10 * 10}]
        for {set piece_index 0} {$piece_index < $piece_count} {incr piece_index} {
            set piece_low [expr {[lindex $span 0] + $piece_index * ($piece_size + $strap_gap)}]
            if {$horizontal} {
                set piece_box [list [lindex $strap 0] $piece_low [lindex $strap 2] [expr {$piece_low + $piece_size}]]
            } else {
                set piece_box [list $piece_low [lindex $strap 1] [expr {$piece_low + $piece_size}] [lindex $strap 3]]
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$piece_box STRIPE

            # cuts to the ring where it lies on the other layer, and to the pad's TopMetal1 rail under a TopMetal2 strap
            if {[[$ring_box getTechLayer] getName] ne $layer} {
                via_field $swire [overlap $piece_box [box_of $ring_box]] $vias
            }
            if {$net eq "VSS" && $layer eq "TopMetal2"} {
                via_field $swire [overlap $piece_box $rail] $vias
            }
        }
    }
}
