set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# flops to their scan twins, same name, scan input left for stitching
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[1-3])_} $master_name {SDF\1\2_} twin_name]} {
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
      utl::error FLW 911 "[$inst getName] ($master_name) has no scan twin."
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred come with their test enable tied low.
# They take scan_en, so that every flop behind them shifts.
set tied_nets {}
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr regated
  if {$old_net ne "NULL"} {
    lappend tied_nets $old_net
  }
}

# tie cells left without a load
set removed 0
foreach net [lsort -unique $tied_nets] {
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [[lindex $pins 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}

puts "Scan: $swapped flops swapped to scan flops, $regated clock gates moved to scan_en, $removed tie cells removed"
