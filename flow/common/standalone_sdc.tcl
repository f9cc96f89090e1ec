source flow/common/open.tcl
suppress_message STA 1212

# SETTINGS
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set reference_sdc flow/$level/$mode.sdc
set tolerance 0.01
set failures 0

proc fail {message} {
  incr ::failures
  puts "failure $message"
}

proc ps {seconds} {
  format "%.4f" [expr {$seconds * 1e12}]
}

# LIBRARIES
# The kit's clock gates pass CLK to GCLK only when ENA or SE is 1, and
# OpenSTA then passes no clock through a gate whose SE is held at 1. Sign-off
# times with that condition dropped, so that in shift every register is
# clocked and counts towards the mean arrival. The sequential libraries are
# read from copies without it, written beside the output.
proc unconditional_copy {path folder} {
  file mkdir $folder
  set name [file rootname [file tail [string map {.gz ""} $path]]].lib
  set copy $folder/$name
  if {[string match *.gz $path]} {
    set text [exec gzip -dc $path]
  } else {
    set handle [open $path]
    set text [read $handle]
    close $handle
  }
  set lines {}
  set dropped 0
  set after_combinational 0
  foreach line [split $text \n] {
    if {$after_combinational && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
      incr dropped
      set after_combinational 0
      continue
    }
    set after_combinational [regexp {^\s*timing_type\s*:\s*combinational} $line]
    lappend lines $line
  }
  if {[string match *SEQ* $name] && !$dropped} {
    error "$path has no conditional clock gate arc to drop"
  }
  set handle [open $copy.[pid] w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

set copies [file dirname [expr {[info exists ::env(STANDALONE_SDC)] ? $::env(STANDALONE_SDC) : $::env(OUTPUT)}]]/liberty
read_db $::env(DATABASE)
set pvt [dict get {SS SS FF FF TT TT} $corner]
set liberty_files {}
foreach lib [[ord::get_db] getLibs] {
  if {![regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavor]} {
    continue
  }
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach path [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${pvt}_nldm_*.lib*] {
      if {$family eq "SEQ"} {
        set path [unconditional_copy $path $copies]
      }
      lappend liberty_files $path
    }
  }
}
if {[info exists ::env(TILE_VIEW)]} {
  lappend liberty_files $::env(TILE_VIEW)
}
foreach path $liberty_files {
  read_liberty $path
}

# SCENES
# One scene times the level's own SDC, the other the standalone one, both on
# the same parasitics. A referenced input delay cannot be removed from a
# mode once set (OpenSTA crashes later), so each SDC gets a mode of its own.
read_spef -name parasitics $::env(SPEF)
foreach scene {referenced standalone} {
  set_mode $scene
  define_scene $scene -mode $scene -liberty $liberty_files -spef parasitics
}
sta::set_analysis_type_cmd on_chip_variation

# REFERENCED CONSTRAINTS
# Read as sign-off reads them: after the tree, with propagated clocks.
sta::set_cmd_scene [sta::find_scene referenced]
set ::clock_tree_built 1
read_sdc -mode referenced $reference_sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# REFERENCE ARRIVALS
# OpenSTA seeds a -max port delay from the latest arrival of the clock's
# rising edge at the reference pin and a -min delay from the earliest, for
# inputs and outputs alike, without reconvergence credit. The proof below
# fails on any port where that is not so.
proc reference_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    foreach transition {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key name scene edge
        if {$name eq $clock && $scene eq "referenced" && $edge eq "rise"} {
          lappend times $time
        }
      }
    }
    if {![llength $times]} {
      error "no $side arrival of $clock's rising edge at [get_full_name $pin]"
    }
    dict set found $side [tcl::mathfunc::$side {*}$times]
  }
  return $found
}

set handle [open $reference_sdc]
set lines [split [read $handle] \n]
close $handle

set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "$reference_sdc: at_mean_arrival $clock chose [llength $chosen] reference pins, not one"
    }
    set label [lindex [split [lindex $chosen 0] ,] 1]
    set arrivals [reference_arrivals $::clock_arrival::chosen([lindex $chosen 0]) $clock]
    dict set references $variable [list $clock $label [dict get $arrivals max] [dict get $arrivals min]]
    puts "reference $clock $label late [ps [dict get $arrivals max]] early [ps [dict get $arrivals min]]"
  }
}
if {![dict size $references]} {
  error "$reference_sdc takes no port budget from at_mean_arrival"
}

