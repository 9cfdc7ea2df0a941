set corner $::env(CORNER)
set check $::env(CHECK)
set kind [dict get {setup max hold min} $check]
set tolerance 0.001

proc unreadable {text} {
  puts "sram $::corner: FAIL, $text"
  exit 2
}

proc fail {text} {
  puts "sram $::corner $::check: FAIL, $text"
  exit 1
}

foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    unreadable "cannot read $lib: $message"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  unreadable "cannot read $::env(ODB): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  unreadable "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {read_spef $::env(SPEF)} message]} {
  unreadable "cannot read $::env(SPEF): $message"
}

# path ends give their slack in seconds
proc ps {path} {
  return [expr {[$path slack] * 1e12}]
}

proc path_name {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

proc worst {paths} {
  set found [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$found slack]} {
      set found $path
    }
  }
  return $found
}

proc design_worst {} {
  return [worst [find_timing_paths -path_delay $::kind -group_path_count 1]]
}

proc instance_of {pin} {
  return [lindex [split [get_full_name $pin] /] 0]
}

# SRAM instances and their pins
set types {}
set outputs {}
set inputs {}
foreach macro $::env(SRAM_MACROS) {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    set name [get_full_name $cell]
    set type($name) $macro
    lappend types $macro
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
  }
}
set instances [lsort [array names type]]
if {![llength $instances]} {
  fail "no instance of $::env(SRAM_MACROS)"
}
set counts {}
foreach macro [lsort -unique $types] {
  lappend counts "[llength [lsearch -all $types $macro]] $macro"
}
puts "sram $corner: [llength $instances] SRAM instances ([join $counts {, }])"

# paths launched at the SRAM outputs and captured at their inputs
set launched [find_timing_paths -through $outputs -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
set captured [find_timing_paths -to $inputs -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
foreach {what paths} [list "launched at SRAM outputs" $launched "captured at SRAM inputs" $captured] {
  if {![llength $paths]} {
    fail "no $check path $what"
  }
  set path [worst $paths]
  puts [format "sram %s %s: %s, %+.1f ps over %d endpoints, worst %s" $corner $check $what [ps $path] \
    [llength $paths] [path_name $path]]
}

# The SDC's own SRAM derates are measured rather than parsed: each is found
# from the arrival (or required time) at one SRAM pin of each type, timed with
# two known instance derates.
proc arrival_at {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay $::kind -group_path_count 1] 0]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [get_property $point arrival]
    }
  }
  unreadable "no arrival at [get_full_name $pin]"
}

proc required_at {pin} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $::kind -group_path_count 1] 0] required]
}

proc measure {pin derate probe low high} {
  set cell [get_cells [instance_of $pin]]
  set as_read [$probe $pin]
  set_timing_derate {*}$derate $low $cell
  set at_low [$probe $pin]
  set_timing_derate {*}$derate $high $cell
  set at_high [$probe $pin]
  if {$at_high == $at_low} {
    fail "an instance derate $derate does not move [get_full_name $pin]"
  }
  set factor [expr {$low + ($high - $low) * ($as_read - $at_low) / ($at_high - $at_low)}]
  set_timing_derate {*}$derate $factor $cell
  return $factor
}

set before [ps [design_worst]]
foreach macro [lsort -unique $types] {
  foreach path $launched {
    if {$type([instance_of [get_property $path startpoint]]) eq $macro} {
      set out_pin($macro) [get_property $path startpoint]
      break
    }
  }
  foreach path $captured {
    if {$type([instance_of [get_property $path endpoint]]) eq $macro} {
      set in_pin($macro) [get_property $path endpoint]
      break
    }
  }
  if {![info exists out_pin($macro)] || ![info exists in_pin($macro)]} {
    fail "$macro has no $check path both from an output and into an input"
  }
  if {$check eq "setup"} {
    set delay_derate($macro) [measure $out_pin($macro) {-late -cell_delay} arrival_at 1.0 2.0]
    set check_derate($macro) [measure $in_pin($macro) {-late -cell_check} required_at 1.0 2.0]
    puts [format "sram %s %s: %s as the SDC derates it, clock-to-output x%.3f, setup x%.3f" $corner $check $macro \
      $delay_derate($macro) $check_derate($macro)]
  } else {
    set delay_derate($macro) [measure $out_pin($macro) {-early -cell_delay} arrival_at 0.5 1.0]
    set check_derate($macro) [measure $in_pin($macro) {-early -cell_check} required_at 1.0 2.0]
    puts [format "sram %s %s: %s as the SDC derates it, clock-to-output x%.3f, hold x%.3f" $corner $check $macro \
      $delay_derate($macro) $check_derate($macro)]
  }
}

