set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {text} {
  puts "FAIL constraints $::mode $::corner: $text"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The values keep the units of the first library, which the file states, so
# that a reader with other library units can convert them.
with_output_to_variable units { report_units }
if {![regexp {time 1(\S+)} $units -> time_unit] || ![regexp {capacitance 1(\S+)} $units -> load_unit]} {
  fail "no time or capacitance unit in: $units"
}

# the mode's own constraints, as sign-off reads them
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# The constraints are run again in an interpreter of their own, in which each
# command is recorded instead. Object queries come back as tokens, so that the
# port groups are written as the constraints name them.
set replay [interp create]
set recorded {}
set objects {}
set virtual {}

proc record {command args} {
  lappend ::recorded [list $command {*}$args]
  return ""
}

proc query {command args} {
  set token "\x01[dict size $::objects]"
  dict set ::objects $token [list $command {*}$args]
  return $token
}

proc at_mean {clock} {
  dict set ::virtual $clock ${clock}_virtual
  return [list -clock ${clock}_virtual]
}

# Only the sign-off command's Tcl file, which holds at_mean_arrival, may be
# sourced. Another file could hold constraints that the replay never sees.
proc replay_source {path} {
  if {[catch {open $path} file]} {
    fail "the constraints source $path, which cannot be read"
  }
  set text [read $file]
  close $file
  if {![regexp {proc at_mean_arrival } $text]} {
    fail "the constraints source $path, which the hand-off files cannot carry"
  }
}

foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
    set_max_transition set_input_delay set_output_delay} {
  $replay alias $command record $command
}
foreach command {get_ports get_clocks get_lib_cells all_inputs all_outputs current_design} {
  $replay alias $command query $command
}
$replay alias source replay_source
$replay alias at_mean_arrival at_mean
set file [open $::env(SDC)]
set text [read $file]
close $file
if {[catch {$replay eval $text} message]} {
  fail "cannot replay $::env(SDC): $message"
}
interp delete $replay
if {![dict size $virtual]} {
  fail "no port delay of $::env(SDC) counts from at_mean_arrival"
}

# mean clock arrival
# Every rising-edge register of the clock counts at the midpoint of its early
# and late arrival, with the mode's derates and the driving cell on the clock
# port in force. SRAMs and clock gates are no sinks of the tree.
set latency {}
foreach clock [dict keys $virtual] {
  if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
    fail "registers on the falling edge of $clock, which the mean arrival leaves undefined"
  }
  set total 0.0
  set sinks 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr sinks
  }
  if {!$sinks} {
    fail "$clock reaches no register"
  }
  set measured [expr {$total / $sinks}]
  dict set latency $clock [format %.3f $measured]

  # The sign-off command's own figure is read for comparison only.
  if {[info commands mean_clock_arrival] eq ""} {
    fail "the constraints define no mean_clock_arrival to compare with"
  }
  set reference [mean_clock_arrival $clock]
  set difference [expr {[dict get $latency $clock] - $reference}]
  if {abs($difference) < 0.0005} {
    set difference 0.0
  }
  puts [format "latency %s %s %s: %s %s over %d registers, mean_clock_arrival %.3f, difference %.3f" \
    $mode $corner $clock [dict get $latency $clock] $time_unit $sinks $reference $difference]
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set pin [lindex $words $at+1]
    puts [format "latency %s %s %s: the mode's port delays hang off %s, early %.3f, late %.3f" $mode $corner \
      $clock [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {abs($difference) > 0.1} {
    fail [format "%s latency %s is %.3f %s from mean_clock_arrival" $clock [dict get $latency $clock] $difference \
      $time_unit]
  }
}

# port slacks of the sign-off view
source [file join [file dirname [info script]] port_slacks.tcl]
set report [open $::env(REPORT) w]
puts $report [join [port_slacks] \n]
close $report

# stand-alone constraints
proc word {value} {
  if {[dict exists $::objects $value]} {
    return "\[[dict get $::objects $value]\]"
  }
  return [list $value]
}

proc line {command} {
  join [lmap value $command { word $value }]
}

set clocks {}
set uncertainty {}
set cases {}
set loads {}
set budgets {}
foreach command $recorded {
  switch [lindex $command 0] {
    create_clock {
      lappend clocks [line $command]
      set name [lindex $command [expr {[lsearch -exact $command -name] + 1}]]
      if {[dict exists $virtual $name]} {
        set period [lindex $command [expr {[lsearch -exact $command -period] + 1}]]
        set twin [dict get $virtual $name]
        lappend clocks "create_clock -name $twin -period $period"
        lappend clocks "set_clock_latency -source [dict get $latency $name] \[get_clocks $twin\]"
      }
    }
    set_clock_uncertainty {
      set target [lindex $command end]
      if {![dict exists $objects $target] || [lindex [dict get $objects $target] 0] ne "get_clocks"} {
        fail "[line $command] does not name its clocks with get_clocks"
      }
      set names [lindex [dict get $objects $target] 1]
      foreach name $names {
        if {[dict exists $virtual $name]} {
          lappend names [dict get $virtual $name]
        }
      }
      lappend uncertainty [line [lrange $command 0 end-1]]\ \[[list get_clocks $names]\]
    }
    set_case_analysis {
      lappend cases [line $command]
    }
    set_driving_cell - set_load {
      lappend loads [line $command]
    }
    set_input_delay - set_output_delay {
      lappend budgets [line $command]
    }
    set_timing_derate - set_max_transition {
      # Derates are left to the top, whose timer applies its own to every cell
      # it sees, the block's timing view included. The view's input checks
      # already hold the block's derates, and its pins hold the transition
      # limits.
    }
  }
}

set header "# generated by flow/write_handoff_sdc.tcl for mode $mode at corner $corner, with"
dict for {clock twin} $virtual {
  append header " $twin at a latency of [dict get $latency $clock] $time_unit"
}
set out [open $::env(OUT) w]
puts $out $header
puts $out "set_units -time $time_unit -capacitance $load_unit\n"
puts $out [join $clocks \n]
puts $out [join $uncertainty \n]
if {[llength $cases]} {
  puts $out "\n# case analysis"
  puts $out [join $cases \n]
}
puts $out "\n# port drivers and loads"
puts $out [join $loads \n]
puts $out "\n# port budgets, from the mean clock arrival at the registers"
puts $out [join $budgets \n]
close $out
puts "constraints $mode $corner: [file tail $::env(OUT)] with [llength $budgets] port delays"
