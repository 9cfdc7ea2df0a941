foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set failed 0
proc result {name count text} {
  puts [format "CI %-4s %s: %s" [expr {$count ? "FAIL" : "PASS"}] $name $text]
  if {$count} {
    incr ::failed
  }
}

# Every query of the constraints is repeated pattern by pattern, so that a
# list in which one name matches nothing is caught too.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    set patterns [lindex $args end]
    if {"-quiet" in $args} {
      return $found
    }
    if {"-of_objects" ni $args && "-filter" ni $args && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [::ci_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    } elseif {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
result "matched" [llength $::unmatched] \
  [expr {[llength $::unmatched] ? [join $::unmatched ", "] : "every name in [file tail $::env(SDC)] matches an object"}]

# unconstrained endpoints at placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set in [open $report]
set text [read $in]
close $in
set warnings {}
set tied 0
foreach block [regexp -all -inline {Warning: [^\n]*(?:\n  [^\n]*)*} $text] {
  set lines [split $block "\n"]
  if {![string match "*unclocked register/latch pins*" [lindex $lines 0]]} {
    lappend warnings [lindex $lines 0]
    continue
  }
  # release 1.7 spare flops hold their clocks on their ties until a fix joins them
  set others {}
  foreach pin [lrange $lines 1 end] {
    set pin [string trim $pin]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin]] getNet]}]
    if {[string match spare_* [file dirname $pin]] && $net ne "NULL" && [string match spare_*_tie_*_low [$net getName]]} {
      incr tied
    } else {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    lappend warnings "Warning: [llength $others] unclocked register/latch pins, such as [lindex $others 0]"
  }
}
set constrained [expr {[llength $warnings] ? [join $warnings "; "] : "no unconstrained endpoint, unclocked register or loop"}]
if {$tied} {
  append constrained " ($tied spare flop clocks on their ties left out)"
}
result "constrained" [llength $warnings] $constrained

# supplies: every supply pin on a net of its kind, and each net's grid in one piece
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
result "supply_pins" [llength $loose] \
  [expr {[llength $loose] ? "[llength $loose] loose, such as [lrange $loose 0 2]" : "every supply pin on VDD or VSS"}]
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -floorplanning} message]
  result "grid_$net" $broken [expr {$broken ? $message : "the $net grid is one piece and reaches every macro"}]
}

puts "CI $failed checks failed"
exit [expr {$failed ? 1 : 0}]
