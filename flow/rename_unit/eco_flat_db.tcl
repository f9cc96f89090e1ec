source flow/common/open.tcl

set results $::env(BUILD)/results
read_db $results/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

if {$::env(ECO_FLAT_STEP) eq "netlist"} {
  # NETLIST FOR FLAT TIMING
  # Verilog keeps nets and instances in one name space, so a cell named after
  # a net would not read back.
  set clashes 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      incr clashes
    }
  }
  if {$clashes} {
    error "$clashes instances share a net's name"
  }
  write_verilog $::env(ECO_NETLIST)
} else {
  # SWAPS
  set handle [open $::env(ECO_SWAPS)]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  foreach swap $swaps {
    if {$swap eq ""} {
      continue
    }
    lassign $swap name master twin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "$name is [[$inst getMaster] getName], not $master"
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr count
  }
  utl::info FLW 11 "Swapped $count cells to their SLVT twins."
  write_stage $results/$::env(ECO_OUTPUT).odb
}
