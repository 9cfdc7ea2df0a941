# The clock tree of a routed block, sink by sink, and its hold buffers, for
# scripts/clock_tree_compare.py. One corner a session, with the SDC's derates
# and the extracted parasitics.
#
# SINKS gets a line a flop clock pin:
#   instance master late_ps early_ps depth driver,driver,...,root_driver
# where the drivers are the clock cells from the flop up to the clk port
# (through buffers, inverters and clock gates, by their A or CLK input).
# HOLD gets a line a hold buffer (a cell named hold*):
#   buffer source endpoint
# where source is the cell or port that drives the buffer's input and
# endpoint the first cell that is not a hold buffer down a chain of single
# loads, as instance/pin=master, or fanoutN where the chain branches.
# Anything that cannot be read stops the script with FAIL.

proc unreadable {text} {
  puts "FAIL clock tree: $text"
  exit 2
}

foreach variable {LIBS ODB SDC SPEF PLATFORM_DIR SINKS HOLD} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    unreadable "$variable is not set"
  }
}
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    unreadable "cannot read $lib: $message"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  unreadable "cannot read $::env(ODB): $message"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  unreadable "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {read_spef $::env(SPEF)} message]} {
  unreadable "cannot read $::env(SPEF): $message"
}
set block [ord::get_db_block]

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# up from a flop's clock pin: each driver's A (buffer, inverter) or CLK
# (clock gate) input, until a net with no cell driver (the port)
proc clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend chain [$cell getName]
    if {[llength $chain] > 64} {
      unreadable "the clock of [$inst getName] has more than 64 levels"
    }
    set net "NULL"
    foreach term [$cell getITerms] {
      if {[[$term getMTerm] getName] in {A CLK} && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      unreadable "clock cell [$cell getName] has no A or CLK input"
    }
  }
  return $chain
}

set sinks [open $::env(SINKS) w]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set name [$inst getName]
  # a release 1.7 spare flop holds its clock on a tie until a fix joins it
  set net [[$inst findITerm CLK] getNet]
  if {[string match spare_* $name] && $net ne "NULL" && [string match spare_*_tie_*_low [$net getName]]} {
    continue
  }
  set pin [get_pins -quiet "$name/CLK"]
  if {![llength $pin]} {
    unreadable "no timing pin $name/CLK"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || $value < -1e9 || $value > 1e9} {
      unreadable "$name has no clock arrival"
    }
  }
  set chain [clock_chain $inst]
  if {![llength $chain]} {
    unreadable "$name has no clock driver"
  }
  puts $sinks [format "%s %s %.2f %.2f %d %s" $name $master $late $early [llength $chain] [join $chain ,]]
  incr flops
}
close $sinks

set hold [open $::env(HOLD) w]
set buffers 0
foreach inst [$block getInsts] {
  if {![string match -nocase {hold*} [$inst getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set input $term
    } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output $term
    }
  }
  if {$input eq "" || $output eq ""} {
    unreadable "hold buffer [$inst getName] is not connected"
  }
  set source "none"
  set driver [net_driver [$input getNet]]
  if {$driver ne ""} {
    set source [[$driver getInst] getName]
  }
  foreach port [[$input getNet] getBTerms] {
    set source "port:[$port getName]"
  }
  set endpoint "none"
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set out ""
    foreach term [$current getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set out $term
      }
    }
    if {$out eq ""} {
      break
    }
    set loads {}
    foreach term [[$out getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      set endpoint "fanout[llength $loads]"
      break
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match -nocase {hold*} [$cell getName]]} {
      set current $cell
      continue
    }
    set endpoint "[$cell getName]/[[$load getMTerm] getName]=[[$cell getMaster] getName]"
    break
  }
  puts $hold "[$inst getName] $source $endpoint"
  incr buffers
}
close $hold
if {!$flops} {
  unreadable "no flops found"
}
puts "clock tree: $flops flop clock pins written to $::env(SINKS), $buffers hold buffers to $::env(HOLD)"
