{
  "top": "rename_tile",
  "files": [
    "rtl/rename_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/rename_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rename_unit_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/rename_free_list.sv",
      "rtl/rename_checkpoints.sv",
      "rtl/rename_dispatch_queue.sv",
      "rtl/rename_axi_regs.sv",
      "rtl/rename_merge_column.sv",
      "rtl/rename_unit.sv",
      "tb/rename_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=intonly",
      "+test=directed",
      "+test=flush +seed=1",
      "+test=backpressure +seed=2",
      "+test=exhaust +seed=3",
      "+test=retire +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_axi +seed=6",
      "+test=reset_both +seed=7",
      "+test=axi +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rename_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rename_tile/config.mk",
    "sdc": [
      "flow/rename_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
