# the plan's partition utilization, and the least channel at each partition edge
# Outer edges face their event FIFO SRAM across the strip's 60 um pin channel, and inner edges each
# other across the spine's 505 um of logic. B and D sit on the core's south edge, and A and C face
# the row of spine SRAMs 161 um to the north.
set planned_utilization 0.52
set channel_plan {
    u_part_a {west 60.0 east 505.0 south 25.0 north 160.0}
    u_part_b {west 60.0 east 505.0 south 0.0 north 25.0}
    u_part_c {west 505.0 east 60.0 south 25.0 north 160.0}
    u_part_d {west 505.0 east 60.0 south 0.0 north 25.0}
}

source flow/lib/common.tcl

set failed {}
set lines {}

proc report {line} {
    puts $line
    lappend ::lines $line
}

proc stop {message} {
    puts "floorplan_figures: FAIL $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        stop "no $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
    }
    return $::env($name)
}

proc microns {dbu block} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# partition utilization, standard cells and SRAMs over the core, fill aside
if {![info exists ::env(PARTITION_ODBS)] || ![llength $::env(PARTITION_ODBS)]} {
    stop "no PARTITION_ODBS given"
}
foreach partition_odb $::env(PARTITION_ODBS) {
    if {![file exists $partition_odb]} {
        stop "no partition database $partition_odb"
    }
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_odb
    set block [[$partition_db getChip] getBlock]
    set cell_area 0.0
    set sram_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[microns [$master getWidth] $block] * [microns [$master getHeight] $block]}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx] $block] * [microns [$core dy] $block]}]
    if {$cells == 0 || $sram_area == 0.0 || $core_area == 0.0} {
        stop "$partition_odb holds $cells cells and [format %.0f $sram_area] um2 of SRAM in a core of [format %.0f $core_area] um2"
    }
    set utilization [expr {($cell_area + $sram_area) / $core_area}]
    report [format "partition %s utilization %.1f%%, plan %.0f%%, %d cells of %.0f um2 and SRAMs of %.0f um2 in a core of %.2f x %.2f um" \
        $partition_odb [expr {100 * $utilization}] [expr {100 * $planned_utilization}] $cells $cell_area $sram_area \
        [microns [$core dx] $block] [microns [$core dy] $block]]
    odb::dbDatabase_destroy $partition_db
}

# channels at the top, from each partition edge to the nearest macro, keep-out or core edge that faces it
set top_odb [input_file TOP_ODB]
read_db $top_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [$inst getName] [[$inst getMaster] getName] [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend obstacles [list "keep-out" keep-out [$blockage getBBox]]
    }
}

set partitions [lsort [lmap item $obstacles {expr {[lindex $item 1] eq $partition ? [lindex $item 0] : [continue]}}]]
if {[llength $partitions] != 4} {
    stop "$top_odb places [llength $partitions] instances of $partition, not 4"
}
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    foreach side {west east south north} {
        # the edge's own line, and the span along it that a neighbour must share
        switch $side {
            west {set gap [expr {[$box xMin] - [$core xMin]}]}
            east {set gap [expr {[$core xMax] - [$box xMax]}]}
            south {set gap [expr {[$box yMin] - [$core yMin]}]}
            north {set gap [expr {[$core yMax] - [$box yMax]}]}
        }
        set neighbour "the core edge"
        foreach item $obstacles {
            lassign $item other master other_box
            if {$other eq $name} continue
            if {$side in {west east}} {
                set shared [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
                set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
                set beyond [expr {$side eq "west" ? [$other_box xMin] < [$box xMin] : [$other_box xMax] > [$box xMax]}]
            } else {
                set shared [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
                set distance [expr {$side eq "south" ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]
                set beyond [expr {$side eq "south" ? [$other_box yMin] < [$box yMin] : [$other_box yMax] > [$box yMax]}]
            }
            if {$shared > 0 && $beyond && $distance < $gap} {
                set gap $distance
                set neighbour "$other ($master)"
            }
        }
        if {![dict exists $channel_plan $name $side]} {
            stop "no planned channel at the $side edge of $name"
        }
        set gap [microns $gap $block]
        set planned [dict get $channel_plan $name $side]
        set line [format "channel %s %-5s %7.2f um to %s, plan %.2f" $name $side $gap $neighbour $planned]
        if {$gap + 0.005 < $planned} {
            report "$line FAIL"
            lappend failed [format "channel %s %s %.2f um below the plan's %.2f um" $name $side $gap $planned]
        } else {
            report "$line PASS"
        }
    }
}

set stream [open $build/floorplan.summary w]
puts $stream [join $lines \n]
close $stream
if {[llength $failed]} {
    puts "floorplan_figures: FAIL [join $failed {, }]"
    exit 1
}
puts "floorplan_figures: PASS"
