set corner $::env(CORNER)
set checks $::env(CHECKS)

proc unreadable {text} {
  puts "FAIL paths $::corner: $text"
  exit 2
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
if {![file readable $::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
  unreadable "cannot read $::env(SPEF)"
}

# A SPEF of another layout reads without error and leaves most drivers
# unannotated, so the report fails when more than 1% of the nets have none.
set block [ord::get_db_block]
set nets [llength [$block getNets]]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  unreadable "no parasitic annotation count"
}
# an output with no net, such as a spare cell's (release 1.5), has nothing to annotate
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [lsearch -exact {"" NULL} [get_nets -quiet -of_objects $pin]] < 0} {
    incr unannotated
  }
}
if {$unannotated > 0.01 * $nets} {
  unreadable "$unannotated of $nets nets have no parasitics from $::env(SPEF)"
}

# SRAM macros by instance
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] [[$inst getMaster] getName]
  }
}

# register names of nbe_lane by pipeline stage
set lane_registers {
  valid_s1 1 mode_s1 1 charges_s1 1 dispersion_s1 1 repulsion_s1 1
  valid_s2 2 mode_s2 2 r2_sum_s2 2 r2_carry_s2 2
  address_s3 3 fraction_s3 3
  address_last 4 enable_last 4 fraction_s4 4
  table_s5 5 fraction_s5 5
  interpolate.sum_s6 6 interpolate.carry_s6 6
  interpolate.result_s7 7
  combination_sum_s8 8 combination_carry_s8 8
  scalar_s9 9 scalar_saturated_s9 9
  component.sum_s10 10 component.carry_s10 10
  component.force_s11 11
}
set lane_pipes {displacement_pipe {1 9} parameter_pipe {2 7} full_pipe {3 7} excl_pipe {3 7}}
set lane_constants {cutoff_copy exclusion_copy shift_copy}
set units {
  u_inbound parser u_sequencer sequencer u_cluster "cluster buffer" u_reducer reducer u_scatter scatter
  u_reset "reset pipeline"
}

set unmapped {}
proc cell_stage {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::srams $name]} {
    return "SRAM [lindex [split $name .] 0] ([dict get $::srams $name])"
  }
  set gate [string match ICG* [get_property $cell ref_name]]
  if {$gate && [regexp {^(u_\w+)\.u_\w*clock_gate\.u_icg$} $name -> wrapper] && [dict exists $::srams $wrapper.u_macro]} {
    return "SRAM $wrapper clock gate"
  }
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(.+)$} $name -> lane register]} {
    if {$gate && $register eq "u_clock_gate.u_icg"} {
      return "lane $lane clock gate"
    }
    regsub {\$.*$} $register {} register
    regsub {^(interpolate|component)\[\d+\]\.} $register {\1.} register
    if {[regexp {^(\w+_pipe)\[(\d+)\](\[\d+\])?$} $register -> pipe stage] && [dict exists $::lane_pipes $pipe]} {
      lassign [dict get $::lane_pipes $pipe] first last
      if {$stage >= $first && $stage <= $last} {
        return "lane $lane stage $stage"
      }
    }
    regsub {\[\d+\]$} $register {} register
    if {[dict exists $::lane_registers $register]} {
      return "lane $lane stage [dict get $::lane_registers $register]"
    }
    if {$register in $::lane_constants} {
      return "lane $lane constants"
    }
  } elseif {[regexp {^(u_\w+)\.} $name -> unit] && [dict exists $::units $unit]} {
    return "[dict get $::units $unit][expr {$gate ? " clock gate" : ""}]"
  } elseif {[regexp {^spare_\d+_flop_\d+$} $name]} {
    # release 1.5: a spare flop, on a scan chain and unused by the logic
    return "spare flop"
  }
  dict set ::unmapped $name 1
  return unmapped
}

proc stage_of {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[\d+\]$} [get_full_name $pin] {} port
    return "port $port"
  }
  cell_stage [$pin instance]
}