# STANDALONE CONSTRAINTS
# The level's SDC line by line, with the helper left out and every delay
# counted from the reference pin written as a number from the clock edge.
# An input delay adds the reference's arrival and an output delay takes it
# off. Any other use of the helper stops the run.
proc resolved {line references} {
  set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$}
  if {![regexp $pattern $line -> indent command variable side delay rest] || ![dict exists $references $variable]} {
    error "cannot resolve: $line"
  }
  lassign [dict get $references $variable] clock label late early
  set arrival [expr {($side eq "max" ? $late : $early) * 1e12}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set delay [format "%.4f" [expr {$delay + $sign * $arrival}]]
  return "$indent$command -clock $clock -$side $delay $rest"
}

if {[info exists ::env(STANDALONE_SDC)]} {
  set standalone $::env(STANDALONE_SDC)
  puts "checking $standalone as given"
} else {
  set output $::env(OUTPUT)
  set text {}
  lappend text "# Standalone $mode constraints of $level at $corner, written by"
  lappend text "# flow/common/standalone_sdc.tcl from $reference_sdc on the final database"
  lappend text "# and its parasitics. Do not edit: make $level-sdc writes it again."
  lappend text "#"
  lappend text "# corner $corner"
  dict for {variable entry} $references {
    lassign $entry clock label late early
    lappend text "# reference $clock $label late [ps $late] early [ps $early]"
  }
  lappend text ""
  set used 0
  foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend text "# Port delays count from the clock edge at the clock pin and hold the mean"
      lappend text "# clock arrival at the port registers at $corner, so the clocks are propagated."
      lappend text "set_propagated_clock \[all_clocks\]"
      lappend text ""
      incr used
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      lassign [dict get $references $variable] clock label late early
      lappend text "# $clock reaches $label, the port register nearest the mean clock arrival,"
      lappend text "# [format %.1f [expr {$late * 1e12}]] ps late and [format %.1f [expr {$early * 1e12}]] ps early at $corner."
    } elseif {[regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $references $variable]} {
      lappend text [resolved $line $references]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_tree_built} $line]} {
      error "cannot resolve: $line"
    } else {
      lappend text $line
    }
  }
  if {$used != 1} {
    error "$reference_sdc sources the helper $used times, not once"
  }
  file mkdir [file dirname $output]
  set standalone $output.new
  set handle [open $standalone w]
  puts $handle [string trimright [join $text \n]]
  close $handle
}

# The helper's guard on input delays keeps its list of referenced ports
# across modes, and would refuse the standalone mode's -min after its -max
# on those ports. That mode holds no reference pin, so the timer's own
# command is put back for it.
rename ::sta::set_input_delay_cmd {}
rename ::clock_arrival::set_delay ::sta::set_input_delay_cmd
sta::set_cmd_scene [sta::find_scene standalone]
read_sdc -mode standalone $standalone
set_propagated_clock [all_clocks]

# PROOF
# Every port path's worst slack, setup and hold, must be the same under the
# two SDCs.
proc worst {scene side direction port} {
  set slack ""
  foreach path_end [find_timing_paths -$direction $port -path_delay $side -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[get_property $path_end slack] * 1.0}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set compared 0
set timed 0
set largest 0.0
set largest_at ""
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  set direction [expr {[get_property $object direction] eq "input" ? "from" : "to"}]
  if {[get_property $object direction] ni {input output}} {
    continue
  }
  foreach side {max min} {
    set old [worst referenced $side $direction $object]
    set new [worst standalone $side $direction $object]
    incr compared
    if {$old eq "" && $new eq ""} {
      continue
    }
    if {$old eq "" || $new eq ""} {
      fail "$port $side: referenced '$old', standalone '$new'"
      continue
    }
    incr timed
    set difference [expr {abs($new - $old)}]
    if {$difference > $largest} {
      set largest $difference
      set largest_at "$port $side"
    }
    if {$difference > $tolerance} {
      fail "$port $side slack [format %.4f $old] ps referenced, [format %.4f $new] ps standalone"
    }
  }
}
foreach side {max min} {
  foreach scene {referenced standalone} {
    puts "worst_${side}_$scene [ps [sta::worst_slack_scene $scene $side]]"
  }
}
puts "port_checks $compared"
puts "port_checks_timed $timed"
puts "largest_difference_ps [format %.4f $largest] $largest_at"
if {!$timed} {
  fail "no port path is timed"
}

if {$failures} {
  puts "STANDALONE SDC FAIL: $failures ports differ by more than $tolerance ps"
  if {![info exists ::env(STANDALONE_SDC)]} {
    file delete -force $standalone
  }
  exit 1
}
if {![info exists ::env(STANDALONE_SDC)]} {
  file rename -force $standalone $output
  puts "wrote $output"
}
puts "STANDALONE SDC PASS"
