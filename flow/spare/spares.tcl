# Release 1.5: spare cells for metal-only ECOs (specification, section Spare
# cells). Sourced after global placement, so that the placement of the
# logic is that of 1.4 until legalisation makes room for the spares.
#
# Each group holds one kit of cells. Groups start on a lattice over the core
# and are added at the worst-served point of the standard-cell rows until
# every point of the rows lies within NBE_SPARE_REACH_UM (Manhattan) of a
# group's centre. No spare stands on a macro's halo, on a soft blockage, in
# NBE_SPARE_KEEPOUT, or within NBE_SPARE_PIN_UM of an SRAM's pin edge or a
# port's pin. Each cell takes the free place on the rows nearest its group's
# target, so it is legal as placed, and is fixed there (FIRM).
#
# Gate and flop data inputs are held low by TIELO cells of their own group,
# at most NBE_SPARE_TIE_FANOUT inputs a tie. Gates, ties and tie nets are
# dont_touch; flops are not, since the tree builder must connect their
# clock pins (a dont_touch flop stops it). A flop takes clk and scan_en, and
# joins a scan chain ahead of the chain's nearest flop. No spare output
# drives a net, except a flop's QN on its chain.

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

# kind, master, count of one group; ties are added for the inputs
set ::spare_kit {
  inv   INVx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  ao21  AO21x1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L  1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  buf   BUFx4_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  1
}
# release 1.7 gives a group more of the kinds that a register's fix takes
if {[info exists ::env(NBE_SPARE_KIT_FILE)]} {
  source $::env(NBE_SPARE_KIT_FILE)
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
set ::spare_tie_fanout [expr {[info exists ::env(NBE_SPARE_TIE_FANOUT)] ? $::env(NBE_SPARE_TIE_FANOUT) : 16}]
# Release 1.7 ties every input of its spare flops, the clock too, and keeps
# them off the chains, so that the tree builder never counts them and a fix
# joins each to the leaf net its register needs. They are then dont_touch
# like the gates.
set ::spare_flops_tied [expr {[info exists ::env(NBE_SPARE_FLOPS)] && $::env(NBE_SPARE_FLOPS) eq "tied"}]
set ::spare_flop_inputs [expr {$::spare_flops_tied ? {D SI SE CLK} : {D}}]

proc spare_dbu {um} { return [expr {round($um * $::spare_dbu)}] }
proc spare_um {dbu} { return [expr {double($dbu) / $::spare_dbu}] }

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "Spare: no master $name."
  }
  return $master
}

# the inputs that a tie holds
proc spare_tied_inputs {inst kind} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK" && !($kind eq "flop" && $::spare_flops_tied)} {
      continue
    }
    if {$kind eq "flop" && [lsearch -exact $::spare_flop_inputs [$mterm getName]] < 0} {
      continue
    }
    lappend pins [$inst findITerm [$mterm getName]]
  }
  return $pins
}

# boxes where no spare may stand, in dbu: x0 y0 x1 y1
proc spare_blocked_boxes {} {
  set boxes {}
  set reasons [dict create halo 0 soft 0 keepout 0 sram_pins 0 port_pins 0]
  foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict incr reasons [expr {[$blockage isSoft] ? "soft" : "halo"}]
  }
  set keepout $::env(NBE_SPARE_KEEPOUT)
  if {[llength $keepout] % 4} {
    utl::error FLW 952 "Spare: NBE_SPARE_KEEPOUT holds [llength $keepout] numbers, not boxes of four."
  }
  foreach {x0 y0 x1 y1} $keepout {
    lappend boxes [list [spare_dbu $x0] [spare_dbu $y0] [spare_dbu $x1] [spare_dbu $y1]]
    dict incr reasons keepout
  }
  set near [spare_dbu $::env(NBE_SPARE_PIN_UM)]
  # an SRAM's signal pins stand on one edge: a strip outside that edge
  foreach inst [$::spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_y0 ""
    set pin_x 0
    set count 0
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set pin_box [$pin getBBox]
      if {$pin_y0 eq "" || [$pin_box yMin] < $pin_y0} { set pin_y0 [$pin_box yMin] }
      if {![info exists pin_y1] || [$pin_box yMax] > $pin_y1} { set pin_y1 [$pin_box yMax] }
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr count
    }
    if {!$count} {
      utl::error FLW 953 "Spare: macro [$inst getName] has no connected signal pin."
    }
    if {$pin_x / $count < ([$box xMin] + [$box xMax]) / 2} {
      lappend boxes [list [expr {[$box xMin] - $near}] [expr {$pin_y0 - $near}] [$box xMin] [expr {$pin_y1 + $near}]]
    } else {
      lappend boxes [list [$box xMax] [expr {$pin_y0 - $near}] [expr {[$box xMax] + $near}] [expr {$pin_y1 + $near}]]
    }
    unset pin_y1
    dict incr reasons sram_pins
  }
  foreach port [$::spare_block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      lappend boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
      dict incr reasons port_pins
    }
  }
  puts "Spare: keep-out boxes [join [lmap {key value} $reasons {list $key $value}] {, }]"
  return $boxes
}

