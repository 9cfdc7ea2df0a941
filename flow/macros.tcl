set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# SRAMs by wrapper instance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wrapper [lindex [split [$inst getName] "./"] 0]
    set sram($wrapper) $inst
  }
}
foreach wrapper {u_coord0 u_coord1 u_jacc0 u_jacc1 u_jacc2 u_jacc3 u_table0 u_table1 u_pairfifo} {
  if {![info exists sram($wrapper)]} {
    utl::error FLW 901 "No macro found under $wrapper."
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Pins sit on the left edge (R0), so MY turns them east. The halo is a hard
# placement blockage round the macro, which the placers keep clear. An
# instance halo would also make the grid cut the last rail under the FIFO.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# coordinate SRAMs in the north corners, pins facing the middle
lassign [macro_size $sram(u_coord0)] coord_width coord_height
put_macro $sram(u_coord0) $core_left [expr {$core_top - $coord_height}] MY
put_macro $sram(u_coord1) [expr {$core_right - $coord_width}] [expr {$core_top - $coord_height}] R0

# pair FIFO against the north edge in the middle, under the inbound pins
lassign [macro_size $sram(u_pairfifo)] fifo_width fifo_height
set middle [expr {($core_left + $core_right) / 2}]
set fifo_x [expr {0.054 * round(($middle - $fifo_width / 2) / 0.054)}]
put_macro $sram(u_pairfifo) $fifo_x [expr {$core_top - $fifo_height}] R0

# South row, centred and clear of the corner SRAMs' columns: table0 jacc0 jacc1,
# the force pins, then jacc2 jacc3 table1. Each pair of facing pin edges shares
# a channel, and the backs of jacc0/jacc1 and jacc2/jacc3 touch halo to halo.
lassign [macro_size $sram(u_jacc0)] bank_width bank_height
set row_left [expr {$core_left + $coord_width + 2 * $halo}]
set row_right [expr {$core_right - $coord_width - 2 * $halo}]
set fixed_width [expr {6 * $bank_width + 2 * 2 * $halo}]
set channel [expr {0.054 * floor(min(30.0, ($row_right - $row_left - $fixed_width) / 3) / 0.054)}]
if {$channel < 14.0 + 2 * $halo} {
  utl::error FLW 902 [format "South SRAM channels of %.2f um leave rows under 14 um, which get no taps." $channel]
}
set row_width [expr {$fixed_width + 3 * $channel}]
set x [expr {0.054 * round(($middle - $row_width / 2) / 0.054)}]
foreach {wrapper orientation gap} [list \
    u_table0 MY $channel \
    u_jacc0 R0 [expr {2 * $halo}] \
    u_jacc1 MY $channel \
    u_jacc2 R0 [expr {2 * $halo}] \
    u_jacc3 MY $channel \
    u_table1 R0 0] {
  put_macro $sram($wrapper) $x $core_bottom $orientation
  set x [expr {$x + $bank_width + $gap}]
}

foreach wrapper [lsort [array names sram]] {
  set box [$sram($wrapper) getBBox]
  puts [format "Macro %-10s %-3s at %8.3f %8.3f" $wrapper [$sram($wrapper) getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
