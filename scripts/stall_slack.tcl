set corner $::env(CORNER)
set margin [expr {double($::env(STALL_MARGIN))}]
set failed 0

proc unreadable {text} {
  puts "stall $::corner: FAIL, $text"
  exit 2
}

proc fail {text} {
  puts "stall $::corner $text: FAIL"
  incr ::failed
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

proc verdict {slack} {
  if {$slack < $::margin} {
    incr ::failed
    return FAIL
  }
  return PASS
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the registered stall, one copy for each lane and one for the core
set stall_pattern $::env(STALL_REGS)
set stall [get_cells -quiet $stall_pattern]
if {[llength $stall] < 2} {
  unreadable "found [llength $stall] stall registers ($stall_pattern)"
}
set stall_names [lsort [lmap cell $stall {get_full_name $cell}]]

# decision half: every path into the data pins of the stall registers
set decision_pattern $::env(STALL_DECISION_REGS)
set decision_ends [get_pins -quiet [lmap pattern $decision_pattern {string cat $pattern /D}]]
set start_kinds {
  {tag registers} {u_sequencer.tag_stage*} 1
  {RAW pipeline registers} {u_scatter.capture_* u_scatter.add_* u_scatter.write_*} 1
  {flush state} {u_reducer.flush_*} 1
  {stall registers} {u_scatter.stall_*} 1
  {reset pipeline} {u_reset.*} 0
  {other startpoints} {*} 0
}

if {![llength $decision_ends]} {
  fail "decision: no path ends at a D pin of $decision_pattern, which matches no register"
} else {
  # startpoints of the decision logic, sorted into kinds, first match wins
  set starts [get_fanin -to $decision_ends -startpoints_only -flat]
  foreach {start_kind patterns required} $start_kinds {
    set kind_starts($start_kind) {}
  }
  foreach pin $starts {
    foreach {start_kind patterns required} $start_kinds {
      if {[matches [get_full_name $pin] $patterns]} {
        lappend kind_starts($start_kind) $pin
        break
      }
    }
  }

  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -to $decision_ends -path_delay $kind -group_path_count 100000 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "decision $check: no path ends at a D pin of $decision_pattern"
      continue
    }
    set path [worst $paths]
    set slack [ps $path]
    puts [format "stall %s decision %s: %+.1f ps over %d endpoints (D pins of %s), worst %s: %s" $corner $check \
      $slack [llength $paths] $decision_pattern [path_name $path] [verdict $slack]]
    if {[llength $paths] != [llength $decision_ends]} {
      fail "decision $check: [llength $decision_ends] D pins, [llength $paths] timed"
    }

    foreach {start_kind patterns required} $start_kinds {
      set pins $kind_starts($start_kind)
      set paths {}
      if {[llength $pins]} {
        set paths [find_timing_paths -from $pins -to $decision_ends -path_delay $kind -group_path_count 1]
      }
      if {![llength $paths]} {
        if {$required} {
          fail "decision $check: no path from $start_kind ($patterns)"
        }
        continue
      }
      set count [llength $pins]
      puts [format "stall %s decision %s: from %s (%s), %+.1f ps over %d startpoint%s" $corner $check \
        $start_kind $patterns [ps [worst $paths]] $count [expr {$count == 1 ? "" : "s"}]]
    }
  }
}

# distribution half: every endpoint that the stall registers reach. The scan
# chain runs from each stall register into the SI pin of the next flop, a path
# that only mode shift uses, so those pins are counted apart.
set scan_pattern {*/SI}
set classes {
  {clock-gate enables} {*u_clock_gate.u_icg/ENA}
  {SRAM address and enable pins} {u_*.u_macro/addr_in* u_*.u_macro/ce_in u_*.u_macro/raddr_in* u_*.u_macro/ren_in}
  {other registers} {*}
}

# release 1.2 gates the SRAM clocks, and their enables form a class of their own
if {[info exists ::env(STALL_SRAM_GATES)] && $::env(STALL_SRAM_GATES) ne ""} {
  set classes [list {SRAM clock-gate enables} $::env(STALL_SRAM_GATES) {*}$classes]
}

set reached 0
set scan_pins 0
foreach pin [get_fanout -from [get_pins -of_objects $stall -filter "direction == output"] -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string match $scan_pattern $name]} {
    incr scan_pins
  } elseif {[get_property $pin direction] eq "input"} {
    incr reached
  }
}

foreach {check kind} {setup max hold min} {
  set paths [find_timing_paths -from $stall -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
  foreach {class patterns} $classes {
    set class_paths($class) {}
  }
  set counted {}
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match $scan_pattern $name]} {
      continue
    }
    lappend counted $path
    foreach {class patterns} $classes {
      if {[matches $name $patterns]} {
        lappend class_paths($class) $path
        break
      }
    }
  }
  if {![llength $counted]} {
    fail "distribution $check: no path starts at $stall_pattern"
    continue
  }

  foreach {class patterns} $classes {
    set found $class_paths($class)
    if {![llength $found]} {
      fail "distribution $check: no path reaches $class ($patterns)"
      continue
    }
    set path [worst $found]
    set slack [ps $path]
    set what $patterns
    if {$class eq "other registers"} {
      set gates [llength [lsearch -all -glob [lmap end $found {get_full_name [get_property $end endpoint]}] */ENA]]
      set what "[expr {[llength $found] - $gates}] data pins, $gates enables of inferred clock gates"
    }
    puts [format "stall %s distribution %s: %s, %+.1f ps over %d endpoints (%s), worst %s: %s" $corner $check \
      $class $slack [llength $found] $what [path_name $path] [verdict $slack]]
  }

  set path [worst $counted]
  set slack [ps $path]
  puts [format "stall %s distribution %s: total %+.1f ps over %d endpoints (all that %s reach, SI aside), worst %s: %s" \
    $corner $check $slack [llength $counted] $stall_pattern [path_name $path] [verdict $slack]]

  # An endpoint that the stall reaches without a timing check fails the half,
  # because its slack would otherwise go unreported.
  if {[llength $counted] != $reached} {
    fail "distribution $check: $reached endpoints reached, [llength $counted] timed"
  }
}

puts "stall $corner distribution: from [join $stall_names {, }]; $scan_pins scan-in pins (SI) after them are left\
  to mode shift"
puts "stall $corner: slack required at least $margin ps, [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
