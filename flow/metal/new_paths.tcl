# slack in the library time unit, ps on this kit
set corner $::env(CORNER)
proc fail {text} {
  puts "FAIL new paths $::corner: $text"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file readable $::env(SPEF)] || [catch {read_spef $::env(SPEF)}]} {
  fail "cannot read $::env(SPEF)"
}

# the fix's flops by register, from the plan's list
set file [open $::env(SPARES)]
set flops {}
foreach line [split [read $file] \n] {
  set fields [split $line ,]
  if {[llength $fields] > 6 && [lindex $fields 5] eq "D"} {
    dict set flops [lindex $fields 0] [lindex $fields 1]
  }
}
close $file
if {[dict size $flops] != 4} {
  fail "[dict size $flops] flops in $::env(SPARES), not 4"
}

proc slack {kind args} {
  set path [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {$path eq ""} {
    fail "no $kind path $args"
  }
  return [format %+.1f [get_property $path slack]]
}

# each register's D from every start, then the port
foreach {register flop} $flops {
  set pin [get_pins $flop/D]
  puts "new paths $corner: $register ($flop/D) setup [slack max -to $pin] ps, hold [slack min -to $pin] ps"
}
set port [get_ports {force_data[125]}]
puts "new paths $corner: force_data\[125\] setup [slack max -to $port] ps, hold [slack min -to $port] ps"
set port [get_ports {force_data[126]}]
puts "new paths $corner: force_data\[126\] for comparison, setup [slack max -to $port] ps, hold [slack min -to $port] ps"
