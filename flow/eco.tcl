set started [clock seconds]
set report [open $::env(REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}

# SS times setup, SS and FF time hold
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# The corners' scenes pass to the first mode that is set, so shift is given
# scenes of its own.
set ::clock_tree_built 1
set_mode func
# Layout sets SCAN_EN_FREE, which leaves scan_en free in the functional
# constraints. It is cleared, so that func holds scan_en low as at sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_mode shift
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
define_scene shift_ss -mode shift -liberty $::env(LIBS_SS)
define_scene shift_ff -mode shift -liberty $::env(LIBS_FF)
set scenes {func SS ss func FF ff shift SS shift_ss shift FF shift_ff}

proc read_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
  foreach {mode corner scene} $::scenes {
    read_spef -corner $scene $::env(SPEF)
  }
}

# Release 1.7 repairs setup to a margin (ps), and counts an end under it as
# failing; hold is repaired to zero in every release.
set ::setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]

# violating endpoints of a scene, with their slack in ps
proc failing_ends {scene kind} {
  set ends {}
  set floor [expr {$kind eq "max" ? $::setup_margin : 0}]
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max [expr {$floor * 1e-12}] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < $floor} {
      dict set ends [get_full_name [$path pin]] $slack
    }
  }
  return $ends
}

proc worst_slack {scene kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -scenes $scene] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc limit_violations {scene check} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $scene
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# a row for each mode and corner, and the violation count of each mode
proc timing_table {title} {
  note "\n$title"
  note [format "%-6s %-6s %9s %10s %10s %11s %9s %6s %6s %6s" mode corner "WNS ps" "TNS ps" "setup ends" \
    "hold WNS ps" "hold ends" slew cap fanout]
  set counts {func 0 shift 0}
  foreach {mode corner scene} $::scenes {
    set setup [failing_ends $scene max]
    set hold [failing_ends $scene min]
    set tns 0.0
    foreach slack [dict values $setup] {
      set tns [expr {$tns + $slack}]
    }
    set limits {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
      lappend limits [limit_violations $scene $check]
    }
    note [format "%-6s %-6s %9.1f %10.1f %10d %11.1f %9d %6d %6d %6d" $mode $corner [worst_slack $scene max] $tns \
      [dict size $setup] [worst_slack $scene min] [dict size $hold] {*}$limits]
    dict incr counts $mode [expr {[dict size $setup] + [dict size $hold] + [tcl::mathop::+ {*}$limits]}]
  }
  return $counts
}

# master and place of every cell but fill
proc cell_places {} {
  set dbu [$::block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      [format "%.3f %.3f %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]]
  }
  return $cells
}

# the pins of each signal net, with their cells' masters and places
proc net_pins {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

read_parasitics
set before [timing_table "before the ECO"]
set cells_before [cell_places]
set nets_before [net_pins]

if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  note "\nno violation: repair, placement and routing skipped"
} else {
  remove_fillers
  global_route -start_incremental

  # Each mode is repaired in turn, without the flow's hold margin, so that
  # only real violations are mended.
  foreach mode {func shift} {
    set_mode $mode
    foreach {scene_mode corner scene} $scenes {
      if {$scene_mode ne $mode} {
        continue
      }
      set limits 0
      foreach check {-max_slew -max_capacitance -max_fanout} {
        incr limits [limit_violations $scene $check]
      }
      set setup [dict size [failing_ends $scene max]]
      set hold [dict size [failing_ends $scene min]]
      note "repair $mode $corner: $limits limit, $setup setup and $hold hold violations"
      if {$limits} {
        repair_design
      }
      if {$setup} {
        repair_timing -setup -setup_margin $::setup_margin
      }
      if {$hold} {
        repair_timing -hold -hold_margin 0
      }
    }
  }

  # only new and changed cells may move while they are legalized
  set cells_repaired [cell_places]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # nets whose pins changed or moved are routed again
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
  set violations [detailed_route_num_drvs]
  note "\n$rerouted changed nets routed, router left $violations violations"
  if {$violations != 0} {
    note "FAIL eco: the router left $violations violations, listed in $::env(DRC_REPORT)"
    close $report
    exit 1
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  read_parasitics
}

set after [timing_table "after the ECO"]

# cells added, removed, resized or moved
note ""
set cells_after [cell_places]
set changes {added 0 removed 0 resized 0 moved 0}
dict for {name place} $cells_after {
  lassign $place master location
  set shown [string map {\\ ""} $name]
  if {![dict exists $cells_before $name]} {
    note "added   $shown $master at $location"
    dict incr changes added
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location
  if {$old_master ne $master} {
    note "resized $shown $old_master -> $master"
    dict incr changes resized
  }
  if {$old_location ne $location} {
    note "moved   $shown $old_location -> $location"
    dict incr changes moved
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    note "removed [string map {\\ ""} $name] [lindex $place 0]"
    dict incr changes removed
  }
}

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
note "eco: cells added [dict get $changes added], removed [dict get $changes removed],\
  resized [dict get $changes resized], moved [dict get $changes moved]"
note "eco: [tcl::mathop::+ {*}[dict values $after]] violations remain, [expr {[clock seconds] - $started}] s"
close $report
