set design frb_partition
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {slow fast}
set modes {func shift}
set sdc_files {func {sdc/frb_partition.sdc} shift {sdc/frb_partition.sdc}}
set constraint_checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}

# no pads or hardened blocks
set extra_lef {}
set extra_liberty {slow {} fast {} typical {}}
set hardened {}

# synthesis
set clock_period 8.695
set sram_access 5.6
set planned_cells 16000

# a timing line of its own: the binary search step, from the start-cycle read back to its address
set key_paths {
    history_search_loop {-from u_history.u_start_ram.u_macro/B_CLK -to u_history.u_start_ram.u_macro/B_ADDR*}
}

# floorplan
set utilization 0.52
set core_margin {4.8 3.78}
set north_sram u_history.u_start_ram.u_macro
set south_sram u_history.u_body_ram.u_macro
set macro_halo 20.0
set macro_side_halo 10.0
set outer_edge west
set inner_edge east
set outer_ports {event_valid event_ready event_dropped event_cycle* event_mask* stream_empty port_reset}
set inner_ports {
    record_valid record_ready record_data*
    span_ready span_wait stream_idle nocontext_count* port_horizon*
    core_clk rst_n test_mode scan_en scan_in scan_out
    span_valid span_data*
    run_start port_enable part_id* tester_horizon* lag*
}
set pin_layer Metal3
set pin_pitch 2.52
set routing_layers {Metal2 Metal4}
set signal_rc_layers {Metal2 Metal3}
set clock_rc_layers {Metal3 Metal4}

# power
set supply_layer TopMetal1
set rail_width 0.44
set strap_width 2.2
set strap_spacing 2.0
set strap_pitch 50.4
set macro_strap_width 2.0
set macro_strap_pitch 22.68

# placement
set place_density 0.62
set place_padding 0
set port_buffers 1
set repair_setup 1
set scan_chains 1
set scan_column_width 28.8
set repair_free_inputs {scan_en}

# clock tree and repair
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05

# routing
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set repair_at_global_route 1

# closing round on the routed layout's parasitics
set eco_stage 1
set eco_cap_margin 15
set eco_hold_margin 0.08
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# timing
set timing_excluded_ports {}
