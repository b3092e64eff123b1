{
  "top": "gedrite_sec",
  "files": [
    "build/four_lanes/rtl/gedrite_sec_pkg.sv",
    "build/four_lanes/rtl/gs_booth_multiplier.sv",
    "build/four_lanes/rtl/gs_clock_gate.sv",
    "build/four_lanes/rtl/gs_corrector_lane.sv",
    "build/four_lanes/rtl/gs_field_grid.sv",
    "build/four_lanes/rtl/gs_front_end.sv",
    "build/four_lanes/rtl/gs_fusion.sv",
    "build/four_lanes/rtl/gs_grid_ram.sv",
    "build/four_lanes/rtl/gs_kalman_axis.sv",
    "build/four_lanes/rtl/gs_kalman_engine.sv",
    "build/four_lanes/rtl/gs_kalman_pairing.sv",
    "build/four_lanes/rtl/gs_multiplier.sv",
    "build/four_lanes/rtl/gs_output.sv",
    "build/four_lanes/rtl/gs_predictor.sv",
    "build/four_lanes/rtl/gs_queue_ram.sv",
    "build/four_lanes/rtl/gs_recip_seed.sv",
    "build/four_lanes/rtl/gs_release.sv",
    "build/four_lanes/rtl/gs_reset_sync.sv",
    "build/four_lanes/rtl/gs_reset_edge.sv",
    "build/four_lanes/rtl/gs_sensor_link.sv",
    "build/four_lanes/rtl/gs_settle.sv",
    "build/four_lanes/rtl/gs_shot_datapath.sv",
    "build/four_lanes/rtl/gs_shot_queue.sv",
    "build/four_lanes/rtl/gs_sync.sv",
    "build/four_lanes/rtl/gs_timebase.sv",
    "build/four_lanes/rtl/gedrite_sec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "build/four_lanes/tb/gedrite_sec_tb_pkg.sv",
      "build/four_lanes/tb/gedrite_sec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/four_lanes"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +sns_phase_ns=4.2",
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
  "model": "build/four_lanes/model/gedrite_sec.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
