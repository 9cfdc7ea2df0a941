set corner $::env(CORNER)
set insertion_limit [expr {double($::env(INSERTION_LIMIT))}]
set skew_limit [expr {double($::env(SKEW_LIMIT))}]

proc unreadable {text} {
  puts "FAIL clock $::corner: $text"
  exit 2
}

foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    unreadable "cannot read $lib: $message"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  unreadable "cannot read $::env(ODB): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  unreadable "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    unreadable "cannot read $::env(SPEF): $message"
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# sinks: every flop clock pin and every SRAM clock pin
set block [ord::get_db_block]
set sinks {}
set flops 0
set srams 0
set tied_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    foreach pin [$inst getITerms] {
      if {[string match -nocase *clk [[$pin getMTerm] getName]]} {
        lappend sinks "$name/[[$pin getMTerm] getName]"
        incr srams
      }
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    # a release 1.7 spare flop holds its clock on a tie until a fix joins it
    set net [[$inst findITerm CLK] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied && [string match spare_* $name]} {
      incr tied_spares
      continue
    } elseif {$tied} {
      unreadable "$name/CLK is held by a tie"
    }
    lappend sinks "$name/CLK"
    incr flops
  }
}
if {!$flops || !$srams} {
  unreadable "found $flops flop and $srams SRAM clock pins"
}

proc arrivals {property} {
  set found {}
  foreach name $::sinks {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      unreadable "no timing pin $name"
    }
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
      unreadable "$name has no clock arrival"
    }
    lappend found [list $arrival $name]
  }
  lsort -real -index 0 $found
}

# min, mean and max of the arrivals, then the range at the SRAM clock pins
proc spread {arrivals} {
  set total 0.0
  set sram {}
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
    if {[string match *u_macro/* [lindex $entry 1]]} {
      lappend sram [lindex $entry 0]
    }
  }
  list [lindex $arrivals 0 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end 0] \
    [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]
}

# The limits are read with the SDC's derates in place: insertion is the late
# arrival, and skew is the latest late arrival less the earliest early one.
# No common-path credit is taken, so the skew also holds the derate of the
# shared trunk.
set late [arrivals arrival_max_rise]
set early [arrivals arrival_min_rise]
lassign [spread $late] earliest mean latest sram_first sram_last
lassign [spread $early] early_first early_mean early_last
set skew [expr {$latest - $early_first}]
set earliest_pin [lindex $early 0 1]
set latest_pin [lindex $late end 1]

set worst_slew 0.0
foreach name $sinks {
  set slew [get_property [get_pins $name] slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}

# unset_timing_derate takes off every derate of the SDC, the SRAMs' own too
unset_timing_derate
set plain [arrivals arrival_max_rise]
lassign [spread $plain] plain_first plain_mean plain_last plain_sram_first plain_sram_last

set failed 0
proc verdict {passed} {
  if {!$passed} {
    incr ::failed
  }
  return [expr {$passed ? "PASS" : "FAIL"}]
}
puts [format "clock %s: %d sinks (%d flops, %d SRAM clock pins), %s" $corner [llength $late] $flops $srams $parasitics]
if {$tied_spares} {
  puts "clock $corner: $tied_spares spare flops with the clock on their tie are not sinks"
}
puts [format "clock %s: insertion min %.1f mean %.1f max %.1f ps with the late derate, limit %.0f ps: %s" $corner \
  $earliest $mean $latest $insertion_limit [verdict [expr {$latest <= $insertion_limit}]]]
puts [format "clock %s: skew %.1f ps from the earliest early to the latest late arrival (%.1f ps among late\
  arrivals), limit %.0f ps: %s" $corner $skew [expr {$latest - $earliest}] $skew_limit \
  [verdict [expr {$skew <= $skew_limit}]]]
puts [format "clock %s: SRAM clock pins %.1f to %.1f ps with the late derate" $corner $sram_first $sram_last]
puts [format "clock %s: earliest %s, latest %s, largest slew %.1f ps at %s" $corner \
  $earliest_pin $latest_pin $worst_slew $worst_slew_pin]
puts [format "clock %s: insertion min %.1f mean %.1f max %.1f ps with the early derate" $corner \
  $early_first $early_mean $early_last]
puts [format "clock %s: without derates, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, SRAM clock pins %.1f to %.1f ps" \
  $corner $plain_first $plain_mean $plain_last [expr {$plain_last - $plain_first}] $plain_sram_first $plain_sram_last]
exit [expr {$failed ? 1 : 0}]
