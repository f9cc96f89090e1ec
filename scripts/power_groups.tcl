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
# The clock tree is every cell with an output in the clock network, since
# the ECO rounds' clock buffers (eco_clock_*, axi_clk_delay_*) carry none of
# the tree builder's names. The names are still counted, as a cross-check.
proc in_clock_network {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc cell_kind {leaf master clock} {
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {$clock} {
    return clock_buffer
  }
  if {[string match hold* $leaf]} {
    return hold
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
set network 0
set unnamed 0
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
  set clock [in_clock_network $inst]
  if {$clock} {
    incr network
    if {![string match ICG* $master]
        && ![regexp {^(clkbuf|clknet|delaybuf|clk_|tile_clock)|_clock_buffer$} $leaf]} {
      incr unnamed
    }
  }
  set key $place,[cell_kind $leaf $master $clock]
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
puts "CLOCK NETWORK $network cells, $unnamed of them named as no tree cell"
puts [format "%-14s %-13s %7s %9s" place kind cells mW]
foreach key [lsort [array names sum]] {
  lassign [split $key ,] place kind
  puts [format "%-14s %-13s %7d %9.3f" $place $kind $count($key) [expr {$sum($key) * 1e3}]]
}
puts [format "%-14s %-13s %7s %9.3f" total "" "" [expr {$total * 1e3}]]
