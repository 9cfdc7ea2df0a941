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

# Insertion delay and skew are read without the OCV derates, which the
# slack checks already carry.
unset_timing_derate

# sinks: every flop clock pin and every SRAM clock pin
set block [ord::get_db_block]
set sinks {}
set flops 0
set srams 0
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
    lappend sinks "$name/CLK"
    incr flops
  }
}
if {!$flops || !$srams} {
  unreadable "found $flops flop and $srams SRAM clock pins"
}

set arrivals {}
set worst_slew 0.0
foreach name $sinks {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    unreadable "no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
    unreadable "$name has no clock arrival"
  }
  lappend arrivals [list $arrival $name]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

set sram_arrivals {}
foreach entry $arrivals {
  if {[string match *u_macro/* [lindex $entry 1]]} {
    lappend sram_arrivals [lindex $entry 0]
  }
}

set failed 0
proc verdict {passed} {
  if {!$passed} {
    incr ::failed
  }
  return [expr {$passed ? "PASS" : "FAIL"}]
}
puts [format "clock %s: %d sinks (%d flops, %d SRAM clock pins), %s" $corner [llength $arrivals] $flops $srams $parasitics]
puts [format "clock %s: insertion min %.1f mean %.1f max %.1f ps, limit %.0f ps: %s" $corner \
  $earliest $mean $latest $insertion_limit [verdict [expr {$latest <= $insertion_limit}]]]
puts [format "clock %s: skew %.1f ps, limit %.0f ps: %s" $corner $skew $skew_limit \
  [verdict [expr {$skew <= $skew_limit}]]]
puts [format "clock %s: SRAM clock pins %.1f to %.1f ps" $corner \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
puts [format "clock %s: earliest %s, latest %s, largest slew %.1f ps at %s" $corner \
  $earliest_pin $latest_pin $worst_slew $worst_slew_pin]
exit [expr {$failed ? 1 : 0}]
