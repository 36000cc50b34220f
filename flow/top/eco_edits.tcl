# shift tap trim
# The tree stage sets each clock mux's shift tap ahead of the balance that its Gray crossings want,
# by shift_tap_lead (flow/top/cts.tcl), since the fclk trees read later routed than placed. On the
# routed layout's extraction each tap then takes delay buffers at its mux, one for every step of
# clock_balance_step that it is still early by. The count is read off the arrivals as extracted,
# ahead of the edits, since a net whose pins change loses its extracted wire.
source $level_dir/clocks.tcl
set slow [lindex $corners 0]
gray_crossings $slow
foreach {mux clock} $clock_muxes {
    set tap [lindex [split $mux .] 0]
    set wanted [tap_wanted $tap $slow]
    if {$wanted eq ""} {
        puts "$tap shift tap: no crossings of both directions, left as built"
        continue
    }
    set inst [$block findInst $mux]
    set pin [$inst findITerm A1]
    lassign [$inst getLocation] x y
    set arrival [rise_arrival $mux/A1 core_clk $slow]
    set count [expr {min($shift_tap_trim_limit, max(0, int(($wanted - $arrival) / $clock_balance_step + 0.5)))}]
    for {set added 0} {$added < $count} {incr added} {
        drive_loads $clock_balance_buffer ${tap}_shift_trim_$added [$pin getNet] [list $pin] [um $x] [um $y]
        set pin [[$block findInst ${tap}_shift_trim_$added] findITerm A]
    }
    puts [format "%s shift tap at %.3f ns, %.3f ns wanted: %d trim buffers" $tap $arrival $wanted $count]
    if {$wanted - $arrival < -$clock_balance_step / 2} {
        puts [format "%s shift tap late by %.3f ns, which no trim buffer can take back" $tap [expr {$arrival - $wanted}]]
    }
}

# detours round the partitions
# Every routing layer is blocked over a partition, and a net between the spine and a strip must run
# round one through a channel. The global router can still leave such a net straight across a
# partition as overflow, and detailed routing then shorts it with the partition: net8656, from a
# repair buffer in the spine to loads in the east strip, crossed partition C on Metal5 in run 25.
# For each net that a marker shorts with a partition, two repeaters go into the channel nearer its
# loads, one beyond each end of the partition, and the loads beyond the partition hang from them.
proc detour_nets {report} {
    global detour_buffer partition
    set block [ord::get_db_block]
    set db [ord::get_db]
    set stream [open $report]
    set text [read $stream]
    close $stream
    set added {}
    set done {}
    foreach {- inst_name net_name} [regexp -all -inline {srcs: inst:(\S+) net:(\S+)} $text] {
        set part [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$part eq "NULL" || $net eq "NULL" || [[$part getMaster] getName] ne $partition || $net_name in $done} continue
        lappend done $net_name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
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
            puts "detour: $net_name has no load across $inst_name from its driver"
            continue
        }
        # the channel below or above the partition, whichever is nearer the driver and its loads
        set ys [concat $dy [lmap iterm $far {lindex [$iterm getAvgXY] 2}]]
        set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set channel [expr {$mean - $y0 < $y1 - $mean ? $y0 - 12600 : $y1 + 12600}]
        set near_x [expr {$dx <= $x0 ? $x0 - 12600 : $x1 + 12600}]
        set far_x [expr {$dx <= $x0 ? $x1 + 12600 : $x0 - 12600}]
        set master [$db findMaster $detour_buffer]
        set first [odb::dbInst_create $block $master detour_${net_name}_0]
        set second [odb::dbInst_create $block $master detour_${net_name}_1]
        set middle [odb::dbNet_create $block detour_${net_name}_middle]
        set out [odb::dbNet_create $block detour_${net_name}_out]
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
            lappend added $inst
        }
        puts [format "detour: %s round %s through the channel at y %.1f um, %d loads" $net_name $inst_name \
            [expr {$channel / 1000.0}] [llength $far]]
    }
    if {[llength $added]} {
        global_connect
    }
    return $added
}
