# Decode pins face the spine from the west and leave the north corner to scan.
# The chains of the two east tiles start and end on the east edge, above the
# dispatch port, since from the west their scan paths cross the whole block
# and miss the functional port budget.
# Retire and flush enter west of the clock pins, below the channels that lead
# to the free lists in the west half of the spine.
set_io_pin_constraint -pin_names [get_ports dec_*] -region left:40-130
set east_scan {scan_in[6] scan_in[7] scan_in[14] scan_in[15]
  scan_out[6] scan_out[7] scan_out[14] scan_out[15]}
set west_scan {}
foreach port [get_ports scan_*] {
  if {[get_name $port] ni $east_scan} {
    lappend west_scan $port
  }
}
set_io_pin_constraint -pin_names $west_scan -region left:135-165
set_io_pin_constraint -pin_names [get_ports $east_scan] -region right:165-180
set_io_pin_constraint -pin_names [get_ports dispatch_*] -region right:10-160
set_io_pin_constraint -pin_names [get_ports {retire_* flush_*}] -region bottom:110-225
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region top:150-310

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
