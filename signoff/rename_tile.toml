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
