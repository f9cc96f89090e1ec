# LIBRARIES
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}

# NETLISTS
read_verilog $::env(STUBS)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rename_unit

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $::env(TILES) {
  if {[get_cells -quiet $tile] eq ""} {
    error "rename_unit has no instance $tile"
  }
  read_spef -path $tile $::env(TILE_SPEF)
}

# CONSTRAINTS
# The SDC leaves the clocks ideal, as the flow needs before the trees are
# built. Netlists that hold their trees are read with propagated clocks.
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
puts "ACTIVITY BEGIN"
report_activity_annotation
puts "ACTIVITY END"
report_activity_annotation -report_unannotated > $::env(UNANNOTATED)

# POWER
puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"
puts "TILES BEGIN"
report_power -instances [get_cells $::env(TILES)] -digits 6
puts "TILES END"
report_power -digits 6 > $::env(REPORT)
