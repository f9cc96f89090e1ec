# Power of the routed top by location and kind of cell, for one bench run.

# DESIGN
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_verilog $::env(STUBS)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rename_unit
read_spef $::env(TOP_SPEF)
foreach tile $::env(TILES) {
  read_spef -path $tile $::env(TILE_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_vcd -scope $::env(SCOPE) $::env(VCD)

# GROUPS
# Tiles 0 to 3 hold the integer registers and tiles 4 to 7 the vector ones.
# Clock buffers are told by the names that the tree builder and the flow's
# clock scripts give them.
proc cell_kind {leaf master} {
  if {[string match hold* $leaf]} {
    return hold
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^(clkbuf|clknet|delaybuf|clk_|tile_clock)|_clock_buffer$} $leaf]} {
    return clock_buffer
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  if {[regexp {^(input|output)[0-9]+$} $leaf]} {
    return port_buffer
  }
  if {[regexp {^(TAP|FILL|DECAP|TIE)} $master]} {
    return physical
  }
  return logic
}

set scene [sta::cmd_scene]
set total 0.0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master eq "rename_tile"} {
    continue
  }
  set name [get_full_name $inst]
  set place top
  set leaf $name
  if {[regexp {^u_tile_([0-9])/(.*)$} $name -> number leaf]} {
    set place [expr {$number < 4 ? "integer_tiles" : "vector_tiles"}]
  }
  set key $place,[cell_kind $leaf $master]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {![info exists sum($key)]} {
    set sum($key) 0.0
    set count($key) 0
  }
  set sum($key) [expr {$sum($key) + $power}]
  incr count($key)
  set total [expr {$total + $power}]
}

# REPORT
puts [format "%-14s %-13s %7s %9s" place kind cells mW]
foreach key [lsort [array names sum]] {
  lassign [split $key ,] place kind
  puts [format "%-14s %-13s %7d %9.3f" $place $kind $count($key) [expr {$sum($key) * 1e3}]]
}
puts [format "%-14s %-13s %7s %9.3f" total "" "" [expr {$total * 1e3}]]
