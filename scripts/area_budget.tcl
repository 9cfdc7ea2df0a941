proc fail {text} {
  puts "FAIL area budget: $text"
  exit 1
}

foreach variable {ODB SYNTH REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}

# synthesis netlist: instance name to master
if {[catch {open $::env(SYNTH)} handle]} {
  fail "cannot read $::env(SYNTH): $handle"
}
set text [read $handle]
close $handle
if {![regexp {\mendmodule\s*$} $text]} {
  fail "$::env(SYNTH) ends before its endmodule"
}
set pattern {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($}
foreach {line master name} [regexp -all -inline -line $pattern $text] {
  if {$master ni {module input output inout wire assign}} {
    set synth_master($name) $master
  }
}
unset text
if {![array size synth_master]} {
  fail "no cell instances in $::env(SYNTH)"
}

if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  fail "$::env(ODB) holds no placed block"
}
set dbu [$block getDefUnits]
set um2 [expr {double($dbu) * $dbu}]

proc master_area {name} {
  global area_of db um2
  if {![info exists area_of($name)]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "master $name is in no library of the database"
    }
    set area_of($name) [expr {[$master getWidth] * [$master getHeight] / $um2}]
  }
  return $area_of($name)
}

proc vt_of {name} {
  if {[regexp {_(L|R|SL)$} $name -> vt]} {
    return $vt
  }
  return ""
}

proc grouped {value {digits 0}} {
  set text [format "%.${digits}f" $value]
  regexp {^(-?)([0-9]+)(\.[0-9]+)?$} $text -> sign whole fraction
  while {[regsub {([0-9])([0-9]{3})($|,)} $whole {\1,\2\3} whole]} {}
  return "$sign$whole$fraction"
}

