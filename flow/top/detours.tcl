# detours round the partitions, for the nets that the closing round's incremental routes left
# across one (flow/top/final_edits.tcl)

# the repeaters that lead a net round a partition
set detour_buffer sg13g2_buf_8
set detour_count [dict create]

# each partition and its outline, in database units
set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partition_boxes $inst [$inst getBBox]
    }
}

# detours round the partitions
# The global router can leave a net straight across a partition as overflow, which detailed routing
# then shorts with the partition. Two repeaters in the nearer channel lead it round, and the caller
# repeats while the net still spans a partition.
proc detour_net {part net} {
    global detour_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net_name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [$driver getAvgXY] - dx dy
    set box [$part getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    # loads on the far side of the partition from the driver, across it east to west
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        if {($dx <= $x0 && $x >= $x1 || $dx >= $x1 && $x <= $x0) && $y > $y0 - 50000 && $y < $y1 + 50000} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        puts "detour: $net_name has no load across [$part getName] from its driver"
        return {}
    }
    # the channel below or above the partition, whichever is nearer the driver and its loads
    set ys [concat $dy [lmap iterm $far {lindex [$iterm getAvgXY] 2}]]
    set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # A partition on the core's edge has no channel on that side: its detours take the other.
    set core [$block getCoreArea]
    set channel [expr {$mean - $y0 < $y1 - $mean ? $y0 - 12600 : $y1 + 12600}]
    if {$channel < [$core yMin] || $channel > [$core yMax]} {
        set channel [expr {$channel < $y0 ? $y1 + 12600 : $y0 - 12600}]
    }
    # each further detour through one channel stands 15 um further out, so that its repeaters
    # don't crowd the earlier ones' pins
    global detour_count
    set key "[$part getName] $channel"
    set step [expr {[dict exists $detour_count $key] ? [dict get $detour_count $key] * 15000 : 0}]
    dict incr detour_count $key
    set near_x [expr {$dx <= $x0 ? $x0 - 12600 - $step : $x1 + 12600 + $step}]
    set far_x [expr {$dx <= $x0 ? $x1 + 12600 + $step : $x0 - 12600 - $step}]
    set master [$db findMaster $detour_buffer]
    set stem detour_$net_name
    for {set n 1} {[$block findInst ${stem}_0] ne "NULL"} {incr n} {
        set stem detour_${net_name}_$n
    }
    set first [odb::dbInst_create $block $master ${stem}_0]
    set second [odb::dbInst_create $block $master ${stem}_1]
    set middle [odb::dbNet_create $block ${stem}_middle]
    set out [odb::dbNet_create $block ${stem}_out]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $out
    }
    [$first findITerm A] connect $net
    [$first findITerm X] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm X] connect $out
    $first setLocation $near_x $channel
    $second setLocation $far_x $channel
    foreach inst [list $first $second] {
        $inst setPlacementStatus PLACED
    }
    puts [format "detour: %s round %s through the channel at y %.1f um, %d loads" $net_name [$part getName] \
        [expr {$channel / 1000.0}] [llength $far]]
    return [list $first $second]
}

# the partition that a net's pins lie on both sides of, or NULL
proc spanned_partition {net} {
    global partition_boxes
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return NULL
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach {part box} $partition_boxes {
        if {($x0 < [$box xMin] && $x1 > [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin])
            || ($y0 < [$box yMin] && $y1 > [$box yMax] && $x0 < [$box xMax] && $x1 > [$box xMin])} {
            return $part
        }
    }
    return NULL
}

# whether the segment from (x0, y0) to (x1, y1), level or upright, keeps 5 um clear of every partition
proc clear_segment {x0 y0 x1 y1} {
    global partition_boxes
    set gap 5000
    foreach {part box} $partition_boxes {
        if {min($x0, $x1) < [$box xMax] + $gap && max($x0, $x1) > [$box xMin] - $gap
            && min($y0, $y1) < [$box yMax] + $gap && max($y0, $y1) > [$box yMin] - $gap} {
            return 0
        }
    }
    return 1
}

