# Times the design with every port at zero external delay, against axi_clk
# for the ports listed and clk for the others, and writes each port's slacks,
# so that scripts/view_compare.py can read a timing model's arcs against it,
# and each output's own wire capacitance, which scripts/view_wire.py folds
# into the model. The SPEF is read after the delays are set, since a session
# times a later constraint on a port wrongly until then.
proc write_port_figures {path axi_ports spef} {
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port $ports {
    set clock [expr {[lsearch -exact $axi_ports $port] >= 0 ? "axi_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  read_spef $spef

  set figures [open $path w]
  puts $figures "# port direction clock period slack_max_rise slack_max_fall slack_min_rise slack_min_fall\
    (none without a path) wire_fF"
  foreach port $ports {
    set clock [expr {[lsearch -exact $axi_ports $port] >= 0 ? "axi_clk" : "clk"}]
    set line [list [get_full_name $port] [get_property $port direction] $clock \
      [get_property [get_clocks $clock] period]]
    # An unread input reads a slack of 0 rather than none.
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay min_max -unconstrained]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend line [expr {[llength $paths] ? [get_property $port $property] : "none"}]
    }
    set wire 0
    if {[get_property $port direction] eq "output"} {
      set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
      sta::redirect_string_begin
      report_net -digits 4 [$net getName]
      if {![regexp {Wire capacitance: ([-0-9.e]+)} [sta::redirect_string_end] -> wire]} {
        error "no wire capacitance reported for [get_full_name $port]"
      }
    }
    lappend line $wire
    puts $figures [join $line " "]
  }
  close $figures
  utl::info FLW 62 "Wrote the design's port figures to $path."
}
