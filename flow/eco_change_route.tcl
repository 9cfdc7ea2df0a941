set started [clock seconds]
set report [open $::env(REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}

read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Each changed net is detached from one pin and attached again after the
# incremental session opens, so that the global router takes it up, and its
# old wires go.
set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set pins [$net getITerms]
  if {[llength $pins]} {
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $net
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]
note "$rerouted changed nets routed, router left $violations violations"
if {$violations != 0} {
  note "FAIL eco_change_route: the router left $violations violations, listed in $::env(DRC_REPORT)"
  close $report
  exit 1
}

# fill where the new cells left gaps
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
note "fill: [expr {[llength [$block getInsts]] - $before}] fill and decap cells placed in the gaps"
check_placement
global_connect

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
note "eco_change_route: [expr {[clock seconds] - $started}] s"
close $report
