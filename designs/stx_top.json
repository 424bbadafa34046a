{
  "top": "stx_top",
  "files": [
    "rtl/stx_pkg.sv",
    "rtl/stx_recip.sv",
    "rtl/stx_icg.sv",
    "rtl/stx_sync.sv",
    "rtl/stx_rst_sync.sv",
    "rtl/stx_sram_prefix.sv",
    "rtl/stx_sram_bt.sv",
    "rtl/stx_sram_ground.sv",
    "rtl/stx_sram_queue.sv",
    "rtl/stx_tile*.sv",
    "rtl/stx_hub*.sv",
    "rtl/stx_feeder*.sv",
    "rtl/stx_backtrack.sv",
    "rtl/stx_writer.sv",
    "rtl/stx_queue.sv",
    "rtl/stx_ahb.sv",
    "rtl/stx_regs.sv",
    "rtl/stx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "comp_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "comp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stx_tb",
    "files": [
      "tb/stx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=consecutive",
      "+test=flat +seed=3",
      "+test=saturate +seed=4",
      "+test=settings +seed=5",
      "+test=workload",
      "+test=height1 +seed=7",
      "+test=reset_comp +seed=8",
      "+test=reset_fab +seed=9",
      "+test=reset_both +seed=10",
      "+test=bridge +seed=11",
      "+test=backpressure +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "stx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stx_top/config.mk",
    "sdc": [
      "constraints/stx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_column",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
