# The pins are fixed since the floorplan, so the flow skips its first
# placement; this one only gives the chains their order.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops by height
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "Only $total scan flops for $chains chains."
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 922 "No port $name."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Chain k takes the k-th band of flops from the bottom, eastward through its
# upper half and back westward through its lower half, so that both ends lie
# near its pins on the west edge. Band sizes differ by one flop at most.
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# chain length inverted"
set order {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains}]
  set band [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]

  set net [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop [concat $upper $lower] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    lappend order "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # A buffer drives the scan output, in place of the tie that held it low.
  set port_net [port_net $block "scan_out\[$chain\]"]
  foreach pin [$port_net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    set input [$driver findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
      set tie [[lindex [$input_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input_net
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Each SDFH stores its scan input and drives the inverse on QN.
  set inverted [expr {$position % 2 ? "yes" : "no"}]
  puts $out "chain $chain $position $inverted"
  puts "Scan chain $chain: $position flops, scan_out\[$chain\] [expr {$inverted eq "yes" ? "inverts" : "keeps"}] scan_in\[$chain\]"
}
puts $out "# chain position flop"
puts $out [join $order "\n"]
close $out
