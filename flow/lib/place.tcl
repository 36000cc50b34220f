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
if {[llength [info procs after_global_placement]]} {
    after_global_placement
}

# scan chain by location
if {[info exists scan_chains] && $scan_chains} {
    source [expr {[file exists $level_dir/scan_stitch.tcl] ? "$level_dir/scan_stitch.tcl" : "flow/lib/scan_stitch.tcl"}]
}
free_test_inputs
estimate_parasitics -placement

repair_design
# the level's own steps ahead of legalisation
if {[llength [info procs before_legalisation]]} {
    before_legalisation
}
set displacement_args [expr {[info exists place_max_displacement] ? [list -max_displacement $place_max_displacement] : {}}]
detailed_placement {*}$displacement_args
estimate_parasitics -placement

# setup repair at the slow corner, before the clock tree
if {$repair_setup} {
    repair_timing -setup -repair_tns 100
    if {[llength [info procs before_legalisation]]} {
        before_legalisation
    }
    detailed_placement {*}$displacement_args
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

check_constraints
check_supplies
save_stage 3_place
