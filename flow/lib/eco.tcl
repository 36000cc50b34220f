source flow/lib/common.tcl

# parasitics of the routed layout by the kit's extraction rules
# Extraction reorders every routed wire, and the detailed router then stops on them as
# non-orthogonal (DRT-1010), so the routed layout is extracted in a session of its own.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    read_db $build/5_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $build/5_route.spef
    puts "saved $build/5_route.spef"
    exit
}

load_stage $build/5_route.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
apply_dont_use
free_test_inputs
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4

# cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
global_route -start_incremental {*}$incremental_args

# the level's own edits on the routed layout, ahead of the repairs
if {[file exists $level_dir/eco_edits.tcl]} {
    source $level_dir/eco_edits.tcl
}

# loads and hold on the extracted parasitics
# repair_design buffers by its own estimate of a net, and sign-off reads wire capacitance above the
# kit's extraction, so it works to a margin. The weak buffers sit out, since a new buffer is sized
# for a net without wires and a weak one left on a routed SRAM output slows the read path.
set_dont_use [get_lib_cells $eco_weak_buffers]
# A level may add a slew margin (eco_slew_margin) and, where it repairs setup in the round
# (eco_setup), a setup margin (eco_setup_margin), for sign-off's extraction reading above the kit's.
set slew_args [expr {[info exists eco_slew_margin] ? [list -slew_margin $eco_slew_margin] : {}}]
repair_design -cap_margin $eco_cap_margin {*}$slew_args
unset_dont_use [get_lib_cells $eco_weak_buffers]
# a level that closes setup on the routed layout too (eco_setup) repairs it ahead of hold
if {[info exists eco_setup] && $eco_setup} {
    set setup_args [expr {[info exists eco_setup_margin] ? [list -setup_margin $eco_setup_margin] : {}}]
    repair_timing -setup -repair_tns 100 {*}$setup_args
}
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set masters {}
foreach inst $changed {
    dict incr masters [[$inst getMaster] getName]
}
puts "eco: [llength $changed] cells new or resized, $masters"

# legalize with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# nets of the new, resized and moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_3_eco.congestion.rpt
# a level may bound the round's routing passes (eco_route_iterations)
set route_args [expr {[info exists eco_route_iterations] ? [list -droute_end_iter $eco_route_iterations] : {}}]
detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1 {*}$route_args
filler_placement $kit_fillers
global_connect

# antennas on the new routes
proc antenna_rounds {} {
    global antenna_rounds kit_diode antenna_args kit_fillers build route_args
    for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
        remove_fillers
        # Nets held out of the repairs (dont-touch) are freed for the diodes, since antenna repair
        # otherwise stops on them.
        set held [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
        foreach net $held {
            $net setDoNotTouch 0
        }
        repair_antennas $kit_diode {*}$antenna_args -iterations 1
        foreach net $held {
            $net setDoNotTouch 1
        }
        filler_placement $kit_fillers
        global_connect
        detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1 {*}$route_args
    }
}
antenna_rounds

# markers left by the router, and the nets that they name
proc router_markers {report} {
    set markers 0
    set nets {}
    if {[file exists $report]} {
        set stream [open $report]
        set text [read $stream]
        close $stream
        set markers [regexp -all -line {^\s*violation type:} $text]
        foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
            if {$name ni $nets && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
    }
    return [list $markers $nets]
}

# A bounded routing can end with markers, so a level may route the nets that they name again from
# their global routes (eco_reroute_rounds).
lassign [router_markers $build/5_3_eco.drc.rpt] markers marker_nets
set reroute_rounds [expr {[info exists eco_reroute_rounds] ? $eco_reroute_rounds : 0}]
for {set round 1} {$round <= $reroute_rounds && $markers > 0 && [llength $marker_nets]} {incr round} {
    puts "eco: reroute round $round, $markers markers on [llength $marker_nets] nets: [join $marker_nets]"
    remove_fillers
    global_route -start_incremental {*}$incremental_args
    foreach name [lsort -unique $marker_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # with no report file named, the global router wrote its congestion report under a garbled name
    global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_3_eco.congestion_reroute.rpt
    detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1 {*}$route_args
    filler_placement $kit_fillers
    global_connect
    lassign [router_markers $build/5_3_eco.drc.rpt] markers marker_nets
    # antenna rounds on the reroute's new wires
    antenna_rounds
    lassign [router_markers $build/5_3_eco.drc.rpt] markers marker_nets
}
check_supplies
check_placement -verbose
set stream [open $build/5_3_eco.drc_count w]
puts $stream [format "%-24s %10d" "router markers" $markers]
close $stream

check_antennas -report_file $build/5_3_eco.antenna.rpt
save_stage 5_3_eco
