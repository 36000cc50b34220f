# Shift hold on the routed layout
# The closing round (flow/lib/eco.tcl) repairs hold in function only. In shift every clock mux passes
# core_clk, and the Gray crossings become paths on one clock. On run 25's layout sign-off found
# 53 endpoints at the Gray pointers' first stages short of hold in shift, by up to 0.073 ns at the
# slow corner and 0.160 ns at the fast one. At the fast corner the two directions of port C's
# crossings together lacked 0.05 ns, which no setting of its tap can share out. This step repairs
# hold under the shift constraints on the closing round's layout as extracted. The Gray first stages
# keep the functional 1 ns bound, as at the tree (flow/top/shift_hold.tcl). The new cells' nets are
# then routed.
# It runs in two sessions, as the closing round does: the extraction, then the repair and routing.
source flow/lib/common.tcl
source $level_dir/query.tcl

set spef $build/5_3_eco.before_shift.spef
if {$::env(ECO_STEP) eq "shift_extract"} {
    read_db $build/5_3_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $spef
    puts "saved $spef"
    exit
}

load_stage $build/5_3_eco.odb shift
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
apply_dont_use
foreach corner $corners {
    read_spef -corner $corner $spef
}
set_dont_touch [get_cells [link_cells]]
set gray_first_stages [get_pins [lmap pattern $gray_stage_patterns {string cat $pattern /D}]]
set_max_delay 1.0 -ignore_clock_latency -to $gray_first_stages
puts "shift hold: [llength $gray_first_stages] Gray first stages held to 1 ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $corners {
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end
}

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
global_route -start_incremental {*}$incremental_args
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "shift hold: [llength $changed] cells new or resized"

# legalized with every other cell held in place; the nets of new, resized and moved cells are routed again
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
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "shift hold: [dict size $touched] nets to route again"
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_3_eco.congestion_shift.rpt
set route_args [expr {[info exists eco_route_iterations] ? [list -droute_end_iter $eco_route_iterations] : {}}]
detailed_route -output_drc $build/5_3_eco.shift.drc.rpt -verbose 1 {*}$route_args
filler_placement $kit_fillers
global_connect
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $kit_diode {*}$antenna_args -iterations 1
    filler_placement $kit_fillers
    global_connect
    detailed_route -output_drc $build/5_3_eco.shift.drc.rpt -verbose 1 {*}$route_args
}

set markers 0
if {[file exists $build/5_3_eco.shift.drc.rpt]} {
    set stream [open $build/5_3_eco.shift.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
check_supplies
check_placement -verbose
set stream [open $build/5_3_eco.drc_count w]
puts $stream [format "%-24s %10d" "router markers" $markers]
close $stream
check_antennas -report_file $build/5_3_eco.antenna.rpt
save_stage 5_3_eco
