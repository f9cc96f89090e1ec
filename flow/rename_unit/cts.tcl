source flow/common/open.tcl
source flow/common/scan.tcl
source flow/rename_unit/corners.tcl
source flow/rename_unit/clock.tcl
source flow/rename_unit/chains.tcl

open_corners $::env(BUILD)/results/3_place.odb flow/rename_unit/func.sdc
set block [ord::get_db_block]

# TILE CLOCK PINS
# The tiles leave the clock net while the register trees are built, so that
# the builder neither puts them on its macro tree with the 73 clock gates nor
# balances their pins against the registers' pins. They get a tree of their
# own below, timed with their insertion delay.
set tile_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rename_tile"} {
    lappend tile_names [$inst getName]
  }
}
set tiles [lmap name [lsort -dictionary $tile_names] {$block findInst $name}]
set clock_net [[$block findBTerm clk] getNet]
foreach tile $tiles {
  [$tile findITerm clk] disconnect
}

# UNGATED REGISTERS
# The registers without a clock gate get a root buffer of their own at their
# centroid, so that the builder gives them a tree apart from the gates and
# they are trimmed below as one group.
set ungated [lmap load [net_loads $clock_net] {
  if {[is_gate [$load getInst]]} continue
  set load
}]
set centre [centroid [lmap load $ungated {$load getInst}]]
set dbu [$block getDbUnitsPerMicron]
set ungated_net [clock_buffer clk_ungated BUFx16f_ASAP7_75t_L \
  [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}] $clock_net]
foreach load $ungated {
  $load disconnect
  $load connect $ungated_net
}
utl::info FLW 33 "[llength $ungated] registers of clk have no clock gate."

# REGISTER TREES
# LVT buffers only, so the tree keeps the clock path's flavor. The platform's
# dummy loads have no layout here, so the builder balances without them. Its
# balancing of the clock gates by their estimated subtrees is left out, since
# the groups are trimmed from measured arrivals below.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -dont_use_dummy_load -no_insertion_delay
detailed_placement

# SLOW TREE NETS AND CLOCK PINS
# These come first, since the groups below are trimmed from the arrivals
# that they change. Gate clock pins count as well as registers'. The limit
# is 40 ps at WC. Under 45 ps every pin read 44.8 ps or less here, and one
# register's pin read 73.1 ps at WC once routed (66.9 ps at TT against
# sign-off's 60 ps).
estimate_parasitics -placement
read_sdc_after_tree flow/rename_unit/func.sdc
foreach net [slow_tree_nets 150.0] {
  split_tree_net $net
}
buffer_slow_clock_pins 40.0
detailed_placement

# CLOCK GROUPS
estimate_parasitics -placement
read_sdc_after_tree flow/rename_unit/func.sdc
trim_groups clk
trim_groups axi_clk
set axi_net [[$block findBTerm axi_clk] getNet]
set branches [dict create clk [net_loads $clock_net] axi_clk [net_loads $axi_net]]