# rows with the intervals that fixed cells and the keep-out take
proc spare_rows {boxes} {
  set rows {}
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] $origin_x \
      [[$row getSite] getWidth]]
  }
  set rows [lsort -integer -index 0 $rows]
  set ::spare_rows $rows
  set ::spare_taken [lrepeat [llength $rows] {}]
  set ::spare_row_at [dict create]
  set index 0
  foreach row $rows {
    dict lappend ::spare_row_at [lindex $row 0] $index
    incr index
  }
  # fixed cells, such as taps, by row
  set fixed {}
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      continue
    }
    lappend fixed [$inst getBBox]
  }
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y0 y1 x0 x1
    set taken {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $y0 < $by1 && $bx0 < $x1 && $x0 < $bx1} {
        lappend taken [list $bx0 $bx1]
      }
    }
    lset ::spare_taken $index $taken
  }
  foreach box $fixed {
    spare_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# a fixed cell is one row high and stands on the row that starts at its y
proc spare_take {y0 y1 x0 x1} {
  if {![dict exists $::spare_row_at $y0]} {
    return
  }
  foreach index [dict get $::spare_row_at $y0] {
    lassign [lindex $::spare_rows $index] ry0 ry1 rx0 rx1
    if {$x0 < $rx1 && $rx0 < $x1} {
      lset ::spare_taken $index [concat [lindex $::spare_taken $index] [list [list $x0 $x1]]]
    }
  }
}

# the free place of width w on the rows nearest (tx, ty), as
# {cost row_index x}, or {} if none within the window
proc spare_nearest {tx ty width window} {
  set best {}
  set index -1
  foreach row $::spare_rows {
    incr index
    lassign $row y0 y1 x0 x1 orient origin site
    set dy [expr {abs(($y0 + $y1) / 2 - $ty)}]
    if {$dy > $window || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    # free gaps of the row
    set start $x0
    set gaps {}
    foreach interval [lsort -integer -index 0 [lindex $::spare_taken $index]] {
      lassign $interval a b
      if {$a > $start} {
        lappend gaps [list $start [expr {min($a, $x1)}]]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend gaps [list $start $x1]
    }
    foreach gap $gaps {
      lassign $gap g0 g1
      # on the site grid, inside the gap
      set low [expr {$origin + $site * int(ceil(double($g0 - $origin) / $site))}]
      set high [expr {$origin + $site * int(floor(double($g1 - $width - $origin) / $site))}]
      if {$high < $low} {
        continue
      }
      set x [expr {$tx - $width / 2}]
      set x [expr {$origin + $site * int(round(double($x - $origin) / $site))}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$cost <= $window && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $index $x]
      }
    }
  }
  return $best
}

proc spare_place {inst tx ty window} {
  set master [$inst getMaster]
  set spot [spare_nearest $tx $ty [$master getWidth] $window]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot cost index x
  lassign [lindex $::spare_rows $index] y0 y1 x0 x1 orient
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus FIRM
  lset ::spare_taken $index [concat [lindex $::spare_taken $index] [list [list $x [expr {$x + [$master getWidth]}]]]]
  return 1
}

# One group at the free place nearest (tx, ty); returns its centre, or {}
# when no place lies within the window.
proc spare_group {tx ty window} {
  set number [format %03d [llength $::spare_groups]]
  # the group may spread over several rows: its widest cell must fit
  set width 0
  foreach {kind master_name count} $::spare_kit {
    set width [expr {max($width, [[spare_master $master_name] getWidth])}]
  }
  if {[spare_nearest $tx $ty $width $window] eq ""} {
    return {}
  }
  set cells {}
  set tied {}
  foreach {kind master_name count} $::spare_kit {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $::spare_block [spare_master $master_name] "spare_${number}_${kind}_$k"]
      lappend cells $inst
      lappend tied {*}[spare_tied_inputs $inst $kind]
      if {$kind eq "flop"} {
        if {!$::spare_flops_tied} {
          [$inst findITerm CLK] connect $::spare_clock
          [$inst findITerm SE] connect $::spare_scan_enable
        }
      }
    }
  }
  set ties [expr {int(ceil(double([llength $tied]) / $::spare_tie_fanout))}]
  for {set k 0} {$k < $ties} {incr k} {
    set tie [odb::dbInst_create $::spare_block [spare_master $::spare_tie_master] "spare_${number}_tie_$k"]
    set net [odb::dbNet_create $::spare_block "spare_${number}_tie_${k}_low"]
    [$tie findITerm L] connect $net
    foreach pin [lrange $tied [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
    # the ties flank the gates, the first before them and the last after
    set cells [expr {$k == 0 ? [linsert $cells 0 $tie] : [concat $cells [list $tie]]}]
  }
  # connected first: a dont_touch cell's pins can no longer change
  foreach inst $cells {
    if {$::spare_flops_tied || ![string match *_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    if {![spare_place $inst $tx $ty [expr {$window + [spare_dbu 10]}]]} {
      utl::error FLW 954 "Spare: no free place for [$inst getName] near [spare_um $tx] [spare_um $ty] um."
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  lappend ::spare_groups $centre
  incr ::spare_cells [llength $cells]
  foreach inst $cells {
    set ::spare_area [expr {$::spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  return $centre
}

# sample points of the rows: every fourth row line, every 2 um along it
proc spare_samples {} {
  set points {}
  set step [spare_dbu 2]
  set bottom [[$::spare_block getCoreArea] yMin]
  foreach row $::spare_rows {
    lassign $row y0 y1 x0 x1
    if {(($y0 - $bottom) / ($y1 - $y0)) % 4 == 0} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend points [list $x [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  return $points
}

set ::spare_clock [$::spare_block findNet clk]
set ::spare_scan_enable [$::spare_block findNet scan_en]
if {$::spare_clock eq "NULL" || $::spare_scan_enable eq "NULL"} {
  utl::error FLW 955 "Spare: the nets clk and scan_en must exist."
}
set ::spare_groups {}
set ::spare_hops {0}
set ::spare_cells 0
set ::spare_area 0.0
set reach [spare_dbu $::env(NBE_SPARE_REACH_UM)]
set pitch [spare_dbu $::env(NBE_SPARE_PITCH_UM)]
spare_rows [spare_blocked_boxes]

# the lattice, each point taken where a group can stand within half a pitch
set core [$::spare_block getCoreArea]
set lattice 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[spare_group $x $y [expr {$pitch / 2}]] ne ""} {
      incr lattice
    }
  }
}

# then a group at the worst-served sample point, until every point is served
set samples [spare_samples]
set served {}
foreach point $samples {
  lassign $point px py
  set nearest 1e12
  foreach centre $::spare_groups {
    lassign $centre gx gy
    set nearest [expr {min($nearest, abs($px - $gx) + abs($py - $gy))}]
  }
  lappend served $nearest
}
set added 0
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $served {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  if {$added >= 200} {
    utl::error FLW 956 "Spare: 200 groups added and a point is still [spare_um $worst] um from a group."
  }
  lassign [lindex $samples $worst_index] px py
  set centre [spare_group $px $py $reach]
  if {$centre eq ""} {
    utl::error FLW 957 "Spare: no group can stand within [spare_um $reach] um of [spare_um $px] [spare_um $py] um."
  }
  incr added
  lassign $centre gx gy
  set index 0
  foreach point $samples distance $served {
    lassign $point px py
    lset served $index [expr {min($distance, abs($px - $gx) + abs($py - $gy))}]
    incr index
  }
}
puts [format "Spare: %d groups (%d on the lattice of %.1f um, %d added), %d cells, %.2f um2; every one of %d row\
  points within %.2f um of a group" [llength $::spare_groups] $lattice [spare_um $pitch] $added $::spare_cells \
  [expr {$::spare_area / $::spare_dbu / $::spare_dbu}] [llength $samples] [spare_um $worst]]
set number 0
foreach centre $::spare_groups {
  puts [format "Spare group %03d at %.2f %.2f um" $number [spare_um [lindex $centre 0]] [spare_um [lindex $centre 1]]]
  incr number
}

# The chains: each spare flop joins a chain just ahead of the chain's flop
# nearest to it. Spare flops go to the chains in order of height, as many to each
# as keeps the chains within one flop of each other, so that a flop joins
# the chain of its own band or of the next.
proc spare_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The next stage of a chain from a net: the scan input that it drives,
# directly or through buffers and inverters (which placement may put on the
# way), as {flop inverters}, or {port inverters} at scan_out, or {}.
proc spare_next {net depth} {
  foreach pin [spare_sinks $net] {
    set inst [$pin getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
      return [list $inst 0]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return [list $port 0]
    }
  }
  if {$depth >= 6} {
    return {}
  }
  foreach pin [spare_sinks $net] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set found [spare_next $out [expr {$depth + 1}]]
    if {$found ne ""} {
      return [list [lindex $found 0] [expr {[lindex $found 1] + [string match INV* $master]}]]
    }
  }
  return {}
}

# the scan flops of chain k in order, from scan_in[k] to scan_out[k]
proc spare_chain {k} {
  set ::spare_inverters($k) 0
  set port [$::spare_block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 958 "Spare: no net on scan_in\[$k\]."
  }
  set net [$port getNet]
  set flops {}
  while 1 {
    set found [spare_next $net 0]
    if {$found eq ""} {
      utl::error FLW 959 "Spare: chain $k ends at net [$net getName] after [llength $flops] flops, not at scan_out\[$k\]."
    }
    lassign $found stage inverters
    incr ::spare_inverters($k) $inverters
    if {[$stage getName] eq "scan_out\[$k\]"} {
      return $flops
    }
    if {[string match scan_out* [$stage getName]]} {
      utl::error FLW 960 "Spare: chain $k ends at [$stage getName]."
    }
    lappend flops $stage
    set net [[$stage findITerm QN] getNet]
  }
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tied flops stay off the chains, which keep the lengths of scan_stitch.tcl
if {$::spare_flops_tied} {
  puts "Spare: [llength [lsearch -all -inline [lmap inst [$::spare_block getInsts] {$inst getName}] spare_*_flop_*]]\
    flops with every input tied, off the chains"
  global_connect
  return
}

set chains $::env(SCAN_CHAINS)
set order {}
set total 0
for {set k 0} {$k < $chains} {incr k} {
  lappend order [spare_chain $k]
  incr total [llength [lindex $order end]]
}
set spare_flops {}
foreach inst [$::spare_block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lassign [spare_centre $inst] x y
    lappend spare_flops [list $inst $x $y]
  }
}
set spare_flops [lsort -integer -index 2 $spare_flops]
incr total [llength $spare_flops]
set next_flop 0
for {set k 0} {$k < $chains} {incr k} {
  set target [expr {($k + 1) * $total / $chains - $k * $total / $chains}]
  set flops [lindex $order $k]
  set joining [lrange $spare_flops $next_flop [expr {$next_flop + $target - [llength $flops] - 1}]]
  incr next_flop [llength $joining]
  foreach entry $joining {
    lassign $entry spare sx sy
    # the chain's flop nearest to the spare
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      lassign [spare_centre $flop] fx fy
      set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    # the spare takes the chain flop's scan input and drives it in turn, so
    # that no functional load of a flop output moves
    set driven [lindex $flops $best]
    set scan_input [$driven findITerm SI]
    set net [$scan_input getNet]
    set spare_net [odb::dbNet_create $::spare_block "[$spare getName]_scan"]
    $scan_input disconnect
    $scan_input connect $spare_net
    [$spare findITerm QN] connect $spare_net
    [$spare findITerm SI] connect $net
    set flops [linsert $flops $best $spare]
    lappend ::spare_hops [spare_um $best_distance]
  }
  lset order $k $flops
}
if {$next_flop != [llength $spare_flops]} {
  utl::error FLW 961 "Spare: $next_flop of [llength $spare_flops] spare flops joined a chain."
}

# the chain file of flow/scan_stitch.tcl, written again with the spares
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# chain length inverted"
for {set k 0} {$k < $chains} {incr k} {
  set length [llength [lindex $order $k]]
  puts $out "chain $k $length [expr {($length + $::spare_inverters($k)) % 2 ? "yes" : "no"}]"
  puts "Scan chain $k: $length flops with the spares"
}
puts $out "# chain position flop"
for {set k 0} {$k < $chains} {incr k} {
  set position 0
  foreach inst [lindex $order $k] {
    puts $out "$k $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $out
puts [format "Spare: %d flops joined the chains, each beside a chain flop at most %.2f um away" \
  [llength $spare_flops] [tcl::mathfunc::max {*}$::spare_hops]]

# the spares came after the floorplan's supply connection
global_connect
