# Decode pins face the spine from the west and leave the north corner to scan.
set_io_pin_constraint -pin_names [get_ports dec_*] -region left:40-130
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:135-165
set_io_pin_constraint -pin_names [get_ports dispatch_*] -region right:10-160
set_io_pin_constraint -pin_names [get_ports {retire_* flush_*}] -region bottom:120-340
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region top:150-310

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
