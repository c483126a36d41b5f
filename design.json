{
  "top": "bsync",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/input_stage.sv",
    "rtl/sample_buffer.sv",
    "rtl/corr_lane.sv",
    "rtl/correlator.sv",
    "rtl/ml_search.sv",
    "rtl/burst_control.sv",
    "rtl/interpolator.sv",
    "rtl/trellis.sv",
    "rtl/timing_detector.sv",
    "rtl/refinement.sv",
    "rtl/output_queue.sv",
    "rtl/bsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.40,
      "target_ns": 7.40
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
      "tb/bsync_tb.sv"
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
  "model": "model/bsync_model.py",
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
