set design frb_top
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {slow fast}
set modes {func shift}
set sdc_files {func {sdc/frb_top.func.sdc} shift {sdc/frb_top.shift.sdc}}
# rst_n and scan_out are bounded by max delays, scan_out stays tied until scan is inserted, and
# cap_clk carries the forwarded clock. check_setup counts all of them as missing port delays or
# unconstrained endpoints, so those two checks are left to sign-off, which accepts each.
set constraint_checks {-no_clock -loops -generated_clocks}

# hardened partition, from the partition build unless PARTITION_VIEWS points elsewhere
set partition frb_partition
set hardened [list $partition]
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne "" ? $::env(PARTITION_VIEWS) : "build/frb_partition/views"}]
# From the clock tree on the top reads the views with the partition's own insertion, written by
# flow/top/partition_estimate.py.
if {[info exists ::env(STAGE)] && $::env(STAGE) ni {2_floorplan 3_place}} {
    set partition_views $::env(BUILD)/partition_views
}

# pad ring
set io_views $kit_root/libs.ref/sg13g2_io
set bondpad bondpad_70x70
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# views beyond the kit's cells and SRAMs
set extra_lef [list $io_views/lef/sg13g2_io.lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$bondpad.lef \
    $partition_views/$partition.lef]
set extra_liberty [dict create \
    slow [list $io_views/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $partition_views/${partition}_slow.lib] \
    fast [list $io_views/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $partition_views/${partition}_fast.lib] \
    typical [list $io_views/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $partition_views/${partition}_typ.lib]]

# synthesis
set clock_period 8.695
set planned_cells 14000

# timing lines of their own: the sequencer's next address and its instruction fetch
set key_paths {
    next_address_loop {-from u_sequencer.instruction* -to u_sequencer.u_sram.u_macro/A_ADDR*}
    instruction_fetch {-from u_sequencer.u_sram.u_macro/A_CLK}
}

# floorplan
set io_length 180.0
# the released pinout, whose west and east pads stay where they are
set pinout_table doc/pinout.csv
set io_width 80.0
set seal_ring_gap 70.0
set bondpad_size 70.0
set core_ring_gap 35.0
# The strips leave 60 um between each event FIFO SRAM and its partition's event pins, since a
# narrower gap overflows in global routing, and the spine gives up the width.
set strip_width 330.0
set spine_width 490.0
set partition_channel 25.0
set link_band 45.0
set lane_column 40.0
set keepout_size 250.0
set macro_halo 10.0
set routing_layers {Metal2 Metal5}
set signal_rc_layers {Metal2 Metal3 Metal4 Metal5}
set clock_rc_layers {Metal4 Metal5}

# power
set ring_width 10.0
set ring_spacing 5.0
set rail_width 0.44
set strap_width 6.0
set strap_spacing 4.0
# TopMetal2 lines wider than 5 um that run side by side for more than 50 um stand 5 um apart
# (the kit's recommended rule TM2.bR)
set topmetal2_strap_spacing 5.0
set strap_pitch 75.6

# placement
# Ports end at pads, which must stay on the port nets, so they get no buffers. The capture link's
# outputs miss by some 4 ns against ideal clocks and are judged by the link window reports, so
# setup repair, which would resize and buffer the matched lanes, waits for the clock tree.
set place_density 0.55
set place_padding 1
set port_buffers 0
set scan_chains 1
# test_mode is held at 0 in function, which repair would take for a constant, and its net crosses
# the die to the partitions, clock muxes and reset bypasses. Its case moves onto the net's loads,
# with the clock muxes held by disabled arcs, so that repair can buffer the net. The scan_in pads'
# nets, held at 0 in function too, reach their chains' first flops across the die and are freed the
# same way.
set repair_free_inputs {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    u_pad_scan_in_0/p2c u_pad_scan_in_1/p2c u_pad_scan_in_2/p2c u_pad_scan_in_3/p2c}
set repair_free_nets {u_pad_test_mode/p2c 0}
set repair_setup 0