# TILE TREE
# Every tile's clock pin sits at the middle of its spine edge, so the four
# tile columns and the two rows make an H. The root sits at the middle of the
# spine, a buffer at the middle of each half drives two columns, and a buffer
# in each column drives its north and its south tile, all on equal wires.
# Each tile pin gets a buffer of its own in front of it, because a view
# written before the tile's tree loads its clock pin with about 90 fF.
set pins {}
foreach tile $tiles {
  lappend pins [pin_centre [$tile findITerm clk]]
}
set spine_y [expr {([lindex $pins 0 1] + [lindex $pins 4 1]) / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [lindex $pins $column 0]
}
set half_x [list \
  [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

set root_net [clock_buffer tile_clock_root BUFx16f_ASAP7_75t_L $root_x $spine_y $clock_net]
foreach half {0 1} {
  set half_net [clock_buffer tile_clock_half_$half BUFx16f_ASAP7_75t_L [lindex $half_x $half] $spine_y $root_net]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set column_net [clock_buffer tile_clock_column_$column BUFx12_ASAP7_75t_L [lindex $column_x $column] $spine_y $half_net]
    foreach tile [list [lindex $tiles $column] [lindex $tiles [expr {$column + 4}]]] {
      set pin [$tile findITerm clk]
      lassign [pin_centre $pin] x y
      set leaf_y [expr {$y + ($y > $spine_y ? -1.0 : 1.0)}]
      $pin connect [clock_buffer [$tile getName]_clock BUFx12_ASAP7_75t_L $x $leaf_y $column_net]
    }
  }
}
detailed_placement

# BALANCE
# clk's registers, the tiles' registers behind their clock pins and axi_clk's
# registers are brought to one mean arrival at WC, so that the crossings and
# the tile ports keep their budgets. The early branches get a chain of
# buffers at their root.
estimate_parasitics -placement
read_sdc_after_tree flow/rename_unit/func.sdc
dict set branches tiles [list [[$block findInst tile_clock_root_buffer] findITerm A]]
balance_branches $branches $tiles
detailed_placement

estimate_parasitics -placement
read_sdc_after_tree flow/rename_unit/func.sdc
report_branches $tiles
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# RESET SYNCHRONIZER
early_reset_clock 70.0
detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# Sign-off holds every port register within 55.5 ps of the mean clock
# arrival of the top's registers. The free lists' column counts sit on the
# leaves of their list gate beside the bank and column gates, one gate ahead
# of the registers that set their group's mean, and came about 80 ps early;
# they go behind a chain here. The limit of 25 ps at WC leaves 10 ps for
# routing under 35 ps, and a chain is no longer than that needs, since a
# later clock shortens hold into the register and lengthens setup out of it.
set port_names [port_registers]
delay_early_port_registers 25.0 $port_names
buffer_slow_clock_pins 40.0
detailed_placement
estimate_parasitics -placement
read_sdc_after_tree flow/rename_unit/func.sdc
report_port_offsets $port_names
utl::info FLW 41 [format "Worst clock pin slew at WC: %.1f ps, %s." {*}[worst_clock_pin_slew]]

# SCAN CHAINS
# The chains are stitched again by clock leaf, now that the leaves are
# known, so that a scan path crosses between leaves about once a leaf
# instead of at almost every flop. Stitched by place, scan paths took 6,435
# of the tree stage's 8,853 hold buffers. The order file is written anew.
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [source_port [$inst findITerm CLK]] {
    clk {lappend core_flops $inst}
    axi_clk {lappend axi_flops $inst}
    default {error "[$inst getName] is clocked from neither clk nor axi_clk"}
  }
}
# Each core chain keeps the first and last flop that placement gave it, so
# that the paths from and to its scan ports on the west edge stay as
# placement buffered and repaired them. Stitched again from the last flop of
# its leaf order, chain 20's output read -32.2 ps at global route, 400 um
# from its port.
set stages [first_stages [concat $core_flops $axi_flops]]
set chains {16 17 18 19 20}
set heads [lmap chain $chains {chain_head_flop "scan_in\[$chain\]"}]
set tails [lmap chain $chains {chain_tail "scan_out\[$chain\]"}]
foreach flop [concat $heads $tails] {
  if {[dict exists $stages [$flop getName]]} {
    error "[$flop getName] is a synchronizer's first stage at the end of a chain"
  }
}
set chain_flops {}
foreach chain $chains members [keep_ends [leaf_chains [remove_first_stages $core_flops $stages] 5] $heads $tails] {
  dict set chain_flops $chain [place_first_stages $members $stages]
}
dict set chain_flops 21 [place_first_stages [lindex [leaf_chains [remove_first_stages $axi_flops $stages] 1] 0] $stages]
set old_nets [restitch $chain_flops $::env(BUILD)/results/scan_chains.txt]
utl::info FLW 42 "Stitched [dict size $chain_flops] chains by clock leaf."

estimate_parasitics -placement
read_sdc_after_tree flow/rename_unit/func.sdc
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired with 10 ps in hand, since the tiles' views read hold 4 to
# 6 ps better than flat timing, and setup once more after hold. The scan
# chains' SI paths and the zero minimum input delay put a hold buffer before
# many registers, more than the resizer's default share of 20% of the cells.
limit_tile_inputs
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40
repair_timing -setup -setup_margin 20

# OLD SCAN PATHS
set removed [prune_old_nets $old_nets]
utl::info FLW 44 "Removed $removed buffers of the old scan paths."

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
report_check_types -max_slew -max_capacitance -violators
report_branches $tiles
report_port_offsets $port_names
utl::info FLW 41 [format "Worst clock pin slew at WC: %.1f ps, %s." {*}[worst_clock_pin_slew]]

write_stage $::env(BUILD)/results/4_cts.odb
