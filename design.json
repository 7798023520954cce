{
  "top": "ptm",
  "files": [
    "rtl/ptm_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_axil", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axil_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ptm_tb",
    "files": ["tb/ptm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=sustained"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptm.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "ptm_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/ptm/config.mk", "sdc": ["constraints/ptm_func.sdc"]},
  "goal": {"figure": "bench_snapshot_cycles", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
