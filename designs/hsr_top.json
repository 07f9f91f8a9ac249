{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_clock_mux.sv",
    "rtl/hsr_ctrl.sv",
    "rtl/hsr_drain.sv",
    "rtl/hsr_drain_column.sv",
    "rtl/hsr_evaluator.sv",
    "rtl/hsr_fifo.sv",
    "rtl/hsr_plane.sv",
    "rtl/hsr_prim_in.sv",
    "rtl/hsr_regs.sv",
    "rtl/hsr_reset_sync.sv",
    "rtl/hsr_resolver.sv",
    "rtl/hsr_setup.sv",
    "rtl/hsr_spine.sv",
    "rtl/hsr_sync.sv",
    "rtl/hsr_tile.sv",
    "rtl/hsr_tile_drain.sv",
    "rtl/hsr_tile_in.sv",
    "rtl/hsr_visible_count.sv",
    "rtl/hsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsr_top_tb",
    "files": [
      "tb/hsr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.cmd",
      "tests/cases/workload.disp",
      "tests/cases/workload.depth",
      "tests/cases/random_seed1.cmd",
      "tests/cases/random_seed1.disp",
      "tests/cases/random_seed1.depth",
      "tests/cases/random_seed2.cmd",
      "tests/cases/random_seed2.disp",
      "tests/cases/random_seed2.depth",
      "tests/cases/regs.cmd",
      "tests/cases/regs.disp",
      "tests/cases/regs.depth",
      "tests/cases/resets.cmd",
      "tests/cases/resets.disp",
      "tests/cases/resets.depth",
      "tests/cases/edges.cmd",
      "tests/cases/edges.disp",
      "tests/cases/edges.depth",
      "tests/cases/capture.cmd",
      "tests/cases/capture.disp",
      "tests/cases/capture.depth",
      "tests/cases/stalls.cmd",
      "tests/cases/stalls.disp",
      "tests/cases/stalls.depth",
      "tests/cases/count.cmd",
      "tests/cases/count.disp",
      "tests/cases/count.depth"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=regs",
      "+test=resets",
      "+test=edges",
      "+test=capture",
      "+test=stalls",
      "+test=count",
      "+test=read_sweep",
      "+test=shift_resume"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsr_model.py",
  "macros": [
    "fakeram7_256x34",
    "hsr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsr_top/config.mk",
    "sdc": [
      "constraints/hsr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_views_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
