{
  "top": "kerkrade_cmp",
  "files": [
    "build/eco1/src/rtl/cmp_sync.sv",
    "build/eco1/src/rtl/cmp_reset_sync.sv",
    "build/eco1/src/rtl/cmp_clock_gate.sv",
    "build/eco1/src/rtl/cmp_sram_256x128.sv",
    "build/eco1/src/rtl/cmp_sram_256x64.sv",
    "build/eco1/src/rtl/cmp_lane_buffer.sv",
    "build/eco1/src/rtl/cmp_skew_store.sv",
    "build/eco1/src/rtl/cmp_deskew.sv",
    "build/eco1/src/rtl/cmp_read_mux_stage.sv",
    "build/eco1/src/rtl/cmp_ref_stream.sv",
    "build/eco1/src/rtl/cmp_mask_stream.sv",
    "build/eco1/src/rtl/cmp_window.sv",
    "build/eco1/src/rtl/cmp_compare_array.sv",
    "build/eco1/src/rtl/cmp_resync.sv",
    "build/eco1/src/rtl/cmp_trigger.sv",
    "build/eco1/src/rtl/cmp_event_log.sv",
    "build/eco1/src/rtl/cmp_ahb_slave.sv",
    "build/eco1/src/rtl/cmp_ahb_bridge.sv",
    "build/eco1/src/rtl/cmp_regs.sv",
    "build/eco1/src/rtl/kerkrade_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerkrade_cmp_tb",
    "files": [
      "build/eco1/src/model/kerkrade_cmp_model_pkg.sv",
      "build/eco1/src/tb/kerkrade_cmp_tb_stimulus_pkg.sv",
      "build/eco1/src/tb/kerkrade_cmp_tb_ahb_pkg.sv",
      "build/eco1/src/tb/kerkrade_cmp_tb_lane.sv",
      "build/eco1/src/tb/kerkrade_cmp_tb_ahb.sv",
      "build/eco1/src/tb/kerkrade_cmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=skew8,segmented",
      "+test=skew14,lost_marker",
      "+test=slips,enable",
      "+test=trigger,rearm",
      "+test=settle,holdoff_bubble",
      "+test=ahb,time_latch",
      "+test=reset_core,bridge_reset",
      "+test=reset_ahb,holdoff_storm",
      "+test=reset_lane",
      "+test=reset_all,holdoff_end",
      "+test=wander,timestamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/kerkrade_cmp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kerkrade_cmp_func.sdc",
      "constraints/kerkrade_cmp_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
