# TILE BLACK BOX
# slang leaves the tile's local parameters on each black-box instance, and the
# Verilog reader of OpenROAD cannot read a parameterized instance, so they go.
set dump [tee -q -s result.string dump t:rename_tile]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:rename_tile
}

# MERGE COLUMNS
# Each column of the result merge is kept as a module so that synthesis cannot
# rebalance the west-to-east OR chain into one tree in the middle of the spine.
# slang names each instance's module apart, hence the pattern.
setattr -mod -set keep_hierarchy 1 rename_merge_column*
