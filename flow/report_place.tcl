foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT) w]

# setup at the slow corner
set paths_file [file rootname $::env(REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $paths_file
puts $out [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [worst_slack -max] [total_negative_slack -max] \
  [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]]
puts $out [format "hold worst %.1f ps (ideal clock, before the tree)" [worst_slack -min]]

# worst paths from the full report: slack, start, end and cell stages
puts $out "\nworst setup paths: slack (ps), start, end, cell stages"
set in [open $paths_file]
set text [read $in]
close $in
set shown 0
foreach report [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
  regexp {^(\S+)} $report -> start
  regexp {Endpoint: (\S+)} $report -> end
  regexp {(-?[0-9.]+)\s+slack} $report -> slack
  set data [string range $report 0 [string first "data arrival time" $report]]
  set stages [lsort -unique [regexp -all -inline {\S+/\S+ \(} $data]]
  set cells [lsort -unique [lmap pin $stages { lindex [split [lindex $pin 0] "/"] 0 }]]
  puts $out [format "%8.1f  %s -> %s  %d" $slack $start $end [expr {[llength $cells] - 1}]]
  if {[incr shown] == 5} {
    break
  }
}

# cells by unit
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set flops 0
set gates 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set unit [lindex [split [$inst getName] "."] 0]
  if {$unit eq [$inst getName]} {
    set unit "top and flow"
  }
  dict incr counts [string map {"\\" ""} $unit]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match SDF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $out [format "\ncells %d (taps and macros aside), scan flops %d, clock gates %d, SLVT %d (%.1f%%)" \
  $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}]]
puts $out [format "area: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" \
  $cell_area $macro_area $tap_area $core_area]
puts $out [format "utilisation %.1f%% of the core (cells and macros), %.1f%% with taps" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $out "\ncells by unit"
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "  %-16s %6d" $unit [dict get $counts $unit]]
}
close $out
