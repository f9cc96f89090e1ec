source flow/common/open.tcl
source flow/common/scan.tcl
source flow/rename_tile/corners.tcl

open_corners $::env(BUILD)/results/3_place.odb flow/rename_tile/func.sdc
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc add_cell {master name connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set drivers {}
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    if {[$iterm isInputSignal]} {
      lappend drivers [driver $net]
    }
  }
  $inst setLocation {*}[centroid $drivers]
  $inst setPlacementStatus PLACED
  return $inst
}

# INPUT GATE ENABLE
# The input register's gate is enabled when any of the group's 40 register
# numbers belongs to the tile. Its clock pin arrives a whole subtree before the
# register, and the grp_* inputs have 667 ps of the cycle, so synthesis's OR4
# and OR5 chain missed the gate's setup by 60 ps. The enable gets its own tree
# of alternating NOR3 and NAND3, which takes two gate delays fewer. r_active
# reads the same OR of the 40 terms and moves to the new tree as well, and the
# old chain is removed.
set gate [$block findInst u_input_gate.u_icg]
set enable_gate [driver [[$gate findITerm ENA] getNet]]
set any_owned [[$enable_gate findITerm A2] getNet]

set owned {}
set chain [list [driver $any_owned]]
while {[llength $chain]} {
  set inst [lindex $chain 0]
  set chain [lrange $chain 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [driver [$iterm getNet]]
    if {[string match OR* [[$source getMaster] getName]]} {
      lappend chain $source
    } else {
      lappend owned [list [lindex [$source getLocation] 0] [$iterm getNet]]
    }
  }
}
if {[llength $owned] != 40} {
  error "the input gate's enable has [llength $owned] ownership terms, expected 40"
}

set nets [lmap item [lsort -integer -index 0 $owned] {lindex $item 1}]
set terms $nets
set level 0
while {[llength $nets] > 1} {
  set kind [expr {$level % 2 ? "NAND" : "NOR"}]
  set size [expr {$level ? "x2" : "x1"}]
  set count [llength $nets]
  set groups [expr {($count + 2) / 3}]
  set outputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $nets [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set output [odb::dbNet_create $block "input_enable_${level}_$group"]
    set connections [dict create Y $output]
    foreach pin {A B C} net $members {
      if {$net ne ""} {
        dict set connections $pin $net
      }
    }
    add_cell ${kind}[llength $members]${size}_ASAP7_75t_SL "input_enable_gate_${level}_$group" $connections
    lappend outputs $output
  }
  set nets $outputs
  incr level
}
if {$level % 2} {
  error "the enable tree has an odd number of levels, so its output is inverted"
}

foreach pin [$any_owned getITerms] {
  if {[$pin isInputSignal]} {
    $pin disconnect
    $pin connect [lindex $nets 0]
  }
}
remove_dangling $any_owned

# INPUT GATE CLONES
# The gate's 260 registers span the pin edge, which took three buffer levels
# below the gate. Six clones, each at the middle of its sixth of the registers
# from west to east, bring the gate's clock pin 50 ps nearer the registers'.
# A buffer at their middle drives the six enables.
set clones 6
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gated [[$gate findITerm GCLK] getNet]
set registers {}
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend registers [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
}
set registers [lmap item [lsort -integer -index 0 $registers] {lindex $item 1}]
set total [llength $registers]

