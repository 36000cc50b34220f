{
  "top": "frb_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/scan_enable_gate.sv",
    "rtl/lib/bit_synchronizer.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_2p_512x16.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/partition/span_window.sv",
    "rtl/partition/span_history.sv",
    "rtl/partition/context_unit.sv",
    "rtl/partition/record_packer.sv",
    "rtl/partition/frb_partition.sv",
    "rtl/top/cap_clock_driver.sv",
    "rtl/top/capture_link.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/config_fifo.sv",
    "rtl/top/event_fifo.sv",
    "rtl/top/flow_stack.sv",
    "rtl/top/horizon_unit.sv",
    "rtl/top/port_receiver.sv",
    "rtl/top/record_arbiter.sv",
    "rtl/top/record_fifo.sv",
    "rtl/top/record_queue.sv",
    "rtl/top/shadow_sequencer.sv",
    "rtl/top/soft_reset_requester.sv",
    "rtl/top/soft_reset_responder.sv",
    "rtl/top/frb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fclk_a",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fclk_b",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fclk_c",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fclk_d",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "mclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "frb_tb",
    "files": [
      "rtl/lib/clock_gate.sv",
      "rtl/lib/scan_enable_gate.sv",
      "tb/frb_tb_pkg.sv",
      "tb/frb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=history",
      "+test=wrap",
      "+test=wrap_burst",
      "+test=silent_port",
      "+test=overflow",
      "+test=config",
      "+test=chip_reset",
      "+test=soft_reset",
      "+test=flow",
      "+test=cases +cases=basic,drain,flowctl,history,restart,wrap"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10
  },
  "spec": "doc/interface.rst",
  "model": "model/frb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "frb_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "sdc/frb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mrecords_per_s",
    "claimed": 25.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
