set started [clock seconds]
set report [open $::env(REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}
proc fail {text} {
  note "FAIL eco_change: $text"
  close $::report
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the database escapes brackets in the names of cells and of nets inside units
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc shown {name} {
  string map {\\ ""} $name
}
proc new_name {name} {
  set cut [string last . $name]
  set unit [string range $name 0 $cut]
  set leaf [string range $name [expr {$cut + 1}] end]
  if {[string index $leaf 0] ne "_"} {
    set leaf _$leaf
  }
  return [db_name "${unit}eco$leaf"]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc pin_place {iterm} {
  centre [$iterm getInst]
}
proc port_place {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_pins {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set nets_before [net_pins]

# cone list from the netlists
set patch [open $::env(PATCH)]
set records {}
while {[gets $patch line] >= 0} {
  if {[string index $line 0] ne "#" && $line ne ""} {
    lappend records [split $line \t]
  }
}
close $patch

# start points of the cones in the routed block
set new_nets {}
proc start_net {kind name} {
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        set db_net [new_name $name]
        if {[$::block findNet $db_net] ne "NULL"} {
          fail "net $db_net exists already"
        }
        dict set ::new_nets $name [odb::dbNet_create $::block $db_net]
      }
      return [dict get $::new_nets $name]
    }
    register {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        fail "register $name is not in the routed block"
      }
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::block "[db_name $name]_qn"]
      }
      return [$output getNet]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $name has no net in the routed block"
      }
      return [$bterm getNet]
    }
    macro {
      lassign [split $name /] inst_name pin
      set inst [$::block findInst [db_name $inst_name]]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "macro pin $name has no net in the routed block"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  fail "start point $kind $name is not supported"
}

# Changed end points let go of their old drivers first. An output port keeps
# its net, which the new cone then drives.
set swept {}
set rewired {}
foreach record $records {
  if {[lindex $record 0] ne "drive"} {
    continue
  }
  lassign $record - kind name pin ref_kind ref_name
  if {$kind eq "port"} {
    set net [start_net port $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        note "port $name: driver [shown [$driver getName]] ([[$driver getMaster] getName]) disconnected"
        $iterm disconnect
        lappend swept [$driver getName]
      }
    }
    if {$ref_kind ne "net"} {
      fail "port $name would be driven straight from $ref_kind $ref_name"
    }
    dict set new_nets $ref_name $net
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      fail "end point $name/$pin is not in the routed block"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    if {$old_net ne "NULL"} {
      foreach driver [$old_net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend swept [[$driver getInst] getName]
        }
      }
    }
    lappend rewired [list $iterm $ref_kind $ref_name]
    note "end point $name/$pin: new cone"
  }
}

