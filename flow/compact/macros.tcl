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
# placement blockage round the macro, which the placers keep clear.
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

# Pair FIFO: against the north edge in the middle, under the inbound pins,
# or in the south-west corner under u_coord0 with its pins facing east, out
# of the north band's middle, where every route from west to east passes.
lassign [macro_size $sram(u_pairfifo)] fifo_width fifo_height
set middle [expr {($core_left + $core_right) / 2}]
if {$::env(NBE_FIFO_PLACE) eq "southwest"} {
  put_macro $sram(u_pairfifo) $core_left $core_bottom MY
} else {
  set fifo_x [expr {0.054 * round(($middle - $fifo_width / 2) / 0.054)}]
  put_macro $sram(u_pairfifo) $fifo_x [expr {$core_top - $fifo_height}] R0
}

# Every 84 um macro needs a column of its own, since two of them don't fit
# one above the other. The south row between the corner SRAMs' columns is
# table0 jacc0 | jacc1 jacc2 | jacc3 table1, with backs touching halo to
# halo. Each table faces outwards, towards the rows under a corner SRAM, and
# the banks share two channels. The gap beside each corner column leaves a
# slot of rows between the halos for the table's clock gate, and routes for
# the pins of the table and the corner SRAM that face each other across it.
lassign [macro_size $sram(u_jacc0)] bank_width bank_height
set row_left [expr {$core_left + $coord_width}]
set row_right [expr {$core_right - $coord_width}]
set edge_gap $::env(NBE_EDGE_GAP)
set fixed_width [expr {6 * $bank_width + 3 * 2 * $halo + 2 * $edge_gap}]
set channel [expr {0.054 * floor(($row_right - $row_left - $fixed_width) / 2 / 0.054)}]

# Below 10 um of rows a channel holds less than the cells that the 1.3
# channels placed per pair of bank pin edges, at 70% density.
if {$channel - 2 * $halo < 10.0} {
  utl::error FLW 902 [format "South SRAM channels of %.2f um leave %.2f um of rows, under 10 um." \
    $channel [expr {$channel - 2 * $halo}]]
}
set row_width [expr {$fixed_width - 2 * $edge_gap + 2 * $channel}]
set x [expr {0.054 * round(($middle - $row_width / 2) / 0.054)}]
# Release 1.7 puts the banks of lane 0 (u_jacc0, u_jacc2) in the west channel
# and those of lane 1 in the east, so that a lane's partial sums stay in one.
set banks [expr {[info exists ::env(NBE_BANK_ORDER)] ? $::env(NBE_BANK_ORDER) : {u_jacc0 u_jacc1 u_jacc2 u_jacc3}}]
foreach {wrapper orientation gap} [list \
    u_table0 R0 [expr {2 * $halo}] \
    [lindex $banks 0] MY $channel \
    [lindex $banks 1] R0 [expr {2 * $halo}] \
    [lindex $banks 2] MY $channel \
    [lindex $banks 3] R0 [expr {2 * $halo}] \
    u_table1 MY 0] {
  put_macro $sram($wrapper) $x $core_bottom $orientation
  set x [expr {$x + $bank_width + $gap}]
}
puts [format "Macro channels: %.3f um between bank pin edges, %.3f um beside each corner column" \
  $channel [expr {([lindex [[$sram(u_table0) getBBox] xMin] 0] / double($dbu)) - $row_left}]]

# Soft blockages keep global placement out of the places where the first
# global route overflowed, and leave them to legalisation and repair: beside
# and below the FIFO, whose column of the north band takes horizontal routes
# on M6 alone, and at the bottom (or both ends) of each bank channel.
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "Macro soft blockage over %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]
}
if {$::env(NBE_FIFO_KEEPOUT) && $::env(NBE_FIFO_PLACE) ne "southwest"} {
  set box [$sram(u_pairfifo) getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
    fifo_left fifo_bottom fifo_right fifo_top
  set depth $::env(NBE_FIFO_KEEPOUT_UM)
  keep_out [expr {$fifo_left - $halo - $depth}] [expr {$fifo_bottom - $halo - $depth}] [expr {$fifo_left - $halo}] $core_top
  keep_out [expr {$fifo_right + $halo}] [expr {$fifo_bottom - $halo - $depth}] [expr {$fifo_right + $halo + $depth}] $core_top
  keep_out [expr {$fifo_left - $halo}] [expr {$fifo_bottom - $halo - $depth}] [expr {$fifo_right + $halo}] \
    [expr {$fifo_bottom - $halo}]
}
if {$::env(NBE_CHANNEL_KEEPOUT) ne "none"} {
  foreach {west east} $banks {
    set left [expr {double([[$sram($west) getBBox] xMax]) / $dbu + $halo}]
    set right [expr {double([[$sram($east) getBBox] xMin]) / $dbu - $halo}]
    keep_out $left $core_bottom $right [expr {$core_bottom + 12}]
    if {$::env(NBE_CHANNEL_KEEPOUT) eq "ends"} {
      keep_out $left [expr {$core_bottom + $bank_height - 12}] $right [expr {$core_bottom + $bank_height + $halo}]
    }
  }
}

foreach wrapper [lsort [array names sram]] {
  set box [$sram($wrapper) getBBox]
  puts [format "Macro %-10s %-3s at %8.3f %8.3f" $wrapper [$sram($wrapper) getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
