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
# Gray bit must reach its first stage within 1 ns of leaving its register (sdc/frb_top.func.sdc,
# Gray codes). In shift the crossing is a path on one clock, and its hold depends on how the
# shift trees meet. Repair here sees the same 1 ns bound, so that a hold buffer goes in only where
# the bound still holds, and repair of hold keeps every setup check met.
set gray_first_stages [get_pins [list \
    u_event_fifo_*.u_write_gray_sync.stage1*/D \
    u_event_fifo_*.u_dropped_sync.stage1*/D \
    u_port_*.u_read_gray_sync.stage1*/D \
    u_config_fifo.u_write_gray_sync.stage1*/D \
    u_config_fifo.u_read_gray_sync.stage1*/D \
    u_record_fifo.u_write_gray_sync.stage1*/D \
    u_record_fifo.u_read_gray_sync.stage1*/D]]
set_max_delay 1.0 -ignore_clock_latency -to $gray_first_stages
puts "shift hold: [llength $gray_first_stages] Gray first stages held to 1 ns"

report_checks -corner fast -path_delay min -format end
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_checks -corner fast -path_delay min -format end
unset_dont_touch [get_cells [link_cells]]

check_supplies
save_stage 4_cts
