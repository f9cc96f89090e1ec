set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# Leaf instances of these ASAP7 masters have no Liberty, since they carry no
# logic. Every other black box is an unlinked instance.
set physical_masters {TAPCELL_* FILLER* DECAP*}

set failures {}
set figures {}
set notes {}
set block_instances {}
set top_name ""

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc figure {key value} {
  lappend ::figures [list $key $value]
}

proc note {message} {
  lappend ::notes $message
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc file_date {path} {
  clock format [file mtime $path] -format "%Y-%m-%dT%H:%M:%SZ" -gmt 1
}

proc ps {seconds} {
  format "%.2f" [expr {$seconds * 1e12}]
}

proc is_physical {master} {
  foreach pattern $::physical_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Text of a report command, for parsing.
proc captured {command} {
  sta::redirect_string_begin
  set result [uplevel 1 $command]
  return [list $result [sta::redirect_string_end]]
}

# {title {count names}} for each "Found N ..." or "There are N ..." heading
# of a report. Its items follow it at the given indent, and the deeper lines
# below an item are left out.
proc sections {text pattern indent} {
  set counts {}
  set names {}
  set heading ""
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> count title]} {
      set heading $title
      dict set counts $heading $count
      dict set names $heading {}
    } elseif {$heading ne "" && [regexp "^$indent\\S" $line]} {
      set name [string trim $line]
      dict lappend names $heading $name
    }
  }
  set found {}
  dict for {heading count} $counts {
    dict set found $heading [list $count [dict get $names $heading]]
  }
  return $found
}

proc has_loads {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0
  }
  set edges [$vertex out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  return $loaded
}

proc constrained {direction pin} {
  if {$pin eq "NULL"} {
    return 0
  }
  foreach path_end [find_timing_paths -$direction $pin -path_delay max] {
    if {abs([sta::time_ui_sta [get_property $path_end slack]]) < 1e-6} {
      return 1
    }
  }
  return 0
}

