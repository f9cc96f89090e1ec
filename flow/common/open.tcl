set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Reads the Liberty of one corner for every cell library in the database,
# so the threshold flavors follow the netlist. Each corner needs a session
# of its own, since several corners in one session mix their clock arrivals.
proc read_libraries {corner} {
  set pvt [dict get {WC SS TC TT BC FF} $corner]
  set found 0
  foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavor]} {
      continue
    }
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${pvt}_nldm_*.lib*
      foreach file [glob $pattern] {
        read_liberty $file
        incr found
      }
    }
  }
  if {$found == 0} {
    error "no Liberty found for the cell libraries of the database"
  }
}

# Wire parasitics for placement estimates. The platform's clock wire is about
# 51 ohm/um, while the tree will be routed on M5 at about 19.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc open_stage {database corner sdc} {
  read_db $database
  read_libraries $corner
  read_sdc $sdc
  set_wire_parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

# The functional SDC holds scan_en at 0. Freeing it lets port buffering and
# repair reach its net, and lets repair see the shift paths.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc write_stage {database} {
  file mkdir [file dirname $database]
  write_db $database
}
