set corner $::env(PIN_SLEW_CORNER)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# SESSION
source flow/common/open.tcl
read_db $::env(PIN_SLEW_DATABASE)
read_libraries [dict get {SS WC FF BC TT TC} $corner]
read_liberty $::env(PIN_SLEW_TILE_VIEW)
set ::clock_tree_built 1
read_sdc $::env(PIN_SLEW_SDC)
if {[info exists ::env(PIN_SLEW_SPEF)]} {
  read_spef $::env(PIN_SLEW_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The functional SDC holds scan_en, which would leave the tiles' scan_en
# pins without a transition.
unset_case_analysis [get_ports scan_en]

# PIN GROUPS
# A bus is one group, with the largest late transition and the least early
# one over its bits in every tile, rise and fall.
set groups {}
foreach instance [get_cells -quiet -filter "ref_name == rename_tile" *] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set name [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
    set late [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set early [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
    if {![dict exists $groups $name]} {
      dict set groups $name [list $late [get_full_name $pin] $early [get_full_name $pin] 0]
    }
    lassign [dict get $groups $name] worst worst_pin least least_pin count
    if {$late > $worst} {
      set worst $late
      set worst_pin [get_full_name $pin]
    }
    if {$early < $least} {
      set least $early
      set least_pin [get_full_name $pin]
    }
    dict set groups $name [list $worst $worst_pin $least $least_pin [incr count]]
  }
}
if {![dict exists $groups clk]} {
  error "no clk pin of a rename_tile instance in [[ord::get_db_block] getName]"
}
if {[lindex [dict get $groups clk] 0] <= 0} {
  error "the tiles' clk pins have no transition, so the clock does not reach them"
}

set handle [open $::env(PIN_SLEW_OUTPUT) w]
puts $handle "# corner group pins late_max_ps pin early_min_ps pin"
foreach name [lsort [dict keys $groups]] {
  lassign [dict get $groups $name] worst worst_pin least least_pin count
  puts $handle [format "%s %s %d %.1f %s %.1f %s" $corner $name $count $worst $worst_pin $least $least_pin]
}
close $handle
utl::info FLW 64 "Wrote the transitions at [dict size $groups] tile pin groups to $::env(PIN_SLEW_OUTPUT)."
