{
  "top": "hsr_top",
  "files": [
    "build/eco/source/rtl/hsr_pkg.sv",
    "build/eco/source/rtl/hsr_clock_gate.sv",
    "build/eco/source/rtl/hsr_clock_mux.sv",
    "build/eco/source/rtl/hsr_ctrl.sv",
    "build/eco/source/rtl/hsr_drain.sv",
    "build/eco/source/rtl/hsr_drain_column.sv",
    "build/eco/source/rtl/hsr_evaluator.sv",
    "build/eco/source/rtl/hsr_fifo.sv",
    "build/eco/source/rtl/hsr_plane.sv",
    "build/eco/source/rtl/hsr_prim_in.sv",
    "build/eco/source/rtl/hsr_regs.sv",
    "build/eco/source/rtl/hsr_reset_sync.sv",
    "build/eco/source/rtl/hsr_resolver.sv",
    "build/eco/source/rtl/hsr_setup.sv",
    "build/eco/source/rtl/hsr_spine.sv",
    "build/eco/source/rtl/hsr_sync.sv",
    "build/eco/source/rtl/hsr_tile.sv",
    "build/eco/source/rtl/hsr_tile_drain.sv",
    "build/eco/source/rtl/hsr_tile_in.sv",
    "build/eco/source/rtl/hsr_visible_count.sv",
    "build/eco/source/rtl/hsr_top.sv"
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
      "build/eco/source/tb/hsr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases/workload.cmd",
      "build/eco/source/tests/cases/workload.disp",
      "build/eco/source/tests/cases/workload.depth",
      "build/eco/source/tests/cases/random_seed1.cmd",
      "build/eco/source/tests/cases/random_seed1.disp",
      "build/eco/source/tests/cases/random_seed1.depth",
      "build/eco/source/tests/cases/random_seed2.cmd",
      "build/eco/source/tests/cases/random_seed2.disp",
      "build/eco/source/tests/cases/random_seed2.depth",
      "build/eco/source/tests/cases/regs.cmd",
      "build/eco/source/tests/cases/regs.disp",
      "build/eco/source/tests/cases/regs.depth",
      "build/eco/source/tests/cases/resets.cmd",
      "build/eco/source/tests/cases/resets.disp",
      "build/eco/source/tests/cases/resets.depth",
      "build/eco/source/tests/cases/edges.cmd",
      "build/eco/source/tests/cases/edges.disp",
      "build/eco/source/tests/cases/edges.depth",
      "build/eco/source/tests/cases/capture.cmd",
      "build/eco/source/tests/cases/capture.disp",
      "build/eco/source/tests/cases/capture.depth",
      "build/eco/source/tests/cases/stalls.cmd",
      "build/eco/source/tests/cases/stalls.disp",
      "build/eco/source/tests/cases/stalls.depth",
      "build/eco/source/tests/cases/count.cmd",
      "build/eco/source/tests/cases/count.disp",
      "build/eco/source/tests/cases/count.depth"
    ],
    "seconds": 8,
    "plusargs": {
      "test=workload": "+test=workload +cases=build/eco/source/tests/cases",
      "test=random,seed=1": "+test=random +seed=1 +cases=build/eco/source/tests/cases",
      "test=random,seed=2": "+test=random +seed=2 +cases=build/eco/source/tests/cases",
      "test=regs": "+test=regs +cases=build/eco/source/tests/cases",
      "test=resets": "+test=resets +cases=build/eco/source/tests/cases",
      "test=edges": "+test=edges +cases=build/eco/source/tests/cases",
      "test=capture": "+test=capture +cases=build/eco/source/tests/cases",
      "test=stalls": "+test=stalls +cases=build/eco/source/tests/cases",
      "test=count": "+test=count +cases=build/eco/source/tests/cases"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/hsr_model.py",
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
