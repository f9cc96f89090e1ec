source flow/common/open.tcl
source flow/common/scan.tcl

read_db $::env(BUILD)/results/2_3_pdn.odb
read_libraries WC
read_liberty $::env(TILE_VIEWS)/rename_tile_slow.lib
read_sdc flow/rename_unit/func.sdc
set_wire_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# scan_en stays free until timing repair, so that its net, which reaches
# every scan flop and clock gate, is placed and buffered like any other.
free_scan_enable

# GUIDES
# Each guide is a region that holds the named flops during the first global
# placement. The logic between them follows its connections.
proc guide {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 20 "Guide $name holds $count instances."
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rename_tile"} {
    dict set tiles [$inst getName] [$inst getBBox]
  }
}
set core [$block getCoreArea]
set spine_bottom [[dict get $tiles u_tile_4] yMax]
set spine_top [[dict get $tiles u_tile_0] yMin]
set west_edge [[dict get $tiles u_tile_0] xMin]
set east_edge [[dict get $tiles u_tile_3] xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set east_tile [[dict get $tiles u_tile_3] xMin]

guide stage_d [list [list [$core xMin] [$core yMin] $west_edge [$core yMax]]] {d_*}
guide free_lists [list [list $west_edge $spine_bottom $middle $spine_top]] {u_int_free.* u_vec_free.*}

# The queue takes the east column and the east end of the spine, where the
# merge delivers its entries.
guide dispatch_queue [list \
  [list $east_edge [$core yMin] [$core xMax] [$core yMax]] \
  [list $east_tile $spine_bottom $east_edge $spine_top]] {u_queue.*}

# STALL EVENTS
# The stall event registers in u_axi_regs sample dec_valid, which arrives
# 720 ps into the cycle. Left to their connections they sat beside the stall
# counters and the ready flop, 314 um east of the pin, and were the top's
# worst setup endpoints in the release run, -25.27 ps after global-route
# repair and -8.92 ps at sign-off. They and the gates between them and the
# pin therefore join stage D's guide.
# Their other inputs, the ready flop and the stall causes, and the counter
# gates that they enable are registers with a whole cycle for the wire.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# Logic cells reached from a net within depth cells, towards its loads
# (forward) or towards its driver (backward).
proc logic_cone {net direction depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_logic $inst]} {
      continue
    }
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      set next [lmap pin [$inst getITerms] {if {![$pin isOutputSignal]} continue; set pin}]
    } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
      set next [lmap pin [$inst getITerms] {if {![$pin isInputSignal]} continue; set pin}]
    } else {
      continue
    }
    lappend found $inst
    foreach pin $next {
      if {[$pin getNet] ne "NULL"} {
        lappend found {*}[logic_cone [$pin getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set stall_events {}
foreach inst [$block getInsts] {
  if {[string match {u_axi_regs.stall_event*} [$inst getName]]} {
    lappend stall_events $inst
  }
}
set from_pin [logic_cone [[$block findBTerm dec_valid] getNet] forward 6]
set stall_logic {}
foreach flop $stall_events {
  foreach inst [logic_cone [[$flop findITerm D] getNet] backward 6] {
    if {$inst in $from_pin && $inst ni $stall_logic} {
      lappend stall_logic $inst
    }
  }
}
if {[llength $stall_events] == 0 || [llength $stall_logic] == 0} {
  error "no stall event registers or no logic from dec_valid to them"
}
set stage_d [$block findGroup stage_d]
foreach inst [concat $stall_events $stall_logic] {
  $stage_d addInst $inst
}
utl::info FLW 23 "Stage D's guide also holds [llength $stall_events] stall event flops and [llength $stall_logic] cells from dec_valid to them."

# GLOBAL PLACEMENT
# A first pass without the pins places the cells inside their guides, and
# the pins are then ordered along their edges. The guides are removed before
# the timing-driven pass, which starts from the first pass's places, because
# the placer keeps all other cells out of a region and cannot then converge.

# The top's own cells fill 13% of the free core. A low target spreads the
# spine's logic, whose pins crowded M2 to M4 at 0.45.
set density 0.30
global_placement -skip_io -density $density
source flow/rename_unit/pin_edges.tcl
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# GROUP ENABLES
# The group enable flops are held where the first pass left them, at the east
# side of the D register's guide. The timing-driven pass otherwise pulls each
# toward its 550 gates at the tile pins, up to 150 um from the class OR at the
# decode pins, and their inputs, which arrive 720 ps into the cycle, then miss
# setup. The path from the flops to the far tiles has slack to spare.
set group_enables {}
foreach inst [$block getInsts] {
  if {[string match {d_group_hold*} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend group_enables $inst
  }
}
utl::info FLW 21 "Holding [llength $group_enables] group enable flops."

# The stall event flops and their logic from dec_valid are held likewise.
# Free, the timing-driven pass pulls them back toward the counters.
set stall_cells [concat $stall_events $stall_logic]
foreach inst $stall_cells {
  $inst setPlacementStatus FIRM
}

# RESET SYNCHRONIZER
# The core reset synchronizer drives rst_n of all eight tiles, which ask for
# it about 565 ps ahead of their clock, so it is held at the middle of the
# spine, where the farthest tile pins are nearest. The timing-driven pass
# left it 30 um south of the middle, 240 um from tile 0's pin.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.*} [$inst getName]]} {
    lappend reset_flops $inst
  }
}
set offset 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reset_flops] {
  $inst setLocation [expr {$middle - $offset}] $spine_middle
  $inst setPlacementStatus FIRM
  incr offset [expr {3 * [$block getDbUnitsPerMicron]}]
}
utl::info FLW 22 "Holding [llength $reset_flops] reset synchronizer flops at the middle of the spine."

# RESTORE REGISTER
# The checkpoints' restore register drives restore_valid of all eight tiles,
# which ask for it about 460 ps ahead of their clock at SS, and the squash of
# the dispatch queue. Left free, the timing-driven pass put the register at
# the west end of the spine (x = 144.5 um) and the inverter after its QN
# 180 um east of it, beside the queue, so that the broadcast went east and
# came back west to tile 0, and the tree stage read -57.4 ps at tile 0's pin,
# beyond what repair mended. The register and the buffer and inverter from
# its QN to the tile pins' net are held on the spine's middle row, at the
# mean x of the tiles' restore_valid pins, one beside the other.
set restore_x 0.0
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rename_tile"} {
    set box [[$inst findITerm restore_valid] getBBox]
    set restore_x [expr {$restore_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr tile_count
  }
}
set restore_x [expr {round($restore_x / $tile_count)}]
# The cells from the register to the tile pins' net, back from that net's
# driver through buffers and inverters.
set restore_net [$block findNet restore_valid]
if {$restore_net eq "NULL" || $tile_count != 8} {
  error "no net restore_valid, or not eight tiles"
}
set restore_cells {}
set driver [[$restore_net getFirstOutput] getInst]
while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
  set restore_cells [linsert $restore_cells 0 $driver]
  set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}
if {[$driver getName] ne {u_checkpoints.restore_valid$_SDFF_PN0_} || [llength $restore_cells] == 0} {
  error "restore_valid is not driven through buffers or inverters from u_checkpoints.restore_valid"
}
set restore_cells [linsert $restore_cells 0 $driver]
set offset 0
foreach inst $restore_cells {
  $inst setLocation [expr {$restore_x + $offset}] $spine_middle
  $inst setPlacementStatus FIRM
  incr offset [expr {2 * [$block getDbUnitsPerMicron]}]
}
utl::info FLW 24 [format "Holding the restore register and %d cells after it at x = %.1f um on the spine." \
  [expr {[llength $restore_cells] - 1}] [expr {double($restore_x) / [$block getDbUnitsPerMicron]}]]

global_placement -skip_initial_place -timing_driven -density $density

# Legalization may still move them by a site or a row.
foreach inst [concat $group_enables $stall_cells $reset_flops $restore_cells] {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/rename_unit/stitch.tcl
write_stage $::env(BUILD)/results/3_1_place_global.odb

# PORT BUFFERS
# Every switching port meets a buffer first, so that its load outside is
# kept apart from the logic. The queue's dispatch outputs came straight from
# its output gates without one.
buffer_ports

# ELECTRICAL REPAIR
# Synthesis leaves one tie cell of each kind for the whole block, and the tile
# numbers are tied off far apart, so every tied pin gets a tie cell of its own.
set tie_lib [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout -separation 2 $tie_lib/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 $tie_lib/TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
# Legalization then stretches a few nets that cross a tile row, so repair
# leaves 10% of slew and capacitance in hand.
repair_design -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# The functional mode holds scan_en low again, as sign-off does.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# LEGALIZATION
# Repair puts some buffers over the tiles, which lie further than the
# default displacement from the nearest row.
detailed_placement -max_displacement {60 30}
check_placement -verbose

# Buffers added since the grid was built join the supply nets by the grid's rules.
global_connect

# REPORTS
estimate_parasitics -placement
set report $::env(BUILD)/reports/3_place.rpt
file mkdir [file dirname $report]
utl::redirectFileBegin $report
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format end
utl::redirectFileEnd

# Where the guided flops ended, as x in um: least, mean and greatest.
set places [open $::env(BUILD)/reports/3_place_groups.rpt w]
foreach {label pattern} {stage_d d_* group_enables d_group_hold* stall_events u_axi_regs.stall_event* \
                           free_lists u_*_free.* dispatch_queue u_queue.*} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend xs [expr {double([lindex [$inst getLocation] 0]) / [$block getDbUnitsPerMicron]}]
    }
  }
  puts $places [format "%-16s %5d flops  x %7.1f %7.1f %7.1f" $label [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::max {*}$xs]]
}
close $places

write_stage $::env(BUILD)/results/3_place.odb
