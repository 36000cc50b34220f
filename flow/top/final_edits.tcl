# nets left across a partition
# Every routing layer is blocked over a partition. The full global route leads a net round one, but
# the closing round's incremental routes can take a net that they route again straight across it,
# where detailed routing shorts it with the partition. Each net that a marker of the closing round
# shorts with a partition is led round it by repeaters in the channels, whose nets lie clear of the
# partitions, and only the changed nets are routed again.
source $level_dir/detours.tcl

set report [expr {[file exists $build/5_3_eco.shift.drc.rpt] ? "$build/5_3_eco.shift.drc.rpt" : "$build/5_3_eco.drc.rpt"}]
proc partition_markers {report} {
    global partition
    set block [ord::get_db_block]
    set found {}
    if {![file exists $report]} {
        return $found
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        set inst_name ""
        set net_name ""
        regexp {inst:(\S+)} $line -> inst_name
        regexp {net:(\S+)} $line -> net_name
        set part [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$part eq "NULL" || $net eq "NULL" || [[$part getMaster] getName] ne $partition} continue
        dict set found $net_name [list $net $part]
    }
    return $found
}

set crossing [partition_markers $report]
puts "final: [dict size $crossing] nets shorted with a partition in $report"

# nets round a partition near their driver's load limit
# The closing round's design repair buffers by its own estimate of a net, which runs straight
# across a partition, so a net that its route leads round one keeps its full load. Such a net whose
# driver is within eco_cap_margin of its load limit on the closing round's extraction is led round
# by repeaters as well.
source $level_dir/eco_checks.tcl
set spef $build/5_3_eco.before_shift.spef
if {![file exists $spef]} {
    fail "no extraction of the closing round in $spef"
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
set load_violators [near_limit_pins -max_capacitance $eco_cap_margin]
set loaded 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $crossing [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isPad] || [[[$driver getInst] getMaster] isBlock]} continue
    if {![dict exists $load_violators [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} continue
    set part [spanned_partition $net]
    if {$part eq "NULL"} continue
    dict set crossing [$net getName] [list $net $part]
    incr loaded
}
puts "final: $loaded nets round a partition near their driver's load limit"

# tie nets of SRAM inputs that the closing round left shorted
# Placement can leave an SRAM input's tie cell some 100 um from its pin, and its net then runs
# through the crowded channel beside the SRAM, where the router may find it no clean path. Each such
# net that a marker of the closing round names loses its SRAM diode, since the tie's own output
# diffusion guards the gate from the metals that join it, and its tie cell goes to the SRAM's edge
# beside the pin, from where legalisation takes it to the nearest free site. The net is routed again
# with the detours.
proc shorted_tie_nets {report} {
    global macros kit_tie_high kit_tie_low
    set block [ord::get_db_block]
    set found {}
    if {![file exists $report]} {
        return $found
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set ties [list [lindex $kit_tie_high 0] [lindex $kit_tie_low 0]]
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        foreach {- net_name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $ties} continue
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] in $macros && [$iterm isInputSignal]} {
                    dict set found $net_name [list $net [$driver getInst] $iterm]
                }
            }
        }
    }
    return $found
}
# cells put on the row and site grid, so that legalisation among the fixed cells takes them
proc snap_to_sites {insts} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    lassign [$row getOrigin] x0 y0
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}] \
            [expr {$y0 + round(double($y - $y0) / $row_height) * $row_height}]
    }
}

set tie_nets [shorted_tie_nets $report]
puts "final: [dict size $tie_nets] tie nets of SRAM inputs shorted in $report"

