source flow/lib/common.tcl

load_stage $build/3_place.odb
set_routing_layers -signal [join $routing_layers -]
apply_dont_use
free_test_inputs
estimate_parasitics -placement

# clock tree
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters take 8 sinks at most
# and the trunk gets buffers at a set distance.
clock_tree_synthesis -buf_list $kit_clock_buffers -root_buf $kit_clock_root \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets
split_clock_fanout $kit_clock_root 8
detailed_placement

# the port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $mode
free_test_inputs
estimate_parasitics -placement
report_clock_skew -setup
report_checks -corner slow -path_delay max -format end
report_checks -corner fast -path_delay min -format end

# timing repair, setup at the slow corner and hold at both
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_checks -corner slow -path_delay max -format end
report_checks -corner fast -path_delay min -format end

check_constraints
check_supplies
save_stage 4_cts
