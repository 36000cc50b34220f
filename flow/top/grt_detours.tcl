# The incremental reroute after timing repair can take repaired nets straight across a partition,
# where detailed routing shorts them with it. Signal nets are led round by repeaters in the
# channels, and clock, dont-touch and pad-driven nets are only reported.
source flow/lib/common.tcl
load_stage $build/5_1_grt.odb
source $level_dir/detours.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
apply_dont_use
set block [ord::get_db_block]

set over [nets_over_partitions]
puts "global routes: [dict size $over] nets with a guide inside a partition"
if {![dict size $over]} {
    puts "global routes: every net clear of the partitions; the stage's layout stands"
    exit
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
global_route -start_incremental {*}$incremental_args
set added {}
dict for {name entry} $over {
    lassign $entry net part layer
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isPad]} {
        puts "global routes: $name ([$net getSigType]) over [$part getName] on $layer, not led round here"
        continue
    }
    set cells {}
    set spanned [spanned_partition $net]
    if {$spanned eq "NULL"} {
        set cells [corner_detour $net]
    }
    for {set round 0} {$round < 3 && $spanned ne "NULL"} {incr round} {
        set new [detour_net $spanned $net]
        if {![llength $new]} {
            set new [corner_detour $net]
        }
        if {![llength $new]} break
        set cells [concat $cells $new]
        set spanned [spanned_partition $net]
    }
    puts "global routes: $name over [$part getName] on $layer, [llength $cells] repeaters"
    set added [concat $added $cells]
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_1_grt.congestion_detours.rpt
puts "global routes: [llength $added] repeaters lead nets round the partitions"

set left [nets_over_partitions]
puts "global routes: [dict size $left] nets with a guide inside a partition after the detours"
dict for {name entry} $left {
    lassign $entry net part layer
    puts "global routes: $name still over [$part getName] on $layer, left to the closing round"
}

if {$antenna_rounds > 0} {
    repair_antennas $kit_diode {*}$antenna_args -iterations 5 -ratio_margin 10
}
check_antennas -report_file $build/5_1_grt.antenna.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
filler_placement $kit_fillers
check_placement -verbose
global_connect
check_supplies

set stream [open $build/5_1_grt.congestion w]
puts $stream [format "%-24s %10.3f ns" "setup slack slow" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "%-24s %10.3f ns" "hold slack fast" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [format "%-24s %10d" "detour repeaters" [llength $added]]
puts $stream [format "%-24s %10d" "nets over partitions" [dict size $left]]
close $stream
save_stage 5_1_grt
