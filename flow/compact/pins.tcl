set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_ROWS_HALO_X)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set wrapper [lindex [split [$inst getName] "./"] 0]
    set extent($wrapper) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
}

# Spreads the ports evenly from one end of an edge stretch to the other.
proc spread {ports layer edge from to} {
  set block [ord::get_db_block]
  set die_top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      north { set location [list $position $die_top] }
      south { set location [list $position 0.0] }
      west { set location [list 0.0 $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Inbound port on the north edge between the coordinate SRAMs. Atoms 0 and 1
# go to u_coord0 in the west, atoms 2 and 3 to u_coord1 in the east, and the
# handshake sits in the middle, beside the pair FIFO where it stands there.
set west_end [expr {[lindex $extent(u_coord0) 2] + $halo}]
set east_end [expr {[lindex $extent(u_coord1) 0] - $halo}]
if {$::env(NBE_FIFO_PLACE) eq "southwest"} {
  spread [concat [bits in_data 0 255] in_valid in_ready [bits in_data 256 511]] M5 north $west_end $east_end
} else {
  set fifo_west [expr {[lindex $extent(u_pairfifo) 0] - $halo}]
  set fifo_east [expr {[lindex $extent(u_pairfifo) 2] + $halo}]
  spread [concat [bits in_data 0 255] in_valid] M5 north $west_end $fifo_west
  spread [concat in_ready [bits in_data 256 511]] M5 north $fifo_east $east_end
}

# Force port on the south edge, in the two bank channels and in the 1.0
# order: the low half and force_valid in the west channel, force_ready and
# the high half in the east, whichever banks stand round them.
set banks [expr {[info exists ::env(NBE_BANK_ORDER)] ? $::env(NBE_BANK_ORDER) : {u_jacc0 u_jacc1 u_jacc2 u_jacc3}}]
set west_channel [list [expr {[lindex $extent([lindex $banks 0]) 2] + $halo}] \
  [expr {[lindex $extent([lindex $banks 1]) 0] - $halo}]]
set east_channel [list [expr {[lindex $extent([lindex $banks 2]) 2] + $halo}] \
  [expr {[lindex $extent([lindex $banks 3]) 0] - $halo}]]
spread [concat [bits force_data 0 63] force_valid] M5 south {*}$west_channel
spread [concat force_ready [bits force_data 64 127]] M5 south {*}$east_channel

# Clock, reset and scan on the west edge below u_coord0. The clock is at the
# top of the stretch, nearest the middle of the block.
set west_top [expr {[lindex $extent(u_coord0) 1] - $halo}]
spread {scan_en rst_n clk} M4 west [expr {$west_top - 6.0}] $west_top
set scan_bottom $halo
if {$::env(NBE_FIFO_PLACE) eq "southwest"} {
  set scan_bottom [expr {[lindex $extent(u_pairfifo) 3] + $halo}]
}
set scan_ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $scan_ports M4 west $scan_bottom [expr {$west_top - 8.0}]
