# Fault run for the clock trunk script of release 1.4 (flow/compact/clock_trunk.tcl):
# the placed block loses every row that crosses the middle of the core below
# the north band, where the trunk's last buffer is to stand, and the script
# must then stop with its off-row error. Prints PASS or FAIL, exits 1 on FAIL.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $middle && $middle < [$box xMax] && [$box yMin] < round(100 * [$block getDbUnitsPerMicron])} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "trunk fault: $removed rows across the middle of the core removed"
if {!$removed} {
  puts "FAIL trunk fault: no row to remove, so the fault was not planted"
  exit 1
}
set ::env(PRE_CTS_TCL) $::env(TRUNK_SCRIPT)
if {[catch {source $::env(TRUNK_SCRIPT)} message]} {
  if {[string match "*is off the rows*" $message]} {
    puts "PASS trunk fault: the script stopped: $message"
    exit 0
  }
  puts "FAIL trunk fault: the script stopped, but not on the rows: $message"
  exit 1
}
puts "FAIL trunk fault: the script placed the trunk with no row under it"
exit 1