proc apply {scale} {
  foreach name $::instances {
    set cell [get_cells $name]
    set macro $::type($name)
    if {$::check eq "setup"} {
      set_timing_derate -late [expr {$scale * $::delay_derate($macro)}] -cell_delay $cell
      set_timing_derate -late [expr {$scale * $::check_derate($macro)}] -cell_check $cell
    } else {
      set_timing_derate -early [expr {$scale * $::delay_derate($macro)}] -cell_delay $cell
      set_timing_derate -early [expr {$::check_derate($macro) / $scale}] -cell_check $cell
    }
  }
  return [design_worst]
}

# the measured derates, set again on the instances, must give the same timing
set path [apply 1.0]
set slack [ps $path]
if {abs($slack - $before) > 0.01} {
  fail [format "the measured derates give WNS %+.2f ps, the SDC %+.2f ps" $slack $before]
}
if {$slack < 0} {
  fail [format "WNS %+.1f ps at the SDC's derate, %s" $slack [path_name $path]]
}
puts [format "sram %s %s: design WNS %+.1f ps at the SDC's derate, worst %s" $corner $check $slack [path_name $path]]

# Setup: the largest scale that still closes. Hold: the smallest scale of
# the clock-to-output delay, with the hold time divided by the same scale.
if {$check eq "setup"} {
  set good 1.0
  set bad 2.0
  while {[ps [apply $bad]] >= 0} {
    set good $bad
    set bad [expr {$bad * 2}]
    if {$bad > 64} {
      fail "setup still closes with the SRAM delays scaled by 64"
    }
  }
} else {
  set good 1.0
  set bad 0.5
  while {[ps [apply $bad]] >= 0} {
    set good $bad
    set bad [expr {$bad / 2}]
    if {$bad < 1.0 / 64} {
      fail "hold still closes with the SRAM clock-to-output delays divided and hold times multiplied by 64"
    }
  }
}
while {abs($good - $bad) > $tolerance} {
  set middle [expr {($good + $bad) / 2}]
  if {[ps [apply $middle]] >= 0} {
    set good $middle
  } else {
    set bad $middle
  }
}

set typical {}
foreach macro [lsort -unique $types] {
  lappend typical [format "x%.3f" [expr {$good * $delay_derate($macro)}]]
}
set typical [lsort -unique $typical]
if {$check eq "setup"} {
  set limit "closes up to"
  set scaled "clock-to-output delay and setup time"
} else {
  set limit "closes down to"
  set scaled [format "clock-to-output delay, with its hold time up to x%.3f" [expr {1.0 / $good}]]
}
if {$good == $bad} {
  fail "the search ended without a failing scale"
} else {
  set failing [apply $bad]
  set endpoint [get_property $failing endpoint]
  apply $good
  set passing [worst [find_timing_paths -to $endpoint -path_delay $kind -group_path_count 1]]
  puts [format "sram %s %s: %s x%.3f of the SDC's %s (%s of the typical view), to within %.3f" $corner $check \
    $limit $good $scaled [join $typical {, }] $tolerance]
  puts [format "sram %s %s: binds at %s, %+.2f ps at x%.3f and %+.2f ps at x%.3f" $corner $check \
    [path_name $failing] [ps $passing] $good [ps $failing] $bad]
}
puts "sram $corner $check: PASS"
exit 0
