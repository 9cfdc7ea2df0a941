set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Clock wires are routed on M5 and above, so the tree is sized for M5 rather
# than for the platform's mixed estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Each SRAM gets a buffer beside its clock pin
# instead, whose input the tree balances like any other sink.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
# just clear of the 2 um halo
set halo [expr {round(2.2 * $dbu)}]
set ::clock_cells {}
set ::clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $clock_net} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] "./"] 0]
  set box [$inst getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "clk_sram_buffer_$wrapper"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_sram_$wrapper"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $clock_net
  lappend ::clock_cells "clk_sram_buffer_$wrapper"
  lappend ::clock_nets "clk_sram_$wrapper"
}
puts "Clock: [llength $::clock_cells] SRAMs clocked through a buffer beside their clock pin"

# trunk from the west-edge pin to the middle of the core
set core [$block getCoreArea]
set port [$block findBTerm clk]
set port_box [$port getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set trunk_y [expr {[$core yMin] + $row_height * (($trunk_y - [$core yMin]) / $row_height)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_stops [list [expr {[$core xMin] + round(2.0 * $dbu)}] $middle_x]

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set sinks [$clock_net getITerms]
set driven_net $clock_net
set index 0
foreach x $trunk_stops {
  set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
  set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buffer_$index"]
  $buffer setLocation $x $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block "clk_trunk_$index"]
  $driven_net setSigType CLOCK
  [$buffer findITerm Y] connect $driven_net
  incr index
}
foreach pin $sinks {
  $pin disconnect
  $pin connect $driven_net
}
global_connect

# The builder keeps cells and nets that are wired and marked, so the tree
# starts at the last trunk net.
for {set stage 0} {$stage < $index} {incr stage} {
  lappend ::clock_cells "clk_trunk_buffer_$stage"
  lappend ::clock_nets [expr {$stage ? "clk_trunk_[expr {$stage - 1}]" : "clk"}]
}
set_dont_touch [get_cells $::clock_cells]
set_dont_touch [get_nets $::clock_nets]
puts [format "Clock: trunk of %d buffers from the clk pin at %.2f um to x %.2f um, %d loads behind it" \
  $index [expr {double($trunk_y) / $dbu}] [expr {double($middle_x) / $dbu}] [llength $sinks]]