set enable [[$gate findITerm ENA] getNet]
set buffered_enable [odb::dbNet_create $block input_enable]
set copies {}
for {set clone 0} {$clone < $clones} {incr clone} {
  set members [lrange $registers [expr {$clone * $total / $clones}] [expr {($clone + 1) * $total / $clones - 1}]]
  if {$clone == 0} {
    set copy $gate
    $copy swapMaster $gate_master
  } else {
    set copy [odb::dbInst_create $block $gate_master "u_input_gate.u_icg_$clone"]
    foreach pin {CLK SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clock [odb::dbNet_create $block "input_clock_$clone"]
    [$copy findITerm GCLK] connect $clock
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  set pin [$copy findITerm ENA]
  $pin disconnect
  $pin connect $buffered_enable
  $copy setLocation {*}[centroid [lmap iterm $members {$iterm getInst}]]
  $copy setPlacementStatus PLACED
  lappend copies $copy
}
set buffer [add_cell BUFx6f_ASAP7_75t_SL input_enable_buffer [dict create A $enable Y $buffered_enable]]
$buffer setLocation {*}[centroid $copies]

# The placer left the enable's last gate by the grp_load pin at the west end,
# 35 um from the buffer, which cost the enable 40 ps, so it moves beside the
# buffer.
$enable_gate setLocation {*}[centroid [list $buffer [driver [lindex $nets 0]]]]
# ENABLE CONE
# The ownership terms, their compares and the grp_* ports behind them also
# feed input and ownership registers, whose zero minimum input delay needs
# hold buffers. Each such register gets a buffer of its own on these nets,
# and the nets are held from repair until hold is fixed, so that hold buffers
# go on the register's branch and not on the enable's path. The reset and
# tile_id nets fan out widely, arrive early and are left out.
set cone {}
set frontier $terms
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $frontier {
    if {[dict exists $cone [$net getName]] || [$net getITermCount] > 8} {
      continue
    }
    dict set cone [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

set branches 0
dict for {name net} $cone {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set branch [odb::dbNet_create $block "enable_branch_$branches"]
      set flop [$iterm getInst]
      $iterm disconnect
      $iterm connect $branch
      set split [add_cell BUFx2_ASAP7_75t_L "enable_branch_buffer_$branches" [dict create A $net Y $branch]]
      $split setLocation {*}[$flop getLocation]
      incr branches
    }
  }
}
utl::info FLW 9 "Held [dict size $cone] nets of the enable cone and split off $branches register loads."

# ROOT GATE INPUTS
# The root gate's clock pin is a whole tree ahead of the registers, and its
# enable read rst_n behind two levels of the placer's reset tree (fanout 40,
# 160 ps at SS) and restore_valid behind the input buffer, a repeater and an
# inverter shared with the map's gates (207 ps from the east end of the edge,
# +11.5 ps at SS on the routed tile). The enable's gates take the reset from
# the first buffer after the pin, and the restore from an inverter of their
# own, fed by a buffer of its own beside the pin so that the port's net stays
# short for the map's gates.
set reset_port [[$block findBTerm rst_n] getNet]
set port_buffers [lmap iterm [$reset_port getITerms] {$iterm getInst}]
if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
  error "rst_n does not drive a single buffer"
}
set reset_source [[[lindex $port_buffers 0] findITerm Y] getNet]

proc from_reset {net source} {
  for {set level 0} {$level < 6} {incr level} {
    if {$net eq $source} {
      return 1
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set inst [driver $net]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set restore_port [[$block findBTerm restore_valid] getNet]
set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]

set root_gate [$block findInst u_root_gate.u_icg]
set frontier [list [[$root_gate findITerm ENA] getNet]]
set moved 0
set direct 0
set inverters 0
for {set depth 0} {$depth < 6} {incr depth} {
  set next {}
  foreach net $frontier {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [driver $net]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input [$iterm getNet]
      if {$input eq $reset_source} {
        incr direct
      } elseif {[from_reset $input $reset_source]} {
        $iterm disconnect
        $iterm connect $reset_source
        incr moved
      } elseif {[llength [$input getBTerms]] == 0 && [string match INV* [[[driver $input] getMaster] getName]]
                && [from_reset [[[driver $input] findITerm A] getNet] $restore_port]} {
        if {$inverters == 0} {
          set port_load [lindex [lmap pin [$restore_port getITerms] {$pin getInst}] 0]
          set restore_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] root_restore_buffer]
          set restore_branch [odb::dbNet_create $block root_restore_branch]
          [$restore_buffer findITerm A] connect $restore_port
          [$restore_buffer findITerm Y] connect $restore_branch
          $restore_buffer setLocation {*}[$port_load getLocation]
          $restore_buffer setPlacementStatus PLACED
        }
        set inverter [odb::dbInst_create $block $inverter_master "root_restore_inverter_$inverters"]
        set inverted [odb::dbNet_create $block "root_restore_$inverters"]
        [$inverter findITerm A] connect $restore_branch
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation {*}[[$iterm getInst] getLocation]
        $inverter setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $inverted
        incr inverters
      } else {
        lappend next $input
      }
    }
  }
  set frontier $next
}
if {$moved + $direct == 0} {
  error "the root gate's enable has no reset term"
}
if {$inverters == 0} {
  error "the root gate's enable has no inverted restore term"
}
utl::info FLW 12 "Moved $moved reset inputs of the root gate's enable to [$reset_source getName], $direct already there, and gave $inverters restore inputs an inverter of their own."

global_connect
detailed_placement

# CLOCK TREE
# LVT buffers only, so the tree keeps the clock path's flavor. The wire RC for
# the clock is M5's, where the trunk is routed. The platform's dummy loads
# have no layout here, so the builder balances without them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -dont_use_dummy_load
detailed_placement

# SCAN CHAINS BY LEAF
scan_order_by_leaf $::env(BUILD)/results/3_place.chains $::env(BUILD)/results/rename_tile.chains

read_sdc_after_tree flow/rename_tile/func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired to 14 ps at both corners: the routed tile read hold up to
# 8 ps worse than this stage at the same endpoints, and hold inside a block
# read 4 to 6 ps worse when the top is timed flat than the block alone.
# Setup is repaired once more after hold.
set held [get_nets [dict keys $cone]]
repair_design
repair_timing -setup -setup_margin 20
set_dont_touch $held
repair_timing -hold -hold_margin 14 -setup_margin 0
unset_dont_touch $held
repair_timing -setup -setup_margin 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# SUPPLIES
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

write_stage $::env(BUILD)/results/4_cts.odb
