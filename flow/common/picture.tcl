# Writes the outline, rows, pins and every placed cell of a database as boxes
# for scripts/picture.py. Each cell takes the first group whose instance
# pattern it matches, and the others are drawn as logic.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES) w]

proc box_line {out kind box} {
  global units
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

box_line $out die [$block getDieArea]
box_line $out core [$block getCoreArea]

foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$port getSigType] ni {POWER GROUND}} {
        box_line $out pin $box
      }
    }
  }
}

set groups $::env(PICTURE_GROUPS)
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set kind logic
  if {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  }
  foreach {label pattern} $groups {
    if {[string match $pattern [$inst getName]]} {
      set kind $label
      break
    }
  }
  box_line $out $kind [$inst getBBox]
}
close $out
