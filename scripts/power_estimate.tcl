source flow/common/open.tcl

# NETLIST
source scripts/write_netlist.tcl

# PARASITICS
# Steiner-tree estimates with the flow's own wire settings, for a placed
# database that has no routing to extract.
read_libraries TC
read_sdc $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)]} {
  error "estimate_parasitics wrote no $::env(SPEF)"
}
utl::info FLW 41 "Wrote estimated parasitics of [[ord::get_db_block] getName] to $::env(SPEF)."