# group ends
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set flop_clock_pins {}
set sram_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $srams [get_full_name [$pin instance]]]} {
    lappend sram_clock_pins $pin
  } else {
    lappend flop_clock_pins $pin
  }
}
set flop_data_pins {}
set sram_input_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[dict exists $srams [get_full_name [$pin instance]]]} {
    lappend sram_input_pins $pin
  } else {
    lappend flop_data_pins $pin
  }
}
set sram_output_pins [get_pins -quiet -of_objects [get_cells [dict keys $srams]] -filter "direction == output"]
set gate_pins [get_pins -quiet $::env(GATE_ENABLE_PINS)]

# Path groups, each by its start and end pins:
#   input to register: every input but clk, to the flops' D, SI and SE pins
#   register to output: the flops' clock pins, to every output
#   register to register: the flops' clock pins, to their D, SI and SE pins
#   SRAM output to register: the SRAM clock pins through the read data
#     pins, to the flops' D, SI and SE pins
#   register to SRAM input: the flops' clock pins, to the SRAM address,
#     enable, write data and mask pins
#   clock-gate enables: any start point, to the ICG cells' ENA pins
set groups [list \
  "input to register" [list -from $inputs -to $flop_data_pins] \
  "register to output" [list -from $flop_clock_pins -to $outputs] \
  "register to register" [list -from $flop_clock_pins -to $flop_data_pins] \
  "SRAM output to register" [list -from $sram_clock_pins -through $sram_output_pins -to $flop_data_pins] \
  "register to SRAM input" [list -from $flop_clock_pins -to $sram_input_pins] \
  "clock-gate enables" [list -to $gate_pins]]

# The timer drops its path objects at the next search or report, so each
# path is read out at once as {slack start end}, in ps and pins.
proc worst_paths {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  lmap end $ends {list [format %+.1f [expr {[$end slack] * 1e12}]] [[$end startpoint] pin] [$end pin]}
}

set failed 0
set out [open $::env(REPORT) w]
puts $out "Worst paths at $corner, mode func"
puts $out "layout [file tail $::env(ODB)], parasitics [file tail $::env(SPEF)] ($unannotated of $nets nets without)"
puts "paths $corner: [file tail $::env(ODB)] with [file tail $::env(SPEF)], $unannotated of $nets nets without parasitics"

