{
  "top": "gedrite_sec",
  "files": [
    "build/133mhz/rtl/gedrite_sec_pkg.sv",
    "build/133mhz/rtl/gs_booth_multiplier.sv",
    "build/133mhz/rtl/gs_clock_gate.sv",
    "build/133mhz/rtl/gs_corrector_lane.sv",
    "build/133mhz/rtl/gs_field_grid.sv",
    "build/133mhz/rtl/gs_front_end.sv",
    "build/133mhz/rtl/gs_fusion.sv",
    "build/133mhz/rtl/gs_grid_ram.sv",
    "build/133mhz/rtl/gs_kalman_axis.sv",
    "build/133mhz/rtl/gs_kalman_engine.sv",
    "build/133mhz/rtl/gs_kalman_pairing.sv",
    "build/133mhz/rtl/gs_multiplier.sv",
    "build/133mhz/rtl/gs_output.sv",
    "build/133mhz/rtl/gs_predictor.sv",
    "build/133mhz/rtl/gs_queue_ram.sv",
    "build/133mhz/rtl/gs_recip_seed.sv",
    "build/133mhz/rtl/gs_release.sv",
    "build/133mhz/rtl/gs_reset_sync.sv",
    "build/133mhz/rtl/gs_reset_edge.sv",
    "build/133mhz/rtl/gs_sensor_link.sv",
    "build/133mhz/rtl/gs_settle.sv",
    "build/133mhz/rtl/gs_shot_datapath.sv",
    "build/133mhz/rtl/gs_shot_queue.sv",
    "build/133mhz/rtl/gs_sync.sv",
    "build/133mhz/rtl/gs_timebase.sv",
    "build/133mhz/rtl/gedrite_sec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "sns_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sns_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gedrite_sec_tb",
    "files": [
      "build/133mhz/tb/gedrite_sec_tb_pkg.sv",
      "build/133mhz/tb/gedrite_sec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/133mhz"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +sns_phase_ns=3.784",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+4",
      "+test=collisions",
      "+test=saturation",
      "+test=backpressure",
      "+test=extremes",
      "+test=review",
      "+test=sample_timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/133mhz/model/gedrite_sec.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/133mhz/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_rate_mshot_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
