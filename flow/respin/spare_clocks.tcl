# Each spare flop's clock pin joins the nearest leaf net of the ungated tree,
# at most NBE_SPARE_LEAF_LOAD spare flops a leaf. A leaf is a net reached
# from clk through buffers alone whose loads include a flop's clock pin, so
# that no spare stands behind a clock gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_load $::env(NBE_SPARE_LEAF_LOAD)

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# ungated leaves, by breadth from clk
set leaves {}
set queue [list [$block findNet clk]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set flop_loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    } elseif {[is_flop $inst] && [[$pin getMTerm] getName] eq "CLK"} {
      incr flop_loads
    }
  }
  if {$flop_loads == 0} {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y $flop_loads]
  }
}
if {![llength $leaves]} {
  utl::error FLW 971 "Spare clocks: no leaf net of the ungated tree."
}

# nearest leaf with room, flops in name order
set taken {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend spares $inst
  }
}
set worst 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 972 "Spare clocks: [$inst getName] already has its clock on [[$pin getNet] getName]."
  }
  lassign [$inst getLocation] sx sy
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $leaf_load} {
      continue
    }
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "Spare clocks: no leaf net with room for [$inst getName]."
  }
  $pin connect $best
  dict incr taken [$best getName]
  set worst [expr {max($worst, $best_distance)}]
  puts [format "Spare clock: %s on %s, %.2f um from its buffer" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
puts [format "Spare clocks: %d flops on %d of %d ungated leaves, at most %.2f um from a leaf buffer" \
  [llength $spares] [dict size $taken] [llength $leaves] [expr {double($worst) / $dbu}]]
