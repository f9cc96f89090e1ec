# A setup repair on the routed top once stopped with RSZ-0074 on a net whose
# global route reached one of its three pins (net35993, from rebuffer36001 to
# two buffers that an earlier repair added 70 um east). Rebuffering builds its
# trees from those routes, so a setup repair that stops so is run again
# without buffering.
rename repair_timing resizer_repair_timing

proc repair_timing {args} {
  if {[catch {resizer_repair_timing {*}$args} message]} {
    if {$message ne "RSZ-0074" || "-setup" ni $args} {
      error $message
    }
    utl::warn FLW 60 "Setup repair stopped on RSZ-0074, so it runs again without buffering."
    resizer_repair_timing {*}$args -skip_buffering
  }
}

source flow/rename_unit/eco.tcl
