source flow/lib/common.tcl

load_stage $build/4_cts.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
apply_dont_use
free_test_inputs

# antenna diodes beside the SRAMs' inputs and the level's own (its diodes.tcl), legalised together
source flow/lib/diodes.tcl
sram_input_diodes
if {[file exists $level_dir/diodes.tcl]} {
    source $level_dir/diodes.tcl
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna diodes placed ahead of routing: $diode_count"

# the level's own steps ahead of routing
if {[file exists $level_dir/pre_route.tcl]} {
    source $level_dir/pre_route.tcl
}

# global route
# Metal2 carries the cells' pin access, and crowding it slows the detailed router most, so it
# keeps the larger share of its tracks in reserve.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations -congestion_report_file $build/5_1_grt.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -format end
report_checks -corner fast -path_delay min -format end
report_worst_slack -max
report_worst_slack -min

# timing repair on the routes' parasitics, then the moved cells' nets routed again
# A level whose routes keep some overflow gives the incremental reroutes a bound of their own
# (incremental_route_args), since each otherwise runs the full count of congestion rounds again.
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
if {$repair_at_global_route} {
    # A level may repair with margins here (grt_slew_margin, grt_cap_margin, grt_setup_margin),
    # ahead of detailed routing, where the closing round on the routed layout can't add many cells
    # without disturbing the routes.
    set design_args {}
    foreach {setting flag} {grt_slew_margin -slew_margin grt_cap_margin -cap_margin} {
        if {[info exists $setting]} {
            lappend design_args $flag [set $setting]
        }
    }
    set setup_args [expr {[info exists grt_setup_margin] ? [list -setup_margin $grt_setup_margin] : {}}]
    if {[info exists repair_design_at_global_route] && $repair_design_at_global_route} {
        repair_design {*}$design_args
    }
    repair_timing -setup -repair_tns 100 {*}$setup_args
    repair_timing -hold -hold_margin $hold_margin
    # A level may route every net again after the repairs (full_route_after_repair) in place of the
    # incremental route of the changed nets.
    if {[info exists full_route_after_repair] && $full_route_after_repair} {
        detailed_placement
        global_route -congestion_iterations $route_iterations -congestion_report_file $build/5_1_grt.congestion_after_repair.rpt \
            -allow_congestion
    } else {
        global_route -start_incremental {*}$incremental_args
        detailed_placement
        global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_1_grt.congestion_after_repair.rpt
    }
    estimate_parasitics -global_routing
    # the level's own checks on the repaired routes
    if {[file exists $level_dir/post_repair.tcl]} {
        source $level_dir/post_repair.tcl
    }
}

# antennas
if {$antenna_rounds > 0} {
    repair_antennas $kit_diode {*}$antenna_args -iterations 5 -ratio_margin 10
}
check_antennas -report_file $build/5_1_grt.antenna.rpt
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -format end
report_checks -corner fast -path_delay min -format end

# fill, plain cells without decap, ahead of detailed routing
filler_placement $kit_fillers
check_placement -verbose
global_connect
check_supplies

set stream [open $build/5_1_grt.congestion w]
puts $stream [format "%-24s %10.3f ns" "setup slack slow" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "%-24s %10.3f ns" "hold slack fast" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream
save_stage 5_1_grt
