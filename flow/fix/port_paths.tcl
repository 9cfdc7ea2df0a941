# slack in the library time unit, ps on this kit
set corner $::env(CORNER)
proc fail {text} {
  puts "FAIL port paths $::corner: $text"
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

proc slack {kind args} {
  set path [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {$path eq ""} {
    return none
  }
  return [format %+.1f [get_property $path slack]]
}

# the port from each of its two registers, and in all
set port [get_ports force_valid]
foreach register $::env(REGISTERS) {
  set flop [get_cells -quiet "$register\$*"]
  if {[llength $flop] != 1} {
    fail "register $register matches [llength $flop] cells"
  }
  set from [get_pins [get_full_name $flop]/CLK]
  puts "port paths $corner: force_valid from $register setup [slack max -from $from -to $port] ps, hold [slack min -from $from -to $port] ps"
}
set setup [slack max -to $port]
set hold [slack min -to $port]
if {$setup eq "none" || $hold eq "none"} {
  fail "no path to force_valid"
}
puts "port paths $corner: force_valid setup $setup ps, hold $hold ps"
