# Shift clocks every tree from core_clk through the clock muxes, so that the functional crossings and
# the scan paths between trees become single-clock paths. The clock tree stage repairs hold in function
# only, and this session repairs it again under the shift constraints, leaving the link's matched cells
# alone as the tree stage does.
set ::env(STAGE) 4_cts
source flow/lib/common.tcl
source $level_dir/query.tcl

load_stage $build/4_cts.odb shift
set_routing_layers -signal [join $routing_layers -]
apply_dont_use
estimate_parasitics -placement

set_dont_touch [get_cells [link_cells]]

# The synchronisers' inputs cross between clocks that are asynchronous in function, where each
# bit must reach its first stage within 1 ns of the others, and a hold buffer for the shift
# trees' mismatch would break that. Their nets stay as they are, and any hold left on them in
# shift is reported.
set crossing_nets [lsort -unique [lmap pin [get_pins -hierarchical *stage1*/D] {get_full_name [get_nets -of_objects $pin]}]]
set_dont_touch [get_nets $crossing_nets]
puts "shift hold: [llength $crossing_nets] synchroniser input nets kept as they are"

report_checks -corner fast -path_delay min -format end
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_checks -corner fast -path_delay min -format end
unset_dont_touch [get_cells [link_cells]]
unset_dont_touch [get_nets $crossing_nets]

check_supplies
save_stage 4_cts