# nets that the extraction reads in parts
# The detailed router can leave a net whose wires the kit's extraction splits, so that some of its
# pins read no path from the driver and sign-off's parasitics check fails on the net, though the
# router reports it connected. The closing round's routes are extracted here, and each signal net
# whose driver the timer reports partly annotated is routed again, which gives it new wires.
file delete $build/6_final.closing.spef
if {[catch {exec openroad -no_splash -exit -threads 4 $level_dir/closing_extract.tcl > $build/logs/6_final.closing_extract.log 2>@1}]
    || ![file exists $build/6_final.closing.spef]} {
    fail "the closing round's extraction stopped (build/logs/6_final.closing_extract.log)"
}
foreach corner $corners {
    read_spef -corner $corner $build/6_final.closing.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> partial_count partial_text]} {
    fail "no count of partly annotated drivers in the timer's annotation report"
}
set partial_nets [dict create]
set partial_drivers 0
set block [ord::get_db_block]
foreach line [split $partial_text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr partial_drivers
    set net NULL
    if {[string first / $name] >= 0} {
        set iterm [pin_iterm $name]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        }
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
        fail "partly annotated driver $name has no net in the database"
    }
    if {[$net getSigType] eq "SIGNAL"} {
        dict set partial_nets [$net getName] $net
    }
}
if {$partial_drivers != $partial_count} {
    fail "read $partial_drivers of $partial_count partly annotated drivers in the timer's annotation report"
}
puts "final: [dict size $partial_nets] signal nets that the closing round's extraction reads in parts: [dict keys $partial_nets]"

if {[dict size $crossing] || [dict size $tie_nets] || [dict size $partial_nets]} {
    set block [ord::get_db_block]
    set moved_ties [lmap {name found} $tie_nets {lindex $found 1}]
    set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    global_route -start_incremental {*}$incremental_route_args
    dict for {name found} $tie_nets {
        lassign $found net tie pin
        foreach iterm [$net getITerms] {
            if {[string match sram_diode_* [[$iterm getInst] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set box [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] - x y
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set master [$tie getMaster]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$box xMin] - [$master getWidth]}] }
            1 { set x [$box xMax] }
            2 { set y [expr {[$box yMin] - [$master getHeight]}] }
            3 { set y [$box yMax] }
        }
        $tie setLocation $x $y
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "final: $name, tie [$tie getName] moved beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    dict for {name net} $partial_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set added {}
    dict for {name found} $crossing {
        lassign $found net part
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set cells [detour_net $part $net]
        if {![llength $cells]} {
            set cells [corner_detour $net]
        }
        if {![llength $cells]} {
            fail "$name: no detour round [$part getName]"
        }
        set added [concat $added $cells]
        $net setDoNotTouch $held
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    snap_to_sites [concat $moved_ties $added]
    global_connect

    # the repeaters and moved tie cells legalised round the cells as routed, which are listed only
    # now, since the handle of a filler removed above would lock another object
    set before [lmap inst [$block getInsts] {
        expr {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_ties && $inst ni $added ? $inst : [continue]}
    }]
    foreach inst $before {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $before {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental {*}$incremental_route_args -congestion_report_file $build/6_final.congestion.rpt
    set route_args [expr {[info exists eco_route_iterations] ? [list -droute_end_iter $eco_route_iterations] : {}}]
    detailed_route -output_drc $build/6_final.drc.rpt -verbose 1 {*}$route_args
    if {[check_antennas] > 0} {
        # nets held through the closing round (dont-touch) may still take a diode
        set held [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
        foreach net $held {
            $net setDoNotTouch 0
        }
        repair_antennas $kit_diode {*}$antenna_args -iterations 1
        foreach net $held {
            $net setDoNotTouch 1
        }
        detailed_route -output_drc $build/6_final.drc.rpt -verbose 1 {*}$route_args
    }
    filler_placement $kit_fillers
    global_connect
    set markers 0
    if {[file exists $build/6_final.drc.rpt]} {
        set stream [open $build/6_final.drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    set stream [open $build/6_final.drc_count w]
    puts $stream [format "%-24s %10d" "router markers" $markers]
    close $stream
    puts "final: [llength $added] repeaters lead [dict size $crossing] nets round their partitions, [llength $moved_ties] tie cells moved, $markers router markers after"
}
