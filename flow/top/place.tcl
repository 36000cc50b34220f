source $level_dir/query.tcl

# fixed at the legal site nearest a point, in the row piece that holds it
proc anchor {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set step [$row getSpacing]
        set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set left [expr {[$box xMin] + ($left - [$box xMin]) / $step * $step}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "no row under [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc pad_center {pad} {
    set box [[[ord::get_db_block] findInst $pad] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set row_height 3.78
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# cells on one pad pin line up from the core edge inwards
proc anchor_row {cells x y inward} {
    foreach cell $cells {
        anchor $cell $x $y
        set x [expr {$x + $inward * [ord::dbu_to_microns [[$cell getMaster] getWidth]]}]
    }
}

# lane flops and each forwarded clock's mux in front of their own pads, so the nine lanes of a port see equal routes
foreach port {a b c d} {
    set lanes [list fclk_$port rx_${port}_frame]
    for {set i 0} {$i < 8} {incr i} {
        lappend lanes rx_${port}_data\[$i\]
    }
    foreach lane $lanes {
        set pad [pad_of $lane]
        lassign [pad_center $pad] - y
        lappend lane_heights($port) [ord::microns_to_dbu $y]
        if {$port in {a b}} {
            anchor_row [pad_neighbours $pad p2c] [expr {$core_x0 + 3.0}] $y 1
        } else {
            anchor_row [pad_neighbours $pad p2c] [expr {$core_x1 - 3.0}] $y -1
        }
    }
}

# capture link launch flops, the cap_clk cell and the mclk mux in the top row, each under its pad
set lanes {cap_clk cap_valid}
for {set i 0} {$i < 16} {incr i} {
    lappend lanes cap_data\[$i\]
}
foreach lane [list mclk {*}$lanes] {
    set pad [pad_of $lane]
    lassign [pad_center $pad] x -
    set pin [expr {$lane eq "mclk" ? "p2c" : "c2p"}]
    anchor_row [pad_neighbours $pad $pin] $x [expr {$core_y1 - $row_height / 2.0}] 1
}

# strip and partition edge regions
# Each group of cells is held in a region during global placement. The regions are fences, since
# the global placer keeps a group inside its region and the legaliser keeps every other cell out
# of it, whatever the region's type.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [ord::microns_to_dbu $macro_halo]
foreach port {a b c d} {
    set partition_inst($port) [macro_of $partition *part_$port]
}

# A strip runs from the core edge to its partition's outer edge. Along the edge it covers its
# partition and the rows of its lane flops, and two strips of one column meet midway between the
# lane flops of the two ports.
foreach port {a b c d} {
    set box [$partition_inst($port) getBBox]
    set lanes [lsort -integer $lane_heights($port)]
    set y0 [expr {min([$box yMin], [lindex $lanes 0] - [ord::microns_to_dbu $row_height])}]
    set y1 [expr {max([$box yMax], [lindex $lanes end] + [ord::microns_to_dbu $row_height])}]
    foreach other {a b c d} {
        set them [$partition_inst($other) getBBox]
        if {$other eq $port || [$them xMin] >= [$box xMax] || [$them xMax] <= [$box xMin]} continue
        set theirs [lsort -integer $lane_heights($other)]
        if {[$them yMax] < [$box yMin]} {
            set y0 [expr {([lindex $lanes 0] + [lindex $theirs end]) / 2}]
        } else {
            set y1 [expr {([lindex $lanes end] + [lindex $theirs 0]) / 2}]
        }
    }
    set west($port) [expr {[$box xMax] < $core_middle}]
    set region_box(strip_$port) [expr {$west($port) ? [list [$core xMin] $y0 [$box xMin] $y1]
        : [list [$box xMax] $y0 [$core xMax] $y1]}]
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set member [dict create]

proc join_group {inst group} {
    global member
    if {![dict exists $member [$inst getName]]} {
        dict set member [$inst getName] $group
    }
}

proc endpoint {inst} {
    global registers
    return [expr {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isPad]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}

# the port's own modules, and every sink of its clock below the clock mux, through buffers and gates
foreach {mux clock} $clock_muxes {
    if {![regexp {^fclk_(\w)$} $clock -> port]} continue
    foreach inst [$block getInsts] {
        foreach module [dict get $strip_modules $port] {
            if {[string match $module.* [$inst getName]]} {
                join_group $inst strip_$port
            }
        }
    }
    set nets [list [[[$block findInst $mux] findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            join_group $inst strip_$port
            if {[endpoint $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# the spine registers that serve one partition alone
foreach {port prefixes} $edge_registers {
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                join_group $inst edge_$port
            }
        }
    }
}

# Logic joins a group when every register, pad, port and block pin that its outputs reach belongs
# to that group, a partition's pin by the strip that it faces. A clock gate whose registers all lie
# in one group joins it this way too.
proc load_group {iterm} {
    global member region_box halo
    set inst [$iterm getInst]
    if {[dict exists $member [$inst getName]]} {
        return [dict get $member [$inst getName]]
    }
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] - x y
        foreach port {a b c d} {
            lassign $region_box(strip_$port) x0 y0 x1 y1
            if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 && $y <= $y1} {
                return strip_$port
            }
        }
    }
    return none
}
set reached [dict create]
proc reached_groups {inst} {
    global reached
    set name [$inst getName]
    if {[dict exists $reached $name]} {
        return [dict get $reached $name]
    }
    set groups {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            lappend groups none
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[endpoint $load]} {
                lappend groups [load_group $iterm]
            } else {
                lappend groups {*}[reached_groups $load]
            }
        }
    }
    set groups [lsort -unique $groups]
    dict set reached $name $groups
    return $groups
}
foreach inst [$block getInsts] {
    if {[dict exists $member [$inst getName]] || [endpoint $inst]} continue
    set groups [reached_groups $inst]
    if {[llength $groups] == 1 && $groups ne "none"} {
        dict set member [$inst getName] $groups
    }
}

# An edge region lies beyond the partition's halo at its inner edge, as tall as the partition pins
# of its nets and as deep as its cells need at edge_region_utilization.
foreach port {a b c d} {
    set box [$partition_inst($port) getBBox]
    set ys {}
    foreach iterm [$partition_inst($port) getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $member $name] && [dict get $member $name] eq "edge_$port"} {
                lappend ys [lindex [$iterm getAvgXY] 2]
                break
            }
        }
    }
    if {![llength $ys]} {
        fail "no pin of [$partition_inst($port) getName] on its edge registers"
    }
    set area 0.0
    dict for {name group} $member {
        if {$group eq "edge_$port"} {
            set master [[$block findInst $name] getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set depth [expr {round($area / ($y1 - $y0) / $edge_region_utilization)}]
    set region_box(edge_$port) [expr {$west($port) ? [list [expr {[$box xMax] + $halo}] $y0 [expr {[$box xMax] + $halo + $depth}] $y1]
        : [list [expr {[$box xMin] - $halo - $depth}] $y0 [expr {[$box xMin] - $halo}] $y1]}]
}

# regions and their groups
# A region leaves out any placement blockage that it meets, widened to whole sites and rows, since
# the legaliser puts a region's cells in a row that the blockage's edge only crosses.
set row_step [ord::microns_to_dbu $row_height]
set site_step [[lindex [$block getRows] 0] getSpacing]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list \
        [expr {[$core xMin] + ([$box xMin] - [$core xMin]) / $site_step * $site_step}] \
        [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_step * $row_step}] \
        [expr {[$core xMin] + ([$box xMax] - [$core xMin] + $site_step - 1) / $site_step * $site_step}] \
        [expr {[$core yMin] + ([$box yMax] - [$core yMin] + $row_step - 1) / $row_step * $row_step}]]
}
foreach name [lsort [array names region_box]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set pieces [list $region_box($name)]
    foreach cut $blocked {
        lassign $cut cx0 cy0 cx1 cy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
                lappend next $piece
                continue
            }
            foreach part [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                    [list $x0 [expr {max($y0, $cy0)}] $cx0 [expr {min($y1, $cy1)}]] \
                    [list $cx1 [expr {max($y0, $cy0)}] $x1 [expr {min($y1, $cy1)}]]] {
                lassign $part px0 py0 px1 py1
                if {$px1 > $px0 && $py1 > $py0} {
                    lappend next $part
                }
            }
        }
        set pieces $next
    }
    foreach piece $pieces {
        odb::dbBox_create $region {*}$piece
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    dict for {inst_name group_name} $member {
        if {$group_name ne $name} continue
        set inst [$block findInst $inst_name]
        $group addInst $inst
        if {![[$inst getMaster] isBlock]} {
            incr count
            set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
    }
    puts [format "region %s: %d cells, %.0f um2, %s um" $name $count $area [join [lmap piece $pieces {
        join [lmap value $piece {format %.1f [um $value]}]
    }] ", "]]
}

# The global placer counts every placement blockage inside every region, wherever it lies, and the
# keep-out alone would then fill a partition edge's region. The keep-out is lifted for global
# placement and put back after it, and the legaliser moves out any cell that came to lie on it.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# The resizer's rebuffering within timing-driven global placement stops on the core reset net
# (RSZ-2008, wire step options empty) once its loads are spread over the strips and the partition
# edges. The synchronized resets are held for global placement and repaired with the other nets
# after it.
set reset_nets [get_nets *_rst_n]
set_dont_touch $reset_nets

proc after_global_placement {} {
    global keepouts reset_nets
    foreach box $keepouts {
        odb::dbBlockage_create [ord::get_db_block] {*}$box
    }
    unset_dont_touch $reset_nets
}

# Cells added during and after global placement (its own buffers, lock-up latches, ties, repair
# buffers) join the region that holds them, or else the group of all their loads, so that the
# legaliser neither pushes them out of a region nor finds them stranded outside one.
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}
proc before_legalisation {} {
    global original
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $original [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set groups {}
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set groups [list [lindex [$region getGroups] 0]]
                }
            }
        }
        if {![llength $groups]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend groups [[$iterm getInst] getGroup]
                    }
                }
            }
            set groups [lsort -unique $groups]
        }
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            $groups addInst $inst
            incr joined
        }
    }
    puts "cells added since the regions were made: $joined joined a region"
}
