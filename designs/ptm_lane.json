{
  "top": "ptm_lane",
  "files": [
    "rtl/ptm_pkg.sv",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptm_tb",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ptm.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptm_lane/config.mk",
    "sdc": [
      "constraints/ptm_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
