# Release 1.4: the gates and trunk of 1.3, then the trunk's last buffer moved
# up to the first row above the south row. The clk pin stands below the top
# of the south row, where the middle of the core is the joint of u_jacc1 and
# u_jacc2 and has no row.
source [file join [file dirname $::env(PRE_CTS_TCL)] .. lp clock_trunk.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set last [$block findInst "clk_trunk_buffer_[expr {[llength [lsearch -all $::clock_cells clk_trunk_buffer_*]] - 1}]"]
set x [$last getLocation]
set width [[$last getMaster] getWidth]
set height [[$last getMaster] getHeight]
set x [lindex $x 0]

proc row_under {block x y width height} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x + $width <= [$box xMax] && [$box yMin] == $y} {
      return $row
    }
  }
  return ""
}

# the lowest row above every south macro's halo at the trunk's x
set top 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] <= [[$block getCoreArea] yMin]} {
    set top [expr {max($top, [$box yMax])}]
  }
}
set row_height [expr {round(0.27 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set y [expr {$core_bottom + $row_height * int(ceil(double($top - $core_bottom) / $row_height))}]
$last setLocation $x $y
puts [format "Clock: last trunk buffer %s moved to %.3f %.3f um, above the south row" [$last getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

foreach name [lsearch -all -inline $::clock_cells clk_trunk_buffer_*] {
  set buffer [$block findInst $name]
  lassign [$buffer getLocation] bx by
  if {[row_under $block $bx $by [[$buffer getMaster] getWidth] $height] eq ""} {
    error "Clock: trunk buffer $name at [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] um is off the rows"
  }
}