proc lookup {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

proc add {kind area} {
  global count area_by
  dict incr count $kind
  dict set area_by $kind [expr {[lookup $area_by $kind 0.0] + $area}]
}

proc rect_union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set total [expr {$total + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $total
}

proc clip {rect bounds} {
  lassign $rect x0 y0 x1 y1
  lassign $bounds bx0 by0 bx1 by1
  set x0 [expr {max($x0, $bx0)}]
  set y0 [expr {max($y0, $by0)}]
  set x1 [expr {min($x1, $bx1)}]
  set y1 [expr {min($y1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# classify the routed block
set count {}
set area_by {}
set prefixes {}
set prefix_area {}
set srams {}
set scan_twins 0.0
set resized 0
set resize_area 0.0
set larger 0
set smaller 0
set same_size 0
set vt_only 0
set other_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set area [master_area $master_name]

  if {[$master getType] eq "BLOCK"} {
    lappend srams [list $name $master_name [box_um [$inst getBBox]] $area]
    set seen($name) 1
    continue
  }
  if {[string match DECAP* $master_name]} {
    add decap $area
    continue
  }
  if {[string match FILLER* $master_name]} {
    add fill $area
    continue
  }
  if {[string match TAPCELL* $master_name] || [string match TAP_* $name]} {
    add tap $area
    continue
  }
  # Tie repair names its ties after their loads, so ties go by master.
  if {[string match TIE* $master_name]} {
    add tie $area
    set seen($name) 1
    continue
  }

  if {[info exists synth_master($name)]} {
    set seen($name) 1
    set original $synth_master($name)
    set expected $original
    # The floorplan swaps every flop for its scan twin, so a flop counts as
    # resized only against the twin.
    if {[regsub {^DFF([HL])QN(x[1-3])_} $original {SDF\1\2_} twin]} {
      set scan_twins [expr {$scan_twins + [master_area $twin] - [master_area $original]}]
      set expected $twin
    }
    if {$master_name ne $expected} {
      incr resized
      set change [expr {$area - [master_area $expected]}]
      set resize_area [expr {$resize_area + $change}]
      if {$change > 1e-6} {
        incr larger
      } elseif {$change < -1e-6} {
        incr smaller
      } elseif {[regsub {_(L|R|SL)$} $master_name ""] eq [regsub {_(L|R|SL)$} $expected ""]} {
        incr vt_only
      } else {
        incr same_size
      }
      if {[vt_of $master_name] ne [vt_of $expected]} {
        incr other_vt
      }
    }
    if {[string match SDF* $master_name]} {
      add flop $area
    } elseif {[string match ICG* $master_name]} {
      add gate $area
    } else {
      add logic $area
    }
    continue
  }

  set prefix $name
  regexp {^([A-Za-z_]*[A-Za-z])} $name -> prefix
  if {[regexp {^(clkbuf|clk_trunk_buffer|clk_sram_buffer)} $name]} {
    set kind clock
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set kind port
  } else {
    set kind repair
  }
  add $kind $area
  dict incr prefixes "$kind $prefix"
  dict set prefix_area "$kind $prefix" [expr {[lookup $prefix_area "$kind $prefix" 0.0] + $area}]
}

# synthesis by kind, and its cells that repair took out
set synth_count {}
set synth_area {}
set removed 0
set removed_area 0.0
foreach name [array names synth_master] {
  set master_name $synth_master($name)
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "master $master_name of $name is in no library of the database"
  }
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [master_area $master_name]
  if {[string match TIE* $master_name]} {
    set kind tie
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    set kind flop
  } elseif {[string match ICG* $master_name]} {
    set kind gate
  } else {
    set kind logic
  }
  dict incr synth_count $kind
  dict set synth_area $kind [expr {[lookup $synth_area $kind 0.0] + $area}]
  if {![info exists seen($name)]} {
    incr removed
    set removed_area [expr {$removed_area + $area}]
  }
}
set synth_cells 0
set synth_total 0.0
dict for {kind value} $synth_count {
  incr synth_cells $value
  set synth_total [expr {$synth_total + [dict get $synth_area $kind]}]
}

if {![llength $srams]} {
  fail "no SRAMs in $::env(ODB)"
}

# outline, SRAMs and halos
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die dx0 dy0 dx1 dy1
lassign $core cx0 cy0 cx1 cy1
set die_area [expr {($dx1 - $dx0) * ($dy1 - $dy0)}]
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]

set sram_rects {}
set sram_total 0.0
foreach sram $srams {
  lappend sram_rects [clip [lindex $sram 2] $core]
  set sram_total [expr {$sram_total + [lindex $sram 3]}]
}
set halo_rects $sram_rects
set halos 0
set halo_widths {}
set stray 0
foreach blockage [$block getBlockages] {
  set rect [box_um [$blockage getBBox]]
  set round_sram 0
  foreach sram $srams {
    if {[clip $rect [lindex $sram 2]] ne ""} {
      set round_sram 1
    }
  }
  if {!$round_sram} {
    incr stray
    continue
  }
  incr halos
  foreach sram $srams {
    lassign [lindex $sram 2] x0 y0 x1 y1
    lassign $rect bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $x1 <= $bx1 && $y1 <= $by1} {
      lappend halo_widths [format %.3f [expr {min($x0 - $bx0, $y0 - $by0, $bx1 - $x1, $by1 - $y1)}]]
    }
  }
  set inside [clip $rect $core]
  if {$inside ne ""} {
    lappend halo_rects $inside
  }
}
if {!$halos} {
  fail "no placement blockages round the SRAMs"
}
set sram_in_core [rect_union_area $sram_rects]
set halo_ring [expr {[rect_union_area $halo_rects] - $sram_in_core}]

# report
set lines {}
proc say {text} {
  lappend ::lines $text
}
proc row {label kind} {
  global count area_by
  say [format "  %-34s %7s %9s" $label [grouped [lookup $count $kind 0]] \
    [grouped [lookup $area_by $kind 0.0] 1]]
}

say "area budget of block nbe, [file tail $::env(ODB)]"
say [format "die %.3f x %.3f um (%s um2), core %.3f x %.3f um (%s um2)" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] \
  [grouped $die_area 1] [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] [grouped $core_area 1]]
say ""
say "SRAMs"
foreach sram [lsort -index 0 $srams] {
  lassign $sram name master_name rect area
  lassign $rect x0 y0 x1 y1
  say [format "  %-20s %-20s %8.3f x %7.3f um %9s um2" $name $master_name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [grouped $area 1]]
}
say [format "  %d SRAMs %s um2; %d halo blockages of %s um, ring inside the core %s um2 (overlaps once)" \
  [llength $srams] [grouped $sram_total 1] $halos [join [lsort -unique -real $halo_widths] /] [grouped $halo_ring 1]]
if {$stray} {
  say "  $stray placement blockages away from the SRAMs, left out of the ring"
}
say ""
say [format "  %-34s %7s %9s" "cells by kind" count um2]
set logic_kinds {flop gate logic}
set logic_count 0
set logic_area 0.0
foreach kind $logic_kinds {
  incr logic_count [lookup $count $kind 0]
  set logic_area [expr {$logic_area + [lookup $area_by $kind 0.0]}]
}
say [format "  %-34s %7s %9s" "logic from synthesis" [grouped $logic_count] [grouped $logic_area 1]]
row "  flops (SDF*)" flop
say [format "  %-34s %7s %9s" "    of which scan twins" "" "+[grouped $scan_twins 1]"]
row "  clock gates (ICG*)" gate
row "  other logic" logic
say [format "  %-34s %7s %9s" "  resizing" [grouped $resized] [format %+.1f $resize_area]]
say [format "      %s larger, %s smaller, %s other drive in the same area, %s Vt alone;" \
  [grouped $larger] [grouped $smaller] [grouped $same_size] [grouped $vt_only]]
say [format "      %s in all to another Vt (_L, _R, _SL)" [grouped $other_vt]]
say [format "  %-34s %7s %9s" "  synthesis cells removed" [grouped $removed] [format %.1f [expr {-$removed_area}]]]
set titles {clock "clock tree buffers" hold "hold buffers" repair "repair buffers and logic" port "port buffers"}
foreach {kind title} $titles {
  row $title $kind
  foreach key [lsort [dict keys $prefixes "$kind *"]] {
    set prefix [lindex $key 1]
    set label "  $prefix*"
    if {$kind eq "repair" && $prefix ni {rebuffer split load_slew wire remap}} {
      set label "  $prefix* (prefix not listed)"
    }
    say [format "  %-34s %7s %9s" $label [grouped [dict get $prefixes $key]] [grouped [dict get $prefix_area $key] 1]]
  }
}
row "ties (TIE*)" tie
row "taps (TAPCELL*, TAP_*, PHY_*)" tap
row "fill (FILLER*), not logic" fill
row "decap (DECAP*), not logic" decap

set block_kinds {flop gate logic clock hold repair port tie}
set block_count 0
set block_area 0.0
foreach kind $block_kinds {
  incr block_count [lookup $count $kind 0]
  set block_area [expr {$block_area + [lookup $area_by $kind 0.0]}]
}
say [format "  %-34s %7s %9s" "total" [grouped $block_count] [grouped $block_area 1]]
say "    (all cells but taps, fill, decap and SRAMs: ties and every buffer of the flow included)"
say [format "  synthesis: %s cells, %s um2" [grouped $synth_cells] [grouped $synth_total 1]]

say ""
say [format "  %-22s %9s %9s %10s %10s" "growth by kind" "cells syn" "routed" "um2 syn" "routed"]
set growth {flop "flops" gate "clock gates" logic "other logic" tie "ties" clock "clock tree" hold "hold buffers" \
  repair "repair" port "port buffers"}
foreach {kind title} $growth {
  say [format "  %-22s %9s %9s %10s %10s" $title [grouped [lookup $synth_count $kind 0]] \
    [grouped [lookup $count $kind 0]] [grouped [lookup $synth_area $kind 0.0] 1] \
    [grouped [lookup $area_by $kind 0.0] 1]]
}
say [format "  %-22s %9s %9s %10s %10s" "total" [grouped $synth_cells] [grouped $block_count] \
  [grouped $synth_total 1] [grouped $block_area 1]]

# density of the standard-cell region
set placed_area [expr {$block_area + [lookup $area_by tap 0.0]}]
set region [expr {$core_area - $sram_in_core - $halo_ring}]
say ""
say [format "density: %s um2 of cells and taps, fill and decap aside" [grouped $placed_area 1]]
say [format "  routed core %s um2 less SRAMs and halos: region %s um2, density %.1f%%" [grouped $core_area 1] \
  [grouped $region 1] [expr {100 * $placed_area / $region}]]
if {[info exists ::env(GOAL_CORE)] && $::env(GOAL_CORE) ne ""} {
  if {[llength $::env(GOAL_CORE)] != 4} {
    fail "GOAL_CORE \"$::env(GOAL_CORE)\" is not four coordinates"
  }
  lassign $::env(GOAL_CORE) gx0 gy0 gx1 gy1
  set goal_core [expr {($gx1 - $gx0) * ($gy1 - $gy0)}]
  set goal_region [expr {$goal_core - $sram_total - $halo_ring}]
  say [format "  goal core %.3f x %.3f um (%s um2) less the same SRAMs and halo ring:" \
    [expr {$gx1 - $gx0}] [expr {$gy1 - $gy0}] [grouped $goal_core 1]]
  say [format "    region %s um2, density %.1f%%" [grouped $goal_region 1] [expr {100 * $placed_area / $goal_region}]]
  say "    (assumes the routed cells and taps, and a halo ring of the routed area, in the goal core)"
}
if {[info exists ::env(GOAL_DIE_AREA)] && $::env(GOAL_DIE_AREA) ne ""} {
  say [format "  goal die area %s um2, %.1f%% of the routed die" [grouped $::env(GOAL_DIE_AREA)] \
    [expr {100.0 * $::env(GOAL_DIE_AREA) / $die_area}]]
}

set text [join $lines \n]
puts $text
if {[catch {open $::env(REPORT) w} handle]} {
  fail "cannot write $::env(REPORT): $handle"
}
puts $handle $text
close $handle
