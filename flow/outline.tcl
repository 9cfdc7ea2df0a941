# core sized from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flops count at the area of their scan twin, which replaces them right after
# the floorplan, so the outline is sized for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[1-3])_} [$master getName] {SDF\1\2_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Height is a multiple of 2.16 um, the least common multiple of the 0.27 um
# rows and the 0.048 um M4 tracks, so that macros flush with the top or bottom
# edge have their M4 pins on track. Width follows from the area in sites.
set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $target}]
set core_height [expr {2.16 * round(sqrt($core_area / $aspect) / 2.16)}]
set core_width [expr {0.054 * round($core_area / $core_height / 0.054)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2 (flops at scan area), macros %.1f um2, target %.0f%% at %.2f:1" \
  $cell_area $macro_area [expr {100 * $target}] $aspect]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, %.2f%% used), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
