source flow/rename_unit/chains.tcl
set block [ord::get_db_block]

# Orders flops along columns 5 um wide, east or west, with the direction
# along y alternating from column to column.
proc columns {flops direction} {
  set width [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {$x / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# DOMAINS
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch -- $clock {
    clk {lappend core_flops [list $x $inst]}
    axi_clk {lappend axi_flops [list $x $inst]}
    default {error "[$inst getName] is clocked from '$clock', not clk or axi_clk"}
  }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] {lindex $item 1}]
set axi_flops [lmap item [lsort -integer -index 0 $axi_flops] {lindex $item 1}]

# Chains 16 to 20 split the clk flops from west to east. Chain 21 holds the axi_clk flops.
set chain_flops {}
set core_chains 5
set total [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  dict set chain_flops [expr {16 + $index}] [lrange $core_flops $first $last]
}
dict set chain_flops 21 $axi_flops

# SYNCHRONIZERS
# A chain must not end on a synchronizer's first stage, whose output may feed
# its second stage only. Each first stage is therefore moved to the position
# just ahead of its second stage, in that stage's chain.
set first_stages [first_stages [concat $core_flops $axi_flops]]

# STITCHING
set order_file [open $::env(BUILD)/results/3_scan_chains.txt w]
puts $order_file "# chain position instance output"
dict for {chain members} $chain_flops {
  set members [lmap inst $members {
    if {[dict exists $first_stages [$inst getName]]} continue
    set inst
  }]
  # Both scan pins are on the west edge, so a chain runs east through the
  # southern half of its flops and returns west through the northern half.
  set by_y [lsort -integer -index 0 [lmap inst $members {list [lindex [$inst getLocation] 1] $inst}]]
  set half [expr {[llength $by_y] / 2}]
  set order [concat \
    [columns [lmap item [lrange $by_y 0 [expr {$half - 1}]] {lindex $item 1}] east] \
    [columns [lmap item [lrange $by_y $half end] {lindex $item 1}] west]]

  dict for {name second} $first_stages {
    set position [lsearch -exact $order $second]
    if {$position >= 0} {
      set order [linsert $order $position [$block findInst $name]]
    }
  }

  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set previous [[$block findBTerm $scan_in] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in]
    [$block findBTerm $scan_in] connect $previous
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    puts $order_file "$chain $position [$flop getName] [expr {$position % 2 ? "true" : "inverted"}]"
    incr position
  }

  if {[llength [$previous getBTerms]] > 0} {
    error "the last flop of chain $chain already drives a port"
  }
  set port [$block findBTerm $scan_out]
  set held [$port getNet]
  $port disconnect
  $port connect $previous
  if {$held ne "NULL"} {
    remove_dangling $held
  }
  utl::info FLW 12 "Chain $chain holds [llength $order] flops."
}
close $order_file
