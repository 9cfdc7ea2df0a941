# Release 1.2: each SRAM clock pin is driven by its own clock gate. The gate
# stands where 1.0 put the buffer beside the pin, just clear of the halo, so
# that the tree balances its clock input like a flop's and the gated net to
# the pin stays short. The trunk and the rest follow as in 1.0, which finds
# no SRAM pin on clk and so adds no buffer of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.2 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK"} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      continue
    }
    set master [$gate getMaster]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts [format "Clock: gate %s beside %s/%s at %.2f %.2f um" [$gate getName] [$inst getName] \
      [[$pin getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    incr moved
  }
}
puts "Clock: $moved SRAM clock gates moved beside their clock pins"
if {$moved != 10} {
  error "Clock: 10 SRAM clock pins have a gate, $moved found"
}

source [file join [file dirname $::env(PRE_CTS_TCL)] .. clock_trunk.tcl]
