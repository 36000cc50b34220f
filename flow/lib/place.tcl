source flow/lib/common.tcl

load_stage $build/2_floorplan.odb
set_routing_layers -signal [join $routing_layers -]
apply_dont_use

if {$port_buffers} {
    buffer_ports -inputs -outputs
}

# cells the level fixes before placement
if {[file exists $level_dir/place.tcl]} {
    source $level_dir/place.tcl
}

global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# scan chain by location
if {[info exists scan_chains] && $scan_chains} {
    source [expr {[file exists $level_dir/scan_stitch.tcl] ? "$level_dir/scan_stitch.tcl" : "flow/lib/scan_stitch.tcl"}]
}
free_test_inputs
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner, before the clock tree
if {$repair_setup} {
    repair_timing -setup -repair_tns 100
    detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

check_constraints
check_supplies
save_stage 3_place