# strip and partition edge regions
# Each port's strip holds the port's own modules, and on port A the configuration FIFO, whose write
# side runs on fclk_a. The event FIFO goes whole, since its SRAM stands in the strip and its read
# side feeds the partition's outer edge. Every sink of the port's clock joins the strip besides.
set strip_modules {
    a {u_port_a u_event_fifo_a u_fclk_a_reset u_config_fifo}
    b {u_port_b u_event_fifo_b u_fclk_b_reset}
    c {u_port_c u_event_fifo_c u_fclk_c_reset}
    d {u_port_d u_event_fifo_d u_fclk_d_reset}
}
# spine registers that serve one partition alone, by the start of their names: its record queue, its
# horizon and its idle flag
set edge_registers {
    a {u_arbiter.g_queue[0].u_queue. u_horizon.horizon_a[ u_config_decoder.stream_idle_q[0]}
    b {u_arbiter.g_queue[1].u_queue. u_horizon.horizon_b[ u_config_decoder.stream_idle_q[1]}
    c {u_arbiter.g_queue[2].u_queue. u_horizon.horizon_c[ u_config_decoder.stream_idle_q[2]}
    d {u_arbiter.g_queue[3].u_queue. u_horizon.horizon_d[ u_config_decoder.stream_idle_q[3]}
}
set edge_region_utilization 0.4
# A cell that global placement leaves over a partition beside a strip must leave it through the
# spine or a channel, since the strip is a fence, so the legaliser searches up to 600 um.
set place_max_displacement 600

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 30
set clock_buffer_distance 150
set clock_trunk_step 500.0
set clock_balance_buffer sg13g2_buf_2
set clock_balance_step 0.1
set clock_balance_limit 20
# shift taps: the Gray pointers' first stages whose crossings set them, how far ahead of the
# crossings' balance the tree stage sets them, and the delay buffers that the closing round may add
# to trim them on the routed layout (flow/top/clocks.tcl, Gray crossings in shift)
set gray_stage_patterns {u_event_fifo_*.u_write_gray_sync.stage1* u_event_fifo_*.u_dropped_sync.stage1*
    u_port_*.u_read_gray_sync.stage1* u_config_fifo.u_write_gray_sync.stage1* u_config_fifo.u_read_gray_sync.stage1*
    u_record_fifo.u_write_gray_sync.stage1* u_record_fifo.u_read_gray_sync.stage1*}
# The lead is kept small, since core_clk takes all of it as delay behind the taps' branch points,
# where the two ends of a crossing do not share it.
set shift_tap_lead 0.15
set shift_tap_trim_limit 12
set hold_margin 0.05
set leaf_reach 50.0
# the furthest that a lone core_clk sink lies from its driver without a repeater
set core_leaf_reach 400.0
set leaf_buffer sg13g2_buf_8
# the furthest that a load of a core_clk strip tree net lies from its driver without a repeater
set branch_reach 400.0

# routing
# Metal2 carries the cells' pin access and keeps most of its tracks in reserve. The top's long
# wires run on Metal4 and Metal5.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Nets between a strip and the spine run round the partitions, far longer than placement's
# estimate, so loads and timing are repaired on the global routes and closed on the routed layout.
set repair_at_global_route 1
set repair_design_at_global_route 1
# The incremental route of the repaired nets takes a net straight across a partition, where every
# layer is blocked, and a full route takes it round, so every net is routed again after the repairs.
set full_route_after_repair 1
# Sign-off's extraction reads above the kit's, so loads and setup get margins at global route, where
# every net has routes and detailed routing follows. Large margins in the closing round disturb its
# routing.
set grt_slew_margin 30
set grt_cap_margin 30
set grt_setup_margin 0.15
set eco_stage 1
set eco_setup 1
# closing round margins, kept small so that its routing holds
set eco_cap_margin 15
set eco_hold_margin 0.05
set eco_setup_margin 0.1
# nets of any markers left by the round's routing are routed once more from their global routes
set eco_route_iterations 24
set eco_reroute_rounds 1
# The delay cells sit out the round's load repair with the weak buffers, since repair_design
# otherwise takes them for fanout buffers.
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Global routing leaves some overflow over the event FIFO SRAMs, where only Metal5 crosses, and the
# detailed router clears it. The incremental reroutes are bounded, since the default congestion
# rounds run for a long time on that overflow.
set route_iterations 10
# Detailed routing stops at 30 passes, since the closing round routes the layout again and reroutes
# the nets of any markers left (eco_reroute_rounds).
set route_end_iterations 30
set incremental_route_args {-congestion_iterations 3 -allow_congestion}
set antenna_rounds 1
set antenna_args {-allow_congestion}

# layouts beyond the kit's cells and SRAMs
set extra_gds [list $io_views/gds/sg13g2_io.gds $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/$bondpad.gds \
    build/frb_partition/6_final.gds]

# clock muxes, each with the clock it passes in function
set clock_muxes {
    u_fclk_a_mux.u_cell fclk_a
    u_fclk_b_mux.u_cell fclk_b
    u_fclk_c_mux.u_cell fclk_c
    u_fclk_d_mux.u_cell fclk_d
    u_mclk_mux.u_cell mclk
}

# capture link launch cells and their leaf level on the mclk root
set link_launch_cells [list u_cap_clock.u_cell u_capture_link.cap_valid]
for {set i 0} {$i < 16} {incr i} {
    lappend link_launch_cells u_capture_link.cap_data\[$i\]
}
# The launch flops stay plain flops outside the chains, since a scan flop's slower clock-to-output
# and the chain's wire on Q would use up the lanes' margin at the pads.
set scan_excluded [lmap name [lrange $link_launch_cells 1 end] {string map {[ \\[ ] \\]} $name}]
set link_band_buffer sg13g2_buf_16
set link_leaf_buffer sg13g2_buf_8
set link_leaf_fanout 6
set cap_clock_cell sg13g2_inv_4
set link_lead_buffer sg13g2_buf_2
# each lane's pad driven through these two cells, a falling edge slowed in both (flow/top/cts.tcl)
set link_lane_trim {sg13g2_nor3_2 sg13g2_nand2_2}
# receive lane trim, three pairs for the pads' edge difference at both corners (flow/top/cts.tcl)
set rx_lane_trim {sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_nand3_1 sg13g2_nor3_1}
set lane_trim_offset 15.0
# delay buffers ahead of cap_clk, the count read off the link window reports at both corners
set link_lead_stages 8

# timing
# The capture link's outputs are judged against cap_clk at the pins, which ideal clocks can't show,
# so the timing summary leaves them to the link window reports.
set timing_excluded_ports {cap_data* cap_valid}

# interface reports
set lane_spread_limit 0.4
set gray_skew_limit 1.0