foreach check $checks {
  set kind [dict get {setup max hold min} $check]

  set all [worst_paths $kind]
  if {![llength $all]} {
    puts "FAIL paths $corner $check: no path found"
    incr failed
    continue
  }
  puts "paths $corner $check: WNS [lindex $all 0 0] ps over [llength $all] endpoints"

  # WNS by group
  puts $out "\n[string totitle $check] WNS by path group\n"
  puts $out [format "%-24s %9s %9s  %s" group "WNS (ps)" endpoints "worst endpoint"]
  set grouped {}
  foreach {group spec} $groups {
    # an empty pin list would lift the restriction, not find nothing
    set paths {}
    if {0 ni [lmap {option pins} $spec {llength $pins}]} {
      set paths [worst_paths $kind {*}$spec]
    }
    if {![llength $paths]} {
      puts "FAIL paths $corner $check $group: no path found"
      puts $out [format "%-24s %9s %9d  %s" $group none 0 "no path"]
      incr failed
      continue
    }
    foreach path $paths {
      dict set grouped [lindex $path 2] 1
    }
    lassign [lindex $paths 0] slack start endpoint
    set at "[get_full_name $endpoint] ([stage_of $endpoint])"
    puts "paths $corner $check $group: WNS $slack ps over [llength $paths] endpoints, at $at"
    puts $out [format "%-24s %9s %9d  %s" $group $slack [llength $paths] $at]
  }
  set others {}
  foreach path $all {
    if {![dict exists $grouped [lindex $path 2]]} {
      lappend others $path
    }
  }
  if {[llength $others]} {
    lassign [lindex $others 0] slack start endpoint
    set at "[get_full_name $endpoint] ([stage_of $endpoint])"
    puts "paths $corner $check outside the groups: WNS $slack ps over [llength $others] endpoints, at $at"
    puts $out [format "%-24s %9s %9d  %s" "outside the groups" $slack [llength $others] $at]
  } else {
    puts "paths $corner $check outside the groups: none"
  }
  puts $out "\nAn endpoint reached from more than one kind of start is counted in each of its groups."

  # WNS by the stage of the endpoint, and by the stages of the worst path's
  # start and end, over every endpoint's worst path
  set by_end {}
  set by_pair {}
  foreach path $all {
    lassign $path slack start endpoint
    set end_stage [stage_of $endpoint]
    set pair "[stage_of $start] -> $end_stage"
    foreach {table key} [list by_end $end_stage by_pair $pair] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [list $slack 0 0]
      }
      lassign [dict get [set $table] $key] worst count failing
      dict set $table $key [list [expr {min($worst, $slack)}] [incr count] \
        [expr {$failing + ($slack < 0)}]]
    }
  }
  foreach {table title width} [list by_end "end stage" 40 by_pair "start stage -> end stage" 64] {
    puts $out "\n[string totitle $check] WNS by $title\n"
    puts $out [format "%-${width}s %9s %9s %9s" $title "WNS (ps)" endpoints failing]
    set rows [lsort -real -index 1 [lmap {key value} [set $table] {list $key {*}$value}]]
    foreach row $rows {
      lassign $row key worst count failing
      puts $out [format "%-${width}s %9s %9d %9d" $key [format %+.1f $worst] $count $failing]
    }
  }

  # five worst, each at its own endpoint
  puts $out "\nFive worst $check paths\n"
  puts $out [format "%-4s %9s  %-56s %-22s %-56s %s" rank "slack" startpoint "start stage" endpoint "end stage"]
  set excerpts {}
  set rank 0
  foreach path [lrange $all 0 4] {
    lassign $path slack start endpoint
    incr rank
    set start_stage [stage_of $start]
    set end_stage [stage_of $endpoint]
    puts "paths $corner $check $rank: $slack ps from [get_full_name $start] ($start_stage) to\
      [get_full_name $endpoint] ($end_stage)"
    puts $out [format "%-4d %9s  %-56s %-22s %-56s %s" $rank $slack [get_full_name $start] $start_stage \
      [get_full_name $endpoint] $end_stage]

    # last lines of the full report: the end of the data path, the capture
    # clock and the slack
    set from [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
    with_output_to_variable text {
      report_checks -path_delay $kind -from $from -to $endpoint -format full -digits 1
    }
    set lines [split $text \n]
    set arrival [lsearch -glob $lines "*data arrival time"]
    set required [lsearch -glob $lines "*data required time"]
    set slack_line [lsearch -glob $lines "*slack (*"]
    if {$arrival < 0 || $required < 0 || $slack_line < 0} {
      puts "FAIL paths $corner $check $rank: no full report of the path"
      incr failed
      continue
    }
    lappend excerpts $rank [concat [lrange $lines [expr {$arrival - 3}] $arrival] \
      [lrange $lines [expr {$arrival + 2}] $required] [list [lindex $lines $slack_line]]]
  }
  foreach {rank excerpt} $excerpts {
    puts $out "\n$check path $rank\n[join $excerpt \n]"
  }
}

# every register, clock gate and SRAM against the stage map
set sequential [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set reported_unmapped [dict keys $unmapped]
foreach cell $sequential {
  cell_stage $cell
}
set design_unmapped [dict keys $unmapped]
puts "paths $corner stage map: [expr {[llength $sequential] - [llength $design_unmapped]}] of\
  [llength $sequential] registers, clock gates and SRAMs mapped"
puts $out "\nStage map: [llength $sequential] registers, clock gates and SRAMs, [llength $design_unmapped] unmapped"
foreach name $design_unmapped {
  puts "paths $corner unmapped: $name"
  puts $out "unmapped: $name"
}
if {[llength $reported_unmapped]} {
  puts "FAIL paths $corner: unmapped stage among the reported paths: [join $reported_unmapped {, }]"
  incr failed
}
close $out

puts "paths $corner: [expr {$failed ? "FAIL" : "PASS"}], report in $::env(REPORT)"
exit [expr {$failed ? 1 : 0}]
