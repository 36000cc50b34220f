source flow/lib/common.tcl

load_stage $build/5_1_grt.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# A level may bound the routing passes (route_end_iterations), where the closing round that follows
# routes again: on the top one marker outlasted passes 15 to 28 of the first closing pass's rounds.
set route_args [expr {[info exists route_end_iterations] ? [list -droute_end_iter $route_end_iterations] : {}}]
detailed_route -output_drc $build/5_route.drc.rpt -verbose 1 {*}$route_args

# antennas on the detailed routes
# Long wires can come out of detailed routing over the antenna ratio where global routing was
# below it. Diodes go in where the fill makes room, and the router then connects them.
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $kit_diode {*}$antenna_args -iterations 1
    filler_placement $kit_fillers
    global_connect
    detailed_route -output_drc $build/5_route.drc.rpt -verbose 1 {*}$route_args
}

# markers left by the router
set markers 0
if {[file exists $build/5_route.drc.rpt]} {
    set stream [open $build/5_route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set stream [open $build/5_route.drc_count w]
puts $stream [format "%-24s %10d" "router markers" $markers]
close $stream

check_antennas -report_file $build/5_route.antenna.rpt
save_stage 5_route
