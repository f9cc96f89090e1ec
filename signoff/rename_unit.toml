include = "signoff/rename_unit.limits.toml"
design = "designs/rename_unit.json"

[files]
synth = "build/rename_unit/results/1_synth.v"
odb = "build/rename_unit/results/6_final.odb"
gds = "build/rename_unit/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rename_unit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rename_unit/shift.sdc"]

[[macro]]
name = "rename_tile"
lef = "build/rename_tile/views/rename_tile.lef"
gds = "build/rename_tile/results/6_final.gds"
lib = { slow = "build/rename_tile/views/rename_tile_slow.lib", fast = "build/rename_tile/views/rename_tile_fast.lib", typical = "build/rename_tile/views/rename_tile_typical.lib" }
