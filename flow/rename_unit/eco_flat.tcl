# Flat timing of the routed top, with the tile's netlist and parasitics in
# each of its eight places, for the paths into the tiles that the tile's
# view misjudges and the top's own paths that miss setup. At SS the top's cells on paths that miss setup are moved
# to their SLVT twins, which have the same footprint and pins and so keep
# every wire. At FF the list is applied and hold is reported.

set corner $::env(ECO_CORNER)
set results $::env(BUILD)/results
set swap_file $::env(ECO_SWAPS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# DESIGN
foreach flavor {LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_verilog $::env(ECO_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design rename_unit

# The constraints are the top's stand-alone SDC of this corner (ECO_SDC),
# whose port budgets are numbers counted from the top's own reference
# register through the tiles' views, as sign-off times the top. func.sdc
# read here would take the tiles' registers into the mean arrival.
read_spef $::env(ECO_SPEF)
set tiles {}
foreach inst [get_cells u_tile_*] {
  if {[get_property $inst ref_name] eq "rename_tile"} {
    lappend tiles [get_full_name $inst]
    read_spef -path [get_full_name $inst] $::env(TILE_SPEF)
  }
}
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tiles, not 8"
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  format "%.2f" [expr {[sta::time_ui_sta $seconds] * 1e12}]
}

# Bus-like brackets in a flattened instance name are literal.
proc cell_named {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    error "no single instance named $name"
  }
  return [lindex $cell 0]
}

proc worst_slack {delay args} {
  set path_ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {![llength $path_ends]} {
    return "none"
  }
  return [ps [get_property [lindex $path_ends 0] slack]]
}

# The top's own combinational cells on a path's data part, in path order.
# The path lists its pins from the endpoint back to the clock source, and
# its data part follows the startpoint, the launching register's output.
proc top_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set cells {}
  set data 0
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      set data 1
      continue
    }
    if {!$data || [$pin is_top_level_port]} {
      continue
    }
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string first / $cell_name] >= 0 || [regexp {^(SDF|DFF|ICG)} $master] || ![regexp {_ASAP7_75t_L$} $master]} {
      continue
    }
    if {$cell_name ni $cells} {
      lappend cells $cell_name
    }
  }
  return $cells
}

if {$corner eq "SS"} {
  # SETUP REPAIR
  # Each failing endpoint keeps the swaps that raise its slack, in path
  # order, until it reaches the margin.
  set margin [expr {$::env(ECO_FLAT_SETUP_MARGIN) * 1e-12}]
  puts "worst setup before: [worst_slack max] ps"
  set swaps {}
  for {set pass 0} {$pass < 5} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui $margin] -group_path_count 200 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      break
    }
    # A swap leaves the other path ends stale, so each endpoint's path is
    # found again before it is walked.
    set endpoints {}
    foreach path_end $path_ends {
      lappend endpoints [get_property $path_end endpoint]
    }
    set progress 0
    foreach endpoint_pin $endpoints {
      set endpoint [get_full_name $endpoint_pin]
      set path_end [lindex [find_timing_paths -to $endpoint_pin -path_delay max] 0]
      set slack [sta::time_ui_sta [get_property $path_end slack]]
      foreach cell_name [top_cells $path_end] {
        if {$slack >= $margin} {
          break
        }
        set cell [cell_named $cell_name]
        set master [get_property $cell ref_name]
        regsub {_L$} $master _SL twin
        replace_cell $cell $twin
        set now [sta::time_ui_sta [get_property [lindex [find_timing_paths -to $endpoint_pin -path_delay max] 0] slack]]
        if {$now > $slack + 0.1e-12} {
          lappend swaps [list $cell_name $master $twin]
          puts "swap $cell_name $master -> $twin: $endpoint [ps [sta::time_sta_ui $slack]] -> [ps [sta::time_sta_ui $now]] ps"
          set slack $now
          set progress 1
        } else {
          replace_cell $cell $master
        }
      }
    }
    if {!$progress} {
      break
    }
  }

  set handle [open $swap_file w]
  foreach swap $swaps {
    puts $handle [join $swap " "]
  }
  close $handle
  puts "swaps: [llength $swaps]"
  puts "worst setup after: [worst_slack max] ps"
  report_checks -path_delay max -group_path_count 5 -format end
} else {
  # HOLD WITH THE SWAPS
  set handle [open $swap_file]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  set through {}
  foreach swap $swaps {
    if {$swap eq ""} {
      continue
    }
    lassign $swap cell_name master twin
    replace_cell [cell_named $cell_name] $twin
    lappend through $cell_name
  }
  puts "swaps applied: [llength $through]"
  set margin $::env(ECO_FLAT_HOLD_MARGIN)
  set worst_through none
  foreach cell_name $through {
    set slack [worst_slack min -through [get_pins -of_objects [cell_named $cell_name] -filter "direction == output"]]
    puts "hold through $cell_name: $slack ps"
    if {$slack ne "none" && ($worst_through eq "none" || $slack < $worst_through)} {
      set worst_through $slack
    }
  }
  puts "worst hold through the swapped cells: $worst_through ps"
  puts "worst hold: [worst_slack min] ps"
  if {$worst_through ne "none" && $worst_through < $margin} {
    error "hold through the swapped cells is $worst_through ps, under the margin of $margin ps"
  }
}
