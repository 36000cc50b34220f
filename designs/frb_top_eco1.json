{
  "top": "frb_top",
  "files": [
    "build/frb_top_eco1/src/rtl/lib/bit_synchronizer.sv",
    "build/frb_top_eco1/src/rtl/lib/clock_mux.sv",
    "build/frb_top_eco1/src/rtl/lib/reset_synchronizer.sv",
    "build/frb_top_eco1/src/rtl/lib/sram_1p_512x64.sv",
    "build/frb_top_eco1/src/rtl/lib/sram_2p_256x32.sv",
    "build/frb_top_eco1/src/rtl/lib/sram_2p_512x16.sv",
    "build/frb_top_eco1/src/rtl/lib/sram_2p_512x32.sv",
    "build/frb_top_eco1/src/rtl/partition/span_window.sv",
    "build/frb_top_eco1/src/rtl/partition/span_history.sv",
    "build/frb_top_eco1/src/rtl/partition/context_unit.sv",
    "build/frb_top_eco1/src/rtl/partition/record_packer.sv",
    "build/frb_top_eco1/src/rtl/partition/frb_partition.sv",
    "build/frb_top_eco1/src/rtl/top/cap_clock_driver.sv",
    "build/frb_top_eco1/src/rtl/top/capture_link.sv",
    "build/frb_top_eco1/src/rtl/top/config_decoder.sv",
    "build/frb_top_eco1/src/rtl/top/config_fifo.sv",
    "build/frb_top_eco1/src/rtl/top/event_fifo.sv",
    "build/frb_top_eco1/src/rtl/top/flow_stack.sv",
    "build/frb_top_eco1/src/rtl/top/horizon_unit.sv",
    "build/frb_top_eco1/src/rtl/top/port_receiver.sv",
    "build/frb_top_eco1/src/rtl/top/record_arbiter.sv",
    "build/frb_top_eco1/src/rtl/top/record_fifo.sv",
    "build/frb_top_eco1/src/rtl/top/record_queue.sv",
    "build/frb_top_eco1/src/rtl/top/shadow_sequencer.sv",
    "build/frb_top_eco1/src/rtl/top/soft_reset_requester.sv",
    "build/frb_top_eco1/src/rtl/top/soft_reset_responder.sv",
    "build/frb_top_eco1/src/rtl/top/frb_top.sv"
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
      "build/frb_top_eco1/src/tb/frb_tb_pkg.sv",
      "build/frb_top_eco1/src/tb/frb_tb.sv"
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
