source flow/lib/common.tcl
source $level_dir/query.tcl

# spine registers that serve one partition alone, by the start of their names
set edge_targets {
    a {u_arbiter.g_queue[0].u_queue. u_horizon.horizon_a[ u_config_decoder.stream_idle_q[0]}
    b {u_arbiter.g_queue[1].u_queue. u_horizon.horizon_b[ u_config_decoder.stream_idle_q[1]}
    c {u_arbiter.g_queue[2].u_queue. u_horizon.horizon_c[ u_config_decoder.stream_idle_q[2]}
    d {u_arbiter.g_queue[3].u_queue. u_horizon.horizon_d[ u_config_decoder.stream_idle_q[3]}
}

read_views
read_db $::env(ODB)
read_constraints func
set block [ord::get_db_block]
set core [$block getCoreArea]
set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_strips: PASS $name: $detail"
    } else {
        incr failed
        puts "check_strips: FAIL $name: $detail"
    }
}

proc region_boxes {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        return {}
    }
    return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc inside {inst boxes} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $boxes {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc cells_of {clock} {
    return [lmap cell [all_registers -clock [get_clocks $clock] -cells] {sta::sta_to_db_inst $cell}]
}

proc buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# the registers whose D an output drives, through buffers
proc d_loads {iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[buffer $inst]} {
            lappend found {*}[d_loads [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]]
        } elseif {[[$load getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

# the register that drives an input, through buffers
proc d_driver {iterm} {
    for {set hops 0} {$hops < 16} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![buffer $inst]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return ""
}

proc names {insts} {
    return [lrange [lmap inst $insts {$inst getName}] 0 4]
}

set all_cells [lmap cell [all_registers -cells] {sta::sta_to_db_inst $cell}]
set core_cells [dict create]
foreach inst [cells_of core_clk] {
    dict set core_cells [$inst getName] 1
}

# partitions, outer and inner edges
foreach port {a b c d} {
    set partition_inst($port) [macro_of $partition *part_$port]
    set box [$partition_inst($port) getBBox]
    set west($port) [expr {[$box xMax] < ([$core xMin] + [$core xMax]) / 2}]
}

# strips
# A port's strip region lies between the core edge and its partition's outer edge. Every sink of
# the port's clock lies in it, and both ends of every crossing between the port's clock and
# core_clk: the launch register and each synchronizer stage.
foreach port {a b c d} {
    set boxes [region_boxes strip_$port]
    set box [$partition_inst($port) getBBox]
    set misplaced [lmap region $boxes {
        lassign $region x0 y0 x1 y1
        expr {($west($port) ? $x0 >= [$core xMin] && $x1 <= [$box xMin] : $x0 >= [$box xMax] && $x1 <= [$core xMax]) ? [continue] : $region}
    }]
    judge "strip_$port region" [expr {[llength $boxes] && ![llength $misplaced]}] \
        "[llength $boxes] boxes, [llength $misplaced] beyond the core edge or partition [$partition_inst($port) getName]"

    set sinks [cells_of fclk_$port]
    set outside [lmap inst $sinks {expr {[inside $inst $boxes] ? [continue] : $inst}}]
    judge "fclk_$port sinks" [expr {[llength $sinks] && ![llength $outside]}] \
        "[llength $sinks] sinks, [llength $outside] outside the strip [names $outside]"

    set fclk_cells [dict create]
    foreach inst $sinks {
        dict set fclk_cells [$inst getName] 1
    }
    set ends {}
    foreach inst $sinks {
        set q [$inst findITerm Q]
        if {$q ne "NULL"} {
            foreach first [d_loads $q] {
                if {![dict exists $core_cells [$first getName]]} continue
                lappend ends $inst $first
                foreach next [d_loads [$first findITerm Q]] {
                    if {[dict exists $core_cells [$next getName]]} {
                        lappend ends $next
                    }
                }
            }
        }
        set d [$inst findITerm D]
        if {$d ne "NULL" && [set launch [d_driver $d]] ne "" && [dict exists $core_cells [$launch getName]]} {
            lappend ends $launch $inst
        }
    }
    set ends [lsort -unique $ends]
    set outside [lmap inst $ends {expr {[inside $inst $boxes] ? [continue] : $inst}}]
    judge "fclk_$port crossings" [expr {[llength $ends] && ![llength $outside]}] \
        "[llength $ends] launch registers and synchronizer stages, [llength $outside] outside the strip [names $outside]"
}

# partition edges
# A partition's edge region lies in the spine beside its inner edge, within the partition's
# height, and holds the spine registers that serve that partition alone.
foreach {port prefixes} $edge_targets {
    set boxes [region_boxes edge_$port]
    set box [$partition_inst($port) getBBox]
    set reach [ord::microns_to_dbu [expr {2 * $macro_halo}]]
    set misplaced [lmap region $boxes {
        lassign $region x0 y0 x1 y1
        set gap [expr {$west($port) ? $x0 - [$box xMax] : [$box xMin] - $x1}]
        expr {$gap >= 0 && $gap <= $reach && $y0 >= [$box yMin] && $y1 <= [$box yMax] ? [continue] : $region}
    }]
    judge "edge_$port region" [expr {[llength $boxes] && ![llength $misplaced]}] \
        "[llength $boxes] boxes, [llength $misplaced] away from the inner edge of [$partition_inst($port) getName]"

    set registers {}
    set unmatched {}
    foreach prefix $prefixes {
        set matched 0
        foreach inst $all_cells {
            if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
                lappend registers $inst
                incr matched
            }
        }
        if {!$matched} {
            lappend unmatched $prefix
        }
    }
    set outside [lmap inst $registers {expr {[inside $inst $boxes] ? [continue] : $inst}}]
    judge "edge_$port registers" [expr {![llength $unmatched] && ![llength $outside]}] \
        "[llength $registers] registers, [llength $outside] outside the region [names $outside], names matching nothing: [llength $unmatched] $unmatched"
}

puts "check_strips: $passed passed, $failed failed"
exit [expr {$failed > 0}]
