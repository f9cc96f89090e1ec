source flow/common/open.tcl
source flow/common/view_figures.tcl

# The tile's final database at one corner, timed as flow/rename_tile/views.tcl
# times it for its view: clocks and loads alone, propagated through the
# extracted tree.
read_db $::env(DATABASE)
read_libraries $::env(CORNER)
read_spef $::env(SPEF)
read_sdc flow/rename_tile/views.sdc
set_propagated_clock [all_clocks]
write_port_figures $::env(OUTPUT) {} $::env(SPEF)
