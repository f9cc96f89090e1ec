# Decode pins face the spine from the west and leave the north corner to scan.
# Retire and flush enter west of the clock pins, below the channels that lead
# to the free lists in the west half of the spine.
set_io_pin_constraint -pin_names [get_ports dec_*] -region left:40-130
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:135-165
set_io_pin_constraint -pin_names [get_ports dispatch_*] -region right:10-160
set_io_pin_constraint -pin_names [get_ports {retire_* flush_*}] -region bottom:110-225
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region top:150-310

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
