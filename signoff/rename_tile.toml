include = "signoff/rename_tile.limits.toml"
design = "designs/rename_tile.json"

[files]
synth = "build/rename_tile/results/1_synth.v"
odb = "build/rename_tile/results/6_final.odb"
gds = "build/rename_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rename_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rename_tile/shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in the plan, section on tile port budgets.
# The group fields that come straight from the top's D register take 0.45 T,
# and the entries and checkpoint ID from stage A's tag select take 0.60 T.
[[timing.port]]
name = ["grp_valid", "grp_load", "grp_src_valid*", "grp_src_reg*", "grp_dst_valid*", "grp_dst_reg*", "grp_checkpoint"]
modes = ["func"]
input_ns = [0.0, 0.5]

# The minimum delays of the entries, the checkpoint ID and rst_n are the
# earliest arrivals that the top delivers, less the margin for its port
# register skew and a rebuild, from the plan's tile budgets, in both modes.
[[timing.port]]
name = ["grp_dst_entry*", "grp_checkpoint_id*"]
modes = ["func"]
input_ns = [0.014, 0.667]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.052, 0.333]

[[timing.port]]
name = ["restore_*", "commit_*", "class_active", "tile_id*"]
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["grp_dst_entry*", "grp_checkpoint_id*"]
modes = ["shift"]
input_ns = [0.014, 5.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.052, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# INPUT CLOCK GATE
# The input gate's enable shows at no port of the unit, so this build of the
# bench binds a probe into the kit's clock gate cells and checks every tile's
# input gate in a mixed, an integer-only and the directed run. The bench's
# own runs and the netlist runs build it without the probe.
[[extra_bench]]
top = "rename_unit_tb"
files = [
  "rtl/reset_sync.sv",
  "rtl/rename_free_list.sv",
  "rtl/rename_checkpoints.sv",
  "rtl/rename_dispatch_queue.sv",
  "rtl/rename_axi_regs.sv",
  "rtl/rename_merge_column.sv",
  "rtl/rename_unit.sv",
  "tb/tile_input_gates.sv",
  "tb/rename_unit_tb.sv",
]
defines = ["TILE_INPUT_GATES"]
plusargs = ["+test=workload", "+test=intonly", "+test=directed"]

# ROOT CLOCK GATE
# The root gate and the gates below it show at no port of the unit either,
# so this build binds a probe of its own into the clock gate cells. In every
# run no gate below a closed root may be open but the checkpoint ID gate,
# the root must be open whenever the ports or the core reset need the tile,
# and a stopped tile may wake only for its class or a restore. Each run
# prints every tile's share of cycles with the root open.
[[extra_bench]]
top = "rename_unit_tb"
files = [
  "rtl/reset_sync.sv",
  "rtl/rename_free_list.sv",
  "rtl/rename_checkpoints.sv",
  "rtl/rename_dispatch_queue.sv",
  "rtl/rename_axi_regs.sv",
  "rtl/rename_merge_column.sv",
  "rtl/rename_unit.sv",
  "tb/tile_root_gates.sv",
  "tb/rename_unit_tb.sv",
]
defines = ["TILE_ROOT_GATES"]
plusargs = [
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
  "+test=axi +seed=8",
]

# SCAN
# The placement stage swaps every flop for SDFH and stitches two chains by
# location, so the RTL's tied-off scan outputs are rewired in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after global placement"