proc owner {pin_name} {
  foreach block $::block_instances {
    if {[string match $block/* $pin_name]} {
      return $block
    }
  }
  return $::top_name
}

# {corner C clocks {clock {pin late early}}} from the header that
# flow/common/standalone_sdc.tcl writes, or nothing for an SDC without one.
proc resolved_references {path} {
  set found {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^# corner (\S+)$} $line -> corner]} {
      dict set found corner $corner
    } elseif {[regexp {^# reference (\S+) (\S+) late (\S+) early (\S+)$} $line -> clock pin late early]} {
      dict set found clocks $clock [list $pin $late $early]
    } elseif {![string match "#*" $line]} {
      break
    }
  }
  close $handle
  if {[dict exists $found corner] != [dict exists $found clocks]} {
    error "$path has a partial header of resolved port budgets"
  }
  return $found
}

proc path_rows {path_ends} {
  set rows {}
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e12}]
    lappend rows [list $slack $start $end [owner $start] [owner $end]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 9]
}

proc print_rows {title rows} {
  puts $title
  puts [format "  %10s  %-12s %-12s %s" "slack ps" "from" "to" "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack start end from to
    set mark [expr {$from ne $to ? "*" : " "}]
    puts [format "%s %10.2f  %-12s %-12s %s -> %s" $mark $slack $from $to $start $end]
  }
  if {![llength $rows]} {
    puts "  none"
  }
  puts ""
}

proc run {} {
  # SETTINGS
  set top [setting FLAT_TOP]
  set ::top_name $top
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set sdc [setting FLAT_SDC]
  set netlists [setting FLAT_NETLISTS]
  set top_spef [setting FLAT_SPEF none]
  set block_spefs [setting FLAT_BLOCK_SPEF none]
  set test [setting FLAT_TEST 0]
  set clocks [setting FLAT_CLOCKS propagated]
  if {![dict exists {SS setup FF hold} $corner]} {
    error "FLAT_CORNER is $corner, not SS or FF"
  }
  set check [dict get {SS setup FF hold} $corner]
  set delay [dict get {setup max hold min} $check]

  figure design $top
  figure mode $mode
  figure corner $corner
  figure judged $check
  if {$test} {
    figure test_mode 1
    note "test mode with parasitics '$top_spef' and $clocks clocks: not a sign-off figure"
  } elseif {$top_spef eq "none" || $clocks ne "propagated"} {
    fail "outside test mode every level needs its SPEF and the clocks must be propagated"
  }

  # FILES
  set files [concat $netlists [list $sdc]]
  if {$top_spef ne "none"} {
    lappend files $top_spef
  }
  set spef_of {}
  if {$block_spefs ne "none"} {
    foreach entry $block_spefs {
      lassign [split $entry =] module path
      dict set spef_of $module $path
      lappend files $path
    }
  }
  set missing 0
  foreach path $files {
    if {![file isfile $path]} {
      fail "missing file $path"
      incr missing
    } else {
      figure input "$path [file_date $path]"
    }
  }
  if {$missing} {
    return
  }

  # LIBERTY
  # One corner a session, for the threshold flavors that the netlists use.
  set flavors {}
  foreach netlist $netlists {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    foreach {suffix flavor} {L LVT SL SLVT R RVT} {
      if {[string first "_ASAP7_75t_$suffix " $text] >= 0 && $flavor ni $flavors} {
        lappend flavors $flavor
      }
    }
  }
  figure flavors [join $flavors ,]
  set liberty_files 0
  foreach flavor $flavors {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach path [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*] {
        read_liberty $path
        incr liberty_files
      }
    }
  }
  if {!$liberty_files || $liberty_files != 5 * [llength $flavors]} {
    fail "read $liberty_files Liberty files for the flavors {$flavors} at $corner"
  }

  # NETLISTS
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design $top]} {
    fail "$top did not link"
    return
  }

  set leaves 0
  set physical 0
  set unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} {
      continue
    }
    incr leaves
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    if {[is_physical [get_property $inst ref_name]]} {
      incr physical
    } else {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  figure leaf_instances $leaves
  figure physical_cells $physical
  figure unlinked_instances [llength $unlinked]
  if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
  }

  # BLOCKS
  # The blocks are the hierarchical instances of the top, each a copy of a
  # netlist that has its own SPEF.
  foreach inst [get_cells *] {
    if {![$inst is_leaf]} {
      lappend ::block_instances [get_full_name $inst]
    }
  }
  set ::block_instances [lsort -dictionary $::block_instances]
  figure block_instances [llength $::block_instances]
  set modules {}
  foreach path $::block_instances {
    dict lappend modules [get_property [get_cells $path] ref_name] $path
  }
  dict for {module paths} $modules {
    if {[dict exists $spef_of $module]} {
      continue
    }
    if {$test} {
      note "[llength $paths] instances of $module have no SPEF in test mode"
    } else {
      fail "no SPEF for the [llength $paths] instances of $module"
    }
  }
  foreach module [dict keys $spef_of] {
    if {![dict exists $modules $module]} {
      fail "no instance of $module in $top: its netlist was not read or it is not placed"
    }
  }

  # PARASITICS
  # Each file is read once, ahead of the SDC, whose port budgets follow the
  # clock latencies. A second read_spef -path adds to a block's nets rather
  # than replacing them.
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  dict for {module paths} $modules {
    if {[dict exists $spef_of $module]} {
      foreach path $paths {
        read_spef -path $path [dict get $spef_of $module]
      }
    }
  }

  # CONSTRAINTS
  # Port budgets are read as chip integration gets them: from a standalone
  # SDC whose delays hold the mean clock arrival at the top's own port
  # registers, resolved at this corner in sign-off's session with the tiles'
  # views. Read through the helper here, the mean would take in every tile
  # register as well. The helper's SDC serves in test mode only.
  set references [resolved_references $sdc]
  if {[dict exists $references corner]} {
    set resolved_at [dict get $references corner]
    figure constraints "standalone, resolved at $resolved_at"
    if {$resolved_at ne $corner} {
      fail "$sdc holds port budgets resolved at $resolved_at, not at $corner"
    }
    dict for {name entry} [dict get $references clocks] {
      lassign $entry label late early
      figure reference_pin_$name $label
      figure reference_${name}_late_ps $late
      figure reference_${name}_early_ps $early
    }
  } elseif {$test} {
    figure constraints referenced
    note "$sdc counts port budgets from the helper's reference pin, which in a flat session is the mean of every register"
  } else {
    figure constraints referenced
    fail "$sdc is not a standalone SDC with resolved port budgets (make rename_unit-sdc writes them)"
  }
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names [get_full_name $clock]
  }
  figure clocks [join [lsort $clock_names] ,]
  if {![llength $clock_names]} {
    fail "$sdc creates no clock"
  }

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
  # shift every gated register would be unclocked. The case value is moved
  # from scan_en to the SE pins of the scan flops: the gates then pass the
  # clock, and every scan mux still selects SI. The port and the gates' SE
  # pins stay constant in the mode, so check_setup may list them untimed.
  set held {}
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] && [sta::pin_case_logic_value [sta::get_port_pin_error port $scan_enable]] eq "1"} {
    lappend held scan_en
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $pin]
      }
    }
    set scan_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] \
                     -filter "lib_pin_name == SE"]
    unset_case_analysis $scan_enable
    set_case_analysis 1 $scan_pins
    figure scan_enable_case_pins [llength $scan_pins]
    figure clock_gates_held_open [expr {[llength $held] - 1}]
    note "scan_en held at 1 on the SE pins of [llength $scan_pins] scan flops in place of the port"
  }

  # The graph is built here, since the load test below walks its edges.
  sta::worst_slack_cmd max

  # ANNOTATION
  # A driver without a load, such as an unused input port, has no wire to
  # annotate.
  lassign [captured {report_parasitic_annotation -report_unannotated}] _ annotation
  set found [sections $annotation {^Found (\d+) (unannotated drivers|partially unannotated drivers)\.} " "]
  foreach {title key} {"unannotated drivers" unannotated_drivers "partially unannotated drivers" partially_unannotated_drivers} {
    if {![dict exists $found $title]} {
      fail "report_parasitic_annotation gave no count of $title"
      continue
    }
    lassign [dict get $found $title] count names
    set loaded {}
    set unloaded 0
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && ![has_loads $pin]} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
    if {$unloaded + [llength $loaded] != $count} {
      fail "report_parasitic_annotation counted $count $title but listed [expr {$unloaded + [llength $loaded]}]"
    }
    figure $key [llength $loaded]
    figure ${key}_without_loads $unloaded
    if {[llength $loaded]} {
      if {$test} {
        note "[llength $loaded] $title allowed in test mode"
      } else {
        fail "[llength $loaded] $title, first [lindex $loaded 0]"
      }
    }
  }

  # CONSTRAINED PATHS
  # check_setup lists a port or an endpoint that has only a set_max_delay
  # bound, such as the reset synchronizers' first stage. Each of those must
  # still start or end a constrained path.
  lassign [captured {check_setup -verbose}] clean setup_text
  set found [sections $setup_text {^Warning: There (?:is|are) (\d+) (.+)\.$} "  "]
  set bounded 0
  set held_untimed 0
  dict for {title entry} $found {
    lassign $entry count names
    if {[regexp {^input ports? missing set_input_delay$} $title]} {
      set direction from
    } elseif {[regexp {^unconstrained endpoints?$} $title]} {
      set direction to
    } else {
      fail "check_setup: $count $title"
      continue
    }
    if {[llength $names] != $count} {
      fail "check_setup counted $count $title but listed [llength $names]"
    }
    set open {}
    foreach name $names {
      if {$name in $held} {
        incr held_untimed
      } elseif {[constrained $direction [sta::find_pin $name]]} {
        incr bounded
      } else {
        lappend open $name
      }
    }
    if {[llength $open]} {
      fail "check_setup: [llength $open] $title without a constrained path, first [lindex $open 0]"
    }
  }
  if {!$clean && ![dict size $found]} {
    fail "check_setup reported problems that were not parsed: [string trim $setup_text]"
  }
  figure check_setup [expr {$clean ? "clean" : "listed"}]
  figure bounded_by_max_delay $bounded
  figure held_by_case_untimed $held_untimed

  # SLACK
  foreach {name side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-6} {
      figure ${name}_wns_ps none
      fail "no constrained $name path"
      continue
    }
    figure ${name}_wns_ps [ps $worst]
    figure ${name}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
    figure ${name}_violating_endpoints [sta::endpoint_violation_count $side]
  }
  figure max_slew_violations [sta::max_slew_violation_count]
  figure max_capacitance_violations [sta::max_capacitance_violation_count]

  # CLOCK ARRIVAL
  # The SDC counts port budgets from a register near the mean clock arrival.
  # In a flat netlist that mean takes in the tiles' registers, which sign-off
  # leaves out with the tiles' views, so the top's own mean is reported
  # beside it. Port paths then differ from sign-off's by the gap.
  if {$clocks eq "propagated"} {
    set all_registers {}
    set top_registers {}
    foreach pin [all_registers -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      set own [expr {[owner [get_full_name $pin]] eq $top}]
      foreach clock [get_property $pin clocks] {
        dict lappend all_registers [get_full_name $clock] $arrival
        if {$own} {
          dict lappend top_registers [get_full_name $clock] $arrival
        }
      }
    }
    dict for {name values} $all_registers {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      figure clock_mean_${name}_ps [format "%.2f" $mean]
      if {[dict exists $top_registers $name]} {
        set own [dict get $top_registers $name]
        set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        figure clock_mean_${name}_top_registers_ps [format "%.2f" $own_mean]
        if {abs($own_mean - $mean) > 5.0} {
          note "$name reaches the top's own registers [format %.1f [expr {$own_mean - $mean}]] ps after the mean of all registers"
        }
      }
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] name label
      figure reference_pin_$name $label
    }

    # The reference register's own arrival in this session, beside the one
    # that the budgets hold.
    if {[dict exists $references clocks]} {
      dict for {name entry} [dict get $references clocks] {
        set pin [sta::find_pin [lindex $entry 0]]
        if {$pin eq "NULL"} {
          fail "reference pin [lindex $entry 0] of $name is not in the flat netlist"
          continue
        }
        figure reference_${name}_flat_late_ps [format "%.2f" [get_property $pin arrival_max_rise]]
        figure reference_${name}_flat_early_ps [format "%.2f" [get_property $pin arrival_min_rise]]
      }
    }
  }

  set judged [sta::worst_slack_cmd $delay]
  if {$judged < 0} {
    fail "$check slack [ps $judged] ps at $corner"
  }

  # PATHS
  set worst [path_rows [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
  set crossing {}
  if {[llength $::block_instances]} {
    set boundary [get_pins -of_objects [get_cells $::block_instances]]
    set crossing [path_rows [find_timing_paths -path_delay $delay -through $boundary \
                               -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
    if {[llength $crossing]} {
      figure boundary_${check}_wns_ps [format "%.2f" [lindex $crossing 0 0]]
    } else {
      fail "no $check path crosses a block boundary"
    }

    # Paths that stay inside a block, for comparison with the block's own
    # timing.
    set block_starts {}
    set block_ends {}
    foreach pin [all_registers -clock_pins] {
      if {[owner [get_full_name $pin]] ne $top} {
        lappend block_starts $pin
      }
    }
    foreach pin [all_registers -data_pins] {
      if {[owner [get_full_name $pin]] ne $top} {
        lappend block_ends $pin
      }
    }
    set inside [path_rows [find_timing_paths -path_delay $delay -from $block_starts -to $block_ends \
                             -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]
    figure block_internal_${check}_wns_ps [expr {[llength $inside] ? [format "%.2f" [lindex $inside 0 0]] : "none"}]
  }
  foreach {prefix rows} [list path $worst boundary_path $crossing] {
    set index 0
    foreach row $rows {
      figure ${prefix}_[incr index] [format "%.2f %s %s" {*}[lrange $row 0 2]]
    }
  }

  # REPORT
  set report [setting FLAT_REPORT]
  file mkdir [file dirname $report]
  sta::redirect_file_begin $report
  puts "Flat timing of $top, mode $mode, corner $corner, $check judged"
  puts "Netlists $netlists"
  puts "Parasitics $top_spef, blocks $block_spefs"
  puts "Constraints $sdc, clocks $clocks"
  puts ""
  puts "ANNOTATION"
  puts [string trim $annotation]
  puts ""
  puts "CHECK_SETUP"
  puts [expr {$clean ? "clean" : [string trim $setup_text]}]
  puts ""
  print_rows "WORST $check PATHS (* crosses a block boundary)" $worst
  print_rows "WORST $check PATHS THROUGH A BLOCK BOUNDARY" $crossing
  puts "WORST $check PATH"
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2
  if {[llength $crossing]} {
    puts "WORST $check PATH THROUGH A BLOCK BOUNDARY"
    report_checks -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
  sta::redirect_file_end
  figure report $report
  print_rows "WORST $check PATHS (* crosses a block boundary)" $worst
}

if {[catch run message]} {
  fail "stopped: $message"
}

# SUMMARY
figure failures [llength $failures]
figure verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set lines {}
foreach pair $figures {
  lappend lines [join $pair " "]
}
foreach message $notes {
  lappend lines "note $message"
}
foreach message $failures {
  lappend lines "failure $message"
}
puts [join $lines \n]
if {[catch {
  set summary [setting FLAT_SUMMARY]
  file mkdir [file dirname $summary]
  set handle [open $summary w]
  puts $handle [join $lines \n]
  close $handle
} message]} {
  fail "summary not written: $message"
}

if {[llength $failures]} {
  puts "FLAT TIMING FAIL: [llength $failures] items"
  exit 1
}
puts "FLAT TIMING PASS"
