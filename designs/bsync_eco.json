{
  "top": "bsync",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/tap.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/input_stage.sv",
    "build/eco/src/rtl/sample_buffer.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/ml_search.sv",
    "build/eco/src/rtl/burst_control.sv",
    "build/eco/src/rtl/interpolator.sv",
    "build/eco/src/rtl/trellis.sv",
    "build/eco/src/rtl/timing_detector.sv",
    "build/eco/src/rtl/refinement.sv",
    "build/eco/src/rtl/output_queue.sv",
    "build/eco/src/rtl/bsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsync_tb",
    "files": [
      "build/eco/src/tb/bsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=single",
      "+test=noburst",
      "+test=short_stale",
      "+test=overlong",
      "+test=backpressure",
      "+test=slow_input",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tap",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/bsync_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
