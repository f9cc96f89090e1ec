{
  "top": "rename_unit",
  "files": [
    "rtl/rename_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/rename_tile.sv",
    "rtl/rename_free_list.sv",
    "rtl/rename_checkpoints.sv",
    "rtl/rename_dispatch_queue.sv",
    "rtl/rename_axi_regs.sv",
    "rtl/rename_merge_column.sv",
    "rtl/rename_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rename_unit_tb",
    "files": [
      "tb/rename_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "rename_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rename_unit/config.mk",
    "sdc": [
      "flow/rename_unit/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
