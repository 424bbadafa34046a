{
  "top": "stx_tile",
  "files": [
    "rtl/stx_pkg.sv",
    "rtl/stx_recip.sv",
    "rtl/stx_icg.sv",
    "rtl/stx_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "stx_tb",
    "files": [
      "rtl/stx_sync.sv",
      "rtl/stx_rst_sync.sv",
      "rtl/stx_sram_prefix.sv",
      "rtl/stx_sram_bt.sv",
      "rtl/stx_sram_ground.sv",
      "rtl/stx_sram_queue.sv",
      "rtl/stx_hub*.sv",
      "rtl/stx_feeder*.sv",
      "rtl/stx_backtrack.sv",
      "rtl/stx_writer.sv",
      "rtl/stx_queue.sv",
      "rtl/stx_ahb.sv",
      "rtl/stx_regs.sv",
      "rtl/stx_top.sv",
      "tb/stx_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=consecutive",
      "+test=saturate +seed=4",
      "+test=workload",
      "+test=reset_fab +seed=9",
      "+test=flat +cases=tests/cases/precision"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/stx_tile/config.mk", "sdc": ["constraints/stx_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
