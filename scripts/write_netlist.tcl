read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "$::env(DATABASE) holds no instances"
}

# PHYSICAL CELLS
# Taps, fill and decap have no function and no simulation model, so the
# netlist for simulation leaves them out. The full netlist keeps them for
# counting.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
if {[info exists ::env(NETLIST_ALL)]} {
  write_verilog $::env(NETLIST_ALL)
}
utl::info FLW 40 "Wrote [llength [$block getInsts]] instances of [$block getName], [llength $physical] physical masters left out of $::env(NETLIST)."
