set started [clock seconds]
set report [open $::env(REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}
proc fail {text} {
  note "FAIL metal eco: $text"
  close $::report
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set file [open $::env(CONNECTIONS)]
set lines {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend lines $line
  }
}
close $file

# cells and nets before the change, for the counts below
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# The spares that the fix uses lose dont_touch, and so do the tie nets that
# their inputs leave; every other spare keeps it.
global_route -start_incremental
set touched {}
set tapped {}
set spares {}
foreach line $lines {
  lassign $line direction name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  if {![string match "spare_*" $name]} {
    fail "$name is not a spare cell"
  }
  $inst setDoNotTouch 0
  dict set spares $name 1
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }

  set old [$iterm getNet]
  if {$direction eq "input"} {
    if {$old eq "NULL" || ![string match "spare_*_tie_*" [$old getName]]} {
      fail "$name/$pin is not on a spare tie"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched [$old getName] 1
  } else {
    if {$old ne "NULL"} {
      fail "the output $name/$pin already drives [$old getName]"
    }
    # A port held by a tie cell: the tie keeps its place and moves to a net
    # of its own with no load, so that it stays a connected cell.
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        if {![string match "TIELO*" [[[$driver getInst] getMaster] getName]]} {
          fail "$net_name is driven by [[$driver getInst] getName]"
        }
        set held [odb::dbNet_create $block "[string map {[ _ ] {}} $net_name]_tie"]
        $held setSigType SIGNAL
        $driver disconnect
        $driver connect $held
        note "port net $net_name: tie [[$driver getInst] getName] moved to net [$held getName]"
      }
    }
  }
  if {$direction eq "input" && [$net getWire] ne "NULL" && ![string match "spare_*_tie_*" $net_name]} {
    dict set tapped $net_name 1
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name 1
}

# Every touched net had a pin joined or cut in the incremental session, so
# the global router takes it up again. A net that only gains a load keeps
# its wires, and the router adds the branch; a tie net's wires go, since
# they still reach the pin that left it.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && !($::env(KEEP_TAPPED) && [dict exists $tapped $name])} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]

note "spares used: [dict size $spares]"
note "nets touched: [dict size $touched] ([join [lsort [dict keys $touched]] { }])"
note "nets that keep their wires and gain a branch: [expr {$::env(KEEP_TAPPED) ? [dict size $tapped] : 0}]"
if {$violations != 0} {
  fail "the router left $violations violations, listed in $::env(DRC_REPORT)"
}
note "router left 0 violations"

# a metal-only change: the same cells, masters and places
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    fail "cell $name was added"
  }
  if {[dict get $places_before $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {[llength [$block getInsts]] != $cells_before || $moved} {
  fail "cells before $cells_before, after [llength [$block getInsts]], changed $moved"
}
note "cells: $cells_before before and after, none moved, resized or removed"

write_db $::env(OUT_ODB)
note "metal eco: [expr {[clock seconds] - $started}] s"
close $report
