proc fail {text} {
  puts "FAIL views: $text"
  exit 1
}

# die and ports of the final DEF
set die {}
set ports {}
set supplies {}
set def [open $::env(DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
    set die [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
  } elseif {[regexp {^\s+- (\S+) \+ NET .*\+ USE (\S+)} $line -> name use]} {
    if {$use eq "SIGNAL"} {
      lappend ports $name
    } else {
      lappend supplies $name
    }
  } elseif {[regexp {^END PINS} $line]} {
    break
  }
}
close $def
if {$die eq "" || ![llength $ports]} {
  fail "no die area or no pins in $::env(DEF)"
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster nbe]
if {$master eq "NULL" || $master eq ""} {
  fail "no macro nbe in $::env(LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
foreach value $size expected $die {
  if {abs($value - $expected) > 0.0005} {
    fail "abstract is [join $size { x }] um, die is [join $die { x }] um"
  }
}
set signals {}
set lef_supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$term getName]
  } else {
    lappend signals [$term getName]
  }
}
if {[lsort $signals] ne [lsort $ports]} {
  fail "abstract has [llength $signals] signal pins, the DEF [llength $ports]"
}
if {[lsort $lef_supplies] ne [lsort $supplies] || [llength $supplies] != 2} {
  fail "abstract supplies {$lef_supplies}, DEF supplies {$supplies}"
}
set obstructed 0
foreach box [$master getObstructions] {
  incr obstructed
}
if {!$obstructed} {
  fail "abstract has no obstructions"
}
puts "views: LEF nbe [join $size { x }] um, [llength $signals] signal pins, [join [lsort $lef_supplies] { and }],\
  $obstructed obstructions"

# timing views
foreach lib $::env(VIEWS) {
  read_liberty $lib
  set name [file rootname [file tail $lib]]
  if {![llength [get_lib_cells -quiet $name/nbe]]} {
    fail "no cell nbe in library $name"
  }
  set missing 0
  foreach port $ports {
    if {![llength [get_lib_pins -quiet $name/nbe/$port]]} {
      incr missing
    }
  }
  if {$missing} {
    fail "$missing of [llength $ports] ports missing from $name/nbe"
  }
  puts "views: Liberty $name, cell nbe with all [llength $ports] ports"
}
