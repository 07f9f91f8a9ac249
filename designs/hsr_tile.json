{
  "top": "hsr_tile",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_evaluator.sv",
    "rtl/hsr_tile_in.sv",
    "rtl/hsr_tile_drain.sv",
    "rtl/hsr_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "hsr_tile_tb",
    "files": ["tb/hsr_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fields",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hsr_tile_tb.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/hsr_tile/config.mk", "sdc": ["constraints/hsr_tile_func.sdc"]},
  "goal": {"figure": "bench_token_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
