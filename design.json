{
  "top": "ptm",
  "files": [
    "rtl/ptm_pkg.sv",
    "rtl/ptm.sv",
    "rtl/ptm_axil.sv",
    "rtl/ptm_clock_gate.sv",
    "rtl/ptm_deal.sv",
    "rtl/ptm_event_log.sv",
    "rtl/ptm_fit.sv",
    "rtl/ptm_histogram.sv",
    "rtl/ptm_ingest.sv",
    "rtl/ptm_regs.sv",
    "rtl/ptm_reset_control.sv",
    "rtl/ptm_reset_sync.sv",
    "rtl/ptm_snapshot_buffer.sv",
    "rtl/ptm_sram_256x128.sv",
    "rtl/ptm_sram_256x64.sv",
    "rtl/ptm_telemetry.sv",
    "rtl/ptm_tracker.sv",
    "rtl/ptm_unwrap.sv",
    "rtl/ptm_lane.sv",
    "rtl/ptm_lane_cordic_rotate.sv",
    "rtl/ptm_lane_cordic_vector.sv",
    "rtl/ptm_lane_derotate.sv",
    "rtl/ptm_lane_front.sv",
    "rtl/ptm_lane_log.sv",
    "rtl/ptm_lane_moments.sv",
    "rtl/ptm_lane_multiply.sv",
    "rtl/ptm_lane_reciprocal.sv",
    "rtl/ptm_lane_terms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_axil",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptm_tb",
    "files": [
      "tb/ptm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=lone",
      "+test=branch",
      "+test=phase_wrap",
      "+test=drift",
      "+test=host",
      "+test=events",
      "+test=extremes",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptm.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ptm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptm/config.mk",
    "sdc": [
      "constraints/ptm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
