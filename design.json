{
  "top": "bonham_mpd",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/cfg_bus.sv",
    "rtl/ts_hop.sv",
    "rtl/ingress.sv",
    "rtl/pfb.sv",
    "rtl/fft8.sv",
    "rtl/frame_pacer.sv",
    "rtl/history.sv",
    "rtl/lane_angle.sv",
    "rtl/corr_lane.sv",
    "rtl/chain_slice.sv",
    "rtl/event_merge.sv",
    "rtl/bonham_mpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bonham_mpd_tb",
    "files": [
      "tb/bonham_tb_pkg.sv",
      "tb/bonham_mpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=all_channels",
      "+test=centres",
      "+test=silent",
      "+test=core_reset",
      "+test=queue_full",
      "+test=backpressure",
      "+test=passthrough",
      "+test=config",
      "+test=frozen_config",
      "+test=record_fields",
      "+test=queue_head"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mpd.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bonham_mpd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_15_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
