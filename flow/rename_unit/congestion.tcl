read_db $::env(BUILD)/results/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The route is for the congestion figures only and is not saved. Ten rounds
# of overflow repair are enough to show where the spine overflows.
set_routing_layers -signal M2-M7 \
  -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(BUILD)/reports/3_congestion.rpt

# SPINE CUT
# Nets whose horizontal guides cross the vertical line x = cut between the
# tile rows, against the tracks that the spine offers on each layer there.
set spine_bottom 0
set spine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rename_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {$spine_top ? min($spine_top, [$box yMin]) : [$box yMin]}]
  }
}

set report [open $::env(BUILD)/reports/3_spine_cut.rpt w]
puts $report [format "spine from y %.2f to %.2f um" \
  [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]
puts $report "cut_um layer nets tracks"
foreach cut_um {60 120 180 240 300 360} {
  set cut [expr {round($cut_um * $dbu)}]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      if {[$layer getDirection] eq "HORIZONTAL" && [$box xMin] < $cut && [$box xMax] > $cut
          && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
        dict set layers [$layer getName] 1
      }
    }
    foreach name [dict keys $layers] {
      dict incr crossing $name
    }
  }
  foreach name [lsort [dict keys $crossing]] {
    set layer [[$block getTech] findLayer $name]
    set tracks [expr {($spine_top - $spine_bottom) / [$layer getPitch]}]
    puts $report "$cut_um $name [dict get $crossing $name] $tracks"
  }
}
close $report