# new registers as scan twins, and the cone cells
set scan_enable [$block findNet scan_en]
set added {}
set flops {}
foreach record $records {
  lassign $record type name master
  if {$type ni {register cell}} {
    continue
  }
  if {$type eq "register"} {
    if {![regsub {^DFF([HL])QN(x[1-3])_} $master {SDF\1\2_} master]} {
      fail "register $name ($master) has no scan twin"
    }
    set db_inst [db_name $name]
  } else {
    set db_inst [new_name $name]
  }
  if {[$block findInst $db_inst] ne "NULL"} {
    fail "cell $db_inst exists already"
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $db_inst]
  dict set added $name $inst
  if {$type eq "register"} {
    dict set flops $name $inst
  }
}
foreach record $records {
  lassign $record type name pin ref_kind ref_name
  if {$type ne "pin"} {
    continue
  }
  set iterm [[dict get $added $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  $iterm connect [start_net $ref_kind $ref_name]
}
foreach item $rewired {
  lassign $item iterm ref_kind ref_name
  $iterm connect [start_net $ref_kind $ref_name]
}

# old drivers left without a load, and the cones behind them
set removed {}
while {[llength $swept]} {
  set inst [$block findInst [lindex $swept 0]]
  set swept [lrange $swept 1 end]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set loaded 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    } elseif {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    }
  }
  if {$loaded || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  note "removed [shown [$inst getName]] [[$inst getMaster] getName] at\
    [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]], left without a load"
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend swept [[$iterm getInst] getName]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Each new cell starts at the centre of its neighbours: the driver of an old
# net (an old net's loads would pull it to the middle of a fan-out) and every
# pin of a new net. Placed old cells anchor the rest.
set new_net_set {}
dict for {name net} $new_nets {
  dict set new_net_set [$net getName] 1
}
set siblings {}
foreach record $records {
  if {[lindex $record 0] eq "clock"} {
    dict set siblings [lindex $record 1] [lrange $record 2 end]
  }
}
proc nearest {place names} {
  set best ""
  foreach name $names {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      fail "register $name is not in the routed block"
    }
    set gap [distance $place [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  return $best
}

# A second pass pulls each new flop halfway to the nearest register of its
# clock domain, so that its leaf net stays short.
set places {}
set anchors {}
foreach pass {data domain} {
  if {$pass eq "domain"} {
    dict for {name inst} $flops {
      if {![dict exists $siblings $name]} {
        fail "no clock domain given for $name"
      }
      set sibling [lindex [nearest [dict get $places [$inst getName]] [dict get $siblings $name]] 1]
      dict set anchors [$inst getName] [centre $sibling]
    }
  }
  for {set round 0} {$round < 50} {incr round} {
    set moved 0
    dict for {name inst} $added {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lappend points [port_place $bterm]
        }
        if {[dict exists $new_net_set [$net getName]]} {
          set others [$net getITerms]
        } else {
          set others {}
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend others $other
            }
          }
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $places $other_name]} {
            lappend points [dict get $places $other_name]
          } elseif {[$other_inst isPlaced]} {
            lappend points [centre $other_inst]
          }
        }
      }
      if {[dict exists $anchors [$inst getName]]} {
        set anchor [dict get $anchors [$inst getName]]
        foreach point [lrepeat [llength $points] $anchor] {
          lappend points $point
        }
      }
      if {![llength $points]} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set place [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      if {![dict exists $places [$inst getName]] || [distance $place [dict get $places [$inst getName]]] > 100} {
        incr moved
      }
      dict set places [$inst getName] $place
    }
    if {!$moved && [dict size $places] == [dict size $added]} {
      break
    }
  }
}
if {[dict size $places] != [dict size $added]} {
  fail "[expr {[dict size $added] - [dict size $places]}] new cells have no placed neighbour"
}
dict for {name inst} $added {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Fill and decap cells are taken out while the new cells are legalized, and
# put back where no new cell landed, under their own names.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set new_names {}
dict for {name inst} $added {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set boxes {}
dict for {name inst} $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed 0
set fill_kept 0
foreach item $fill {
  lassign $item name master x y orient status
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    incr fill_removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_kept
}
note "fill: $fill_removed fill and decap cells removed for the new cells, $fill_kept put back"

set displacement 0
dict for {name inst} $added {
  set displacement [expr {max($displacement, [distance [centre $inst] [dict get $places [$inst getName]]])}]
}
note [format "placement: %d new cells legalized, largest move from the centre of their neighbours %.2f um" \
  [dict size $added] [expr {double($displacement) / $dbu}]]

# Clock: the leaf net of the nearest register of the same gating domain. Scan
# enable: that of the nearest scan flop.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend scan_flops $inst
  }
}
note "\nclock of each new register"
dict for {name inst} $flops {
  if {![dict exists $siblings $name]} {
    fail "no clock domain given for $name"
  }
  set place [centre $inst]
  lassign [nearest $place [dict get $siblings $name]] gap other
  if {[[$other findITerm CLK] getNet] eq "NULL"} {
    fail "register [shown [$other getName]] of the clock domain of $name has no clock"
  }
  set leaf [[$other findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[shown [[$iterm getInst] getName]] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  note [format "  %s: leaf %s, driven by %s, beside %s (%.2f um), %d sinks" $name [shown [$leaf getName]] \
    $driver [shown [$other getName]] [expr {double($gap) / $dbu}] [expr {[llength [$leaf getITerms]] - 1}]]

  set best ""
  foreach other $scan_flops {
    set gap [distance $place [centre $other]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  [$inst findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
}

# Scan chains as the 1.0 flow left them, checked against the block. Hold
# buffers and inverter pairs from repair may stand between two flops.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set inversions 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {$inversions % 2 ? "" : $driver}]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set chains {}
set file [open $::env(CHAINS_IN)]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $file
dict for {chain members} $chains {
  set previous ""
  foreach name $members {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      fail "chain $chain: $name is not in the routed block"
    }
    if {$previous ne "" && [scan_source $inst] ne $previous} {
      fail "chain $chain: [shown [$inst getName]] does not follow [shown [$previous getName]]"
    }
    set previous $inst
  }
}

# Each new flop goes into the link of least detour, in a chain that it keeps
# within one flop of the others. The last link, to the scan output, stays.
set total [expr {[tcl::mathop::+ {*}[lmap {chain members} $chains {llength $members}]] + [dict size $flops]}]
set count [dict size $chains]
set short [expr {$total / $count}]
set long_chains [expr {$total % $count}]
proc link_cost {chain members place} {
  set best ""
  set previous ""
  foreach name $members {
    set inst [$::block findInst [db_name $name]]
    set here [centre $inst]
    if {$previous eq ""} {
      set net [[$inst findITerm SI] getNet]
      set previous_place $here
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set previous_place [pin_place $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        set previous_place [port_place $bterm]
      }
    } else {
      set previous_place $previous
    }
    set cost [expr {[distance $previous_place $place] + [distance $place $here] - [distance $previous_place $here]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $name]
    }
    set previous $here
  }
  return $best
}
set waiting [dict keys $flops]
note "\nscan"
while {[llength $waiting]} {
  set lengths [lmap {chain members} $chains {llength $members}]
  set long_now [llength [lsearch -all -exact -integer $lengths [expr {$short + 1}]]]
  set deficit 0
  foreach length $lengths {
    incr deficit [expr {max(0, $short - $length)}]
  }
  set best ""
  foreach name $waiting {
    set place [centre [dict get $flops $name]]
    dict for {chain members} $chains {
      set length [llength $members]
      set grown [expr {$length + 1}]
      if {$grown > $short + 1 || ($grown == $short + 1 && ($long_chains == 0 || $long_now >= $long_chains))} {
        continue
      }
      # flops that remain must still fill every short chain
      if {$length >= $short && [llength $waiting] - 1 < $deficit} {
        continue
      }
      lassign [link_cost $chain $members $place] cost before
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $name $chain $before]
      }
    }
  }
  if {$best eq ""} {
    fail "no chain can take [lindex $waiting 0] and stay balanced"
  }
  lassign $best cost name chain before
  set inst [dict get $flops $name]
  set next [$block findInst [db_name $before]]
  set link [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $before]
  dict set chains $chain [linsert $members $position $name]
  note [format "  %s: chain %d, position %d, ahead of %s, detour %.2f um" $name $chain $position $before \
    [expr {double($cost) / $dbu}]]
  set waiting [lsearch -all -inline -not -exact $waiting $name]
}

set file [open $::env(CHAINS_OUT) w]
puts $file "# chain length inverted"
dict for {chain members} $chains {
  puts $file "chain $chain [llength $members] [expr {[llength $members] % 2 ? "yes" : "no"}]"
  note "  chain $chain: [llength $members] flops, [expr {[llength $members] % 2 ? "inverts" : "keeps"}] scan_in"
}
puts $file "# chain position flop"
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $file "$chain $position $name"
    incr position
  }
}
close $file

# nets whose pins changed, for the router
set nets_after [net_pins]
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
set file [open $::env(NETS) w]
puts $file [join $changed \n]
close $file

check_placement
write_db $::env(OUT_ODB)

set flop_count [dict size $flops]
note "\neco_change: cells added [dict size $added] ($flop_count flops,\
  [expr {[dict size $added] - $flop_count}] logic), removed [llength $removed], fill removed $fill_removed"
note "eco_change: [llength $changed] nets changed, [expr {[clock seconds] - $started}] s"
close $report
