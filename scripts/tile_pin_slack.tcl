set corner $::env(PIN_SLACK_CORNER)
set sdc $::env(PIN_SLACK_SDC)
set output $::env(PIN_SLACK_OUTPUT)
set unit $::env(PIN_SLACK_UNIT)
set tile $::env(PIN_SLACK_TILE)
set side [dict get {SS max FF min} $corner]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# SESSION
# The view session reads the top's database with the tile's Liberty, the
# flat one both netlists with each tile's own parasitics.
if {$::env(PIN_SLACK_VIEW)} {
  set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  source flow/common/open.tcl
  read_db $unit/6_final.odb
  read_libraries [dict get {SS WC FF BC} $corner]
  read_liberty $::env(PIN_SLACK_TILE_VIEW)
  read_spef $unit/6_final.spef
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  foreach flavor {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*] {
        read_liberty $path
      }
    }
  }
  read_verilog $unit/6_final.v
  read_verilog $tile/6_final.v
  link_design rename_unit
  read_spef $unit/6_final.spef
  foreach instance [get_cells -filter "ref_name == rename_tile" u_tile_*] {
    read_spef -path [get_full_name $instance] $tile/6_final.spef
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "worst_$side [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]"

# PINS
# Flat, a tile pin is a hierarchical pin without a timing vertex, so its
# figure is read at the leaf pins on its net inside the tile. A pin that no
# constrained path reaches, such as the tied tile_id inputs, is left out.
proc worst_at {pins side} {
  set worst ""
  set slew ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set slew [expr {max([get_property $pin slew_${side}_rise], [get_property $pin slew_${side}_fall])}]
    }
  }
  return [list $worst $slew]
}

set handle [open $output w]
foreach instance [get_cells -filter "ref_name == rename_tile" u_tile_*] {
  set name [get_full_name $instance]
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    set pin_name [get_full_name $pin]
    if {$direction ni {input output} || $pin_name eq "$name/clk"} {
      continue
    }
    if {$::env(PIN_SLACK_VIEW)} {
      set leaves [list $pin]
    } else {
      set net [get_nets -quiet $pin_name]
      set leaves {}
      if {[llength $net]} {
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
            lappend leaves $leaf
          }
        }
      }
    }
    lassign [worst_at $leaves $side] slack slew
    if {$slack ne ""} {
      puts $handle [format "%s %s %.3f %.2f" $pin_name $direction $slack $slew]
    }
  }
}
close $handle
