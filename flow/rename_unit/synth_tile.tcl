# TILE BLACK BOX
# slang leaves the tile's local parameters on each black-box instance, and the
# Verilog reader of OpenROAD cannot read a parameterized instance, so they go.
set dump [tee -q -s result.string dump t:rename_tile]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:rename_tile
}