# the channel lines beside the partitions inside the core, 12.6 um off each edge, as a list of
# two lists: the levels (y) and the uprights (x), in database units
proc channel_lines {} {
    global partition_boxes
    set core [[ord::get_db_block] getCoreArea]
    set levels {}
    set uprights {}
    foreach {part box} $partition_boxes {
        foreach y [list [expr {[$box yMin] - 12600}] [expr {[$box yMax] + 12600}]] {
            if {$y > [$core yMin] && $y < [$core yMax]} {
                lappend levels $y
            }
        }
        foreach x [list [expr {[$box xMin] - 12600}] [expr {[$box xMax] + 12600}]] {
            if {$x > [$core xMin] && $x < [$core xMax]} {
                lappend uprights $x
            }
        }
    }
    return [list [lsort -unique -integer $levels] [lsort -unique -integer $uprights]]
}

# A net whose loads lie past a partition's ends, so that no channel below or above it leads from
# the driver's side to theirs (detour_net finds no load across it), is led along the channels by
# repeaters at the corners of the shortest path of one or two corners from its driver to its
# loads' centre whose legs all keep clear of the partitions: an L, or a leg to a channel line, one
# along it and one from it. The last repeater drives every load. It returns the repeaters, or
# nothing where no such path is clear.
proc corner_detour {net} {
    global detour_buffer
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [$driver getAvgXY] - dx dy
    set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver && [$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
        return {}
    }
    set lx [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / [llength $loads]}]
    set ly [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / [llength $loads]}]
    set paths [list [list $lx $dy] [list $dx $ly]]
    lassign [channel_lines] levels uprights
    foreach y $levels {
        lappend paths [list $dx $y $lx $y]
    }
    foreach x $uprights {
        lappend paths [list $x $dy $x $ly]
    }
    set best {}
    set best_length {}
    foreach corners $paths {
        set points [concat $dx $dy $corners $lx $ly]
        set clear 1
        set length 0
        for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
            lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
            if {![clear_segment $x0 $y0 $x1 $y1]} {
                set clear 0
                break
            }
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$clear && ($best_length eq "" || $length < $best_length)} {
            set best $corners
            set best_length $length
        }
    }
    if {$best eq ""} {
        puts "detour: [$net getName] has no path of one or two corners clear of the partitions"
        return {}
    }
    set stem corner_[$net getName]
    for {set n 1} {[$block findInst ${stem}_0] ne "NULL"} {incr n} {
        set stem corner_[$net getName]_$n
    }
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $detour_buffer]
    set cells {}
    set in $net
    set index 0
    foreach {cx cy} $best {
        set inst [odb::dbInst_create $block $master ${stem}_$index]
        set out [odb::dbNet_create $block ${stem}_${index}_out]
        [$inst findITerm A] connect $in
        [$inst findITerm X] connect $out
        $inst setLocation [expr {int(min(max($cx, [$core xMin]), [$core xMax] - [$master getWidth]))}] \
            [expr {int(min(max($cy, [$core yMin]), [$core yMax] - [$master getHeight]))}]
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set in $out
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    puts [format "detour: %s along %d corners (%s um), %.0f um, %d loads" [$net getName] [llength $cells] \
        [join [lmap {cx cy} $best {format "%.1f %.1f" [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]}] ", "] \
        [expr {$best_length / 1000.0}] [llength $loads]]
    return $cells
}

# each net with a global route guide inside a partition, more than detour_inset from its edges,
# as a dict of its name to the net, the partition and the guide's layer
set detour_inset 15000
proc nets_over_partitions {} {
    global partition_boxes detour_inset
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set g [$guide getBox]
            foreach {part box} $partition_boxes {
                if {[$g xMax] > [$box xMin] + $detour_inset && [$g xMin] < [$box xMax] - $detour_inset
                    && [$g yMax] > [$box yMin] + $detour_inset && [$g yMin] < [$box yMax] - $detour_inset} {
                    dict set found [$net getName] [list $net $part [[$guide getLayer] getName]]
                    break
                }
            }
            if {[dict exists $found [$net getName]]} break
        }
    }
    return $found
}
