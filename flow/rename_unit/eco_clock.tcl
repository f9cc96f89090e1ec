source flow/common/open.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/eco_route.tcl

# CLOCK ECO
# The tree stage times the clock on placement wires, and the routed clock
# differs from them by up to about 40 ps a branch and 30 ps of slew a pin.
# This round reads the detailed route's database with its extracted
# parasitics, as sign-off reads them, and mends the clock where it misses
# sign-off's clock limits, before the timing rounds repair what the change
# moves. It edits the clock alone; the rounds after it repair setup and hold
# on the new wires.
set input $::env(BUILD)/results/$::env(ECO_INPUT)
set output $::env(BUILD)/results/$::env(ECO_OUTPUT)
set reports $::env(BUILD)/reports

open_routed $input.odb $input.spef {WC BC} flow/rename_unit/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set port_names [port_registers]
report_port_offsets $port_names
utl::info FLW 41 [format "Worst clock pin slew at WC: %.1f ps, %s." {*}[worst_clock_pin_slew]]

set before [eco_snapshot]
global_route -start_incremental

proc arrival_at {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# The driver of a clock pin's net, when it is a buffer or a clock gate.
proc clock_driver {iterm} {
  set output [[$iterm getNet] getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  set inst [$output getInst]
  if {[[$inst getMaster] isBlock] || !([is_repeater $inst] || [is_gate $inst])} {
    return NULL
  }
  return $inst
}

# A net whose pins the round changes loses its wires, so that the router
# connects it afresh: eco_route.tcl does that only for the nets of cells that
# were added, resized or moved and of the cells beside them.
proc unroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# LATE PORT REGISTERS
# Sign-off holds every port register within 55.55 ps of the mean clock
# arrival. In the second release 1.0 build the 36 registers behind the vector
# free list's column 9 gate read +54.9 ps at the tree stage and +92.1 ps at
# WC once routed (92.16 ps at SS in sign-off): the gate's clock pin stands
# behind a BUFx8 that the tree stage put halfway along 94 um of wire, on a
# net whose slew the placement wires read at 15 ps and the routed wires at
# 73 ps. A group of port registers more than ECO_CLOCK_LATE after the mean at
# WC has the first such slow-pin buffer above it fed one level up the tree,
# from the input net of the buffer that drove it, which takes that buffer's
# delay and its net's wire out of the group's clock. The next latest groups
# read +50.0 ps and keep their clock.
set late {}
dict for {iterm offset} [port_offsets clk $port_names] {
  if {$offset <= $::env(ECO_CLOCK_LATE)} {
    continue
  }
  set pin $iterm
  set found NULL
  for {set level 0} {$level < 8} {incr level} {
    set driver [clock_driver $pin]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match clock_pin_*_buffer [$driver getName]]} {
      set found $driver
      break
    }
    set pin [clock_input $driver]
  }
  if {$found eq "NULL"} {
    utl::warn FLW 92 [format "%s reads %+.1f ps off the mean at WC and has no slow-pin buffer above it; left." \
      [[$iterm getInst] getName] $offset]
    continue
  }
  set name [$found getName]
  if {![dict exists $late $name] || [dict get $late $name] < $offset} {
    dict set late $name $offset
  }
}
dict for {name offset} $late {
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  set above [clock_driver $input]
  if {$above eq "NULL" || ![is_repeater $above]} {
    utl::warn FLW 93 "$name is fed from no clock buffer; left."
    continue
  }
  set source [[$above findITerm A] getNet]
  set ahead [expr {[arrival_at $input] - [arrival_at [$above findITerm A]]}]
  unroute [$input getNet]
  unroute $source
  $input disconnect
  $input connect $source
  utl::info FLW 94 [format "%s, above registers %+.1f ps off the mean at WC, now fed from %s, %.1f ps up the tree." \
    $name $offset [$source getName] $ahead]
}

# SLOW CLOCK PINS
# Sign-off holds every clock pin to 60 ps of slew at TT, about 0.95 times
# the slew at WC. In the same build g_retire[3].reg_q[5], 51 um north of its
# thirteen siblings and their leaf buffer, read 39.9 ps at WC at the tree
# stage and 72.5 ps once routed (68.6 ps at TT). A register pin over
# ECO_CLOCK_SLEW at WC that shares its net gets a BUFx8 beside it, fed from
# the input net of its leaf buffer, as the tree stage feeds a register's own
# buffer, so that its clock keeps about its siblings' arrival; the net's other
# loads within 10 um of it move too. A pin alone on the net of a slow-pin
# buffer has that buffer moved beside it, so that the long wire lies ahead of
# the buffer rather than after it.
sta::worst_slack_cmd max
set slow {}
foreach iterm [clock_pins] {
  if {[is_gate [$iterm getInst]]} {
    continue
  }
  set slew [get_property [sta_pin $iterm] slew_max_rise]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    lappend slow [list $iterm $slew]
  }
}
set count 0
foreach item $slow {
  lassign $item iterm slew
  set net [$iterm getNet]
  set driver [clock_driver $iterm]
  if {$driver ne "NULL" && [string match clock_sink_* [$driver getName]]} {
    continue
  }
  if {$driver eq "NULL" || ![is_repeater $driver]} {
    utl::warn FLW 95 [format "%s: %.1f ps of clock slew at WC on %s, which no buffer drives; left." \
      [[$iterm getInst] getName] $slew [$net getName]]
    continue
  }
  lassign [pin_centre $iterm] x y
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    utl::info FLW 96 [format "%s: %.1f ps of clock slew at WC, alone on %s; %s moved beside it." \
      [[$iterm getInst] getName] $slew [$net getName] [$driver getName]]
    continue
  }
  set moved {}
  foreach load $loads {
    lassign [pin_centre $load] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= 10.0 && ![is_gate [$load getInst]] && ![is_repeater [$load getInst]]} {
      lappend moved $load
    }
  }
  set source [[$driver findITerm A] getNet]
  set name clock_sink_[incr count]
  unroute $net
  unroute $source
  set near [clock_buffer $name BUFx8_ASAP7_75t_L $x $y $source]
  foreach load $moved {
    $load disconnect
    $load connect $near
  }
  utl::info FLW 97 [format "%s: %.1f ps of clock slew at WC on %s; it and %d more loads now behind %s on %s." \
    [[$iterm getInst] getName] $slew [$net getName] [expr {[llength $moved] - 1}] ${name}_buffer [$source getName]]
}

eco_legalize $before
eco_route $before $output $reports
