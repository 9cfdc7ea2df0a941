set started [clock seconds]
set report [open $::env(REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}
proc fail {text} {
  note "FAIL fix eco: $text"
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

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Inputs of the spare leave its tie for nets of the logic, which keep their
# wires and gain a branch. A pin of the logic moves to another net, and the
# net that it left loses its wires, since they still reach that pin. The
# spare's output then drives a net that has no driver left.
global_route -start_incremental
set touched {}
set tapped {}
set rewired {}
foreach line $lines {
  lassign $line direction name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  switch $direction {
    input {
      if {![string match "spare_*" $name]} {
        fail "$name is not a spare cell"
      }
      if {$old eq "NULL" || ![string match "spare_*_tie_*" [$old getName]]} {
        fail "$name/$pin is not on a spare tie"
      }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "$net_name is not a routed net of the block"
      }
      dict set tapped $net_name 1
    }
    output {
      if {![string match "spare_*" $name]} {
        fail "$name is not a spare cell"
      }
      if {$old ne "NULL"} {
        fail "the output $name/$pin already drives [$old getName]"
      }
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          fail "$net_name is still driven by [[$driver getInst] getName]"
        }
      }
    }
    logic {
      if {[string match "spare_*" $name] || $old eq "NULL"} {
        fail "$name/$pin is not a pin of the logic on a net"
      }
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      dict set rewired [$old getName] 1
    }
    default {
      fail "unknown direction $direction"
    }
  }
  if {[string match "spare_*" $name]} {
    $inst setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name 1
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && (![dict exists $tapped $name] || [dict exists $rewired $name])} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]

note "nets touched: [dict size $touched] ([join [lsort [dict keys $touched]] { }])"
set kept [lsort [lmap name [dict keys $tapped] {expr {[dict exists $rewired $name] ? [continue] : $name}}]]
note "nets that keep their wires and gain a branch: [llength $kept] ([join $kept { }])"
note "nets that lose a load and are routed again: [dict size $rewired] ([join [lsort [dict keys $rewired]] { }])"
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
note "fix eco: [expr {[clock seconds] - $started}] s"
close $report
