read_db $::env(BUILD)/results/2_2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails reach M7 through M5 and M6 straps. M6 keeps the stock 5.4 um
# pitch so that the strips north and south of the tile rows get straps too.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 to M9 cover the whole block, tiles included, and carry the bump current
# down to the tiles' M6 straps. M8 and M9 carry no signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays above M6 break the via spacing rules, so the
# cuts are spread to a 78 nm pitch (V6, V7) and a 114 nm pitch (V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# The placement halo is four rows, so a halo of the same 1.08 um here ends
# exactly on the first free row's rail, and pdngen then drops that rail's vias
# up to M5 (37 of 256 remained on the VDD rail at y 58.59 um, which read a
# 97.8 mV drop at sign-off). Ending it half a row short keeps the rail whole.
define_pdn_grid -name tiles -macro -cells rename_tile -voltage_domains CORE \
  -halo {1.08 0.945 1.08 0.945}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# BUMPS
# The bump array has a 50 um pitch, centred on the block, with VDD and VSS
# alternating in both directions.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_pitch 50.0
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Each 16 um bump pad lands on the M9 straps of its net beneath it, so the
# sign-off sources are points on those straps, not one point a bump.
set pad_half 8.0
set points {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set bump_net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      if {$bump_net ne $net_name} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      foreach strap $straps {
        if {abs($strap - $x) > $pad_half} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          lappend points [list $net_name $strap [expr {$y + $offset}]]
        }
      }
    }
  }
}

# SIGN-OFF SOURCES
# The points are written out for the [power] table of the sign-off
# configuration, and the stage stops while that table holds other points.
set written [open $::env(BUILD)/results/power_sources.toml w]
set handle [open signoff/rename_unit.toml]
set config [read $handle]
close $handle
set stale {}
foreach net_name {VDD VSS} {
  set entries {}
  foreach point $points {
    lassign $point net x y
    if {$net eq $net_name} {
      lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $written "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
  set committed {}
  if {[regexp "sources.$net_name = \\\[(.*?)\n\\\]" $config -> body]} {
    set committed [regexp -all -inline {\["M9", [0-9.]+, [0-9.]+\]} $body]
  }
  if {$committed ne $entries} {
    lappend stale $net_name
  }
}
close $written
if {[llength $stale]} {
  error "the \[power\] sources for $stale in signoff/rename_unit.toml differ from\
    the bumps on this grid: copy them from $::env(BUILD)/results/power_sources.toml"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/results/2_3_pdn.odb
