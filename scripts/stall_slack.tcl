set corner $::env(CORNER)
set margin [expr {double($::env(STALL_MARGIN))}]

proc unreadable {text} {
  puts "FAIL stall $::corner: $text"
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
if {[catch {read_spef $::env(SPEF)} message]} {
  unreadable "cannot read $::env(SPEF): $message"
}

# the registered stall, one copy for each lane and one for the core
set stall [get_cells -quiet {u_scatter.stall_*}]
if {[llength $stall] < 2} {
  unreadable "found [llength $stall] stall registers (u_scatter.stall_*)"
}
set stall_names [lsort [lmap cell $stall {get_full_name $cell}]]

# SRAM read address and enable pins, which the stall reaches through the
# multiplexers that present the held address again
set sram_pins [get_pins -quiet {u_*.u_macro/addr_in* u_*.u_macro/ce_in u_*.u_macro/raddr_in* u_*.u_macro/ren_in}]
if {![llength $sram_pins]} {
  unreadable "no SRAM address or enable pins found"
}

set failed 0
foreach {check kind} {setup max hold min} {
  set paths [find_timing_paths -from $stall -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $paths]} {
    unreadable "no $check path starts at the stall registers"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set sram_paths [find_timing_paths -from $stall -to $sram_pins -path_delay $kind -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $sram_paths]} {
    unreadable "no $check path from the stall registers reaches an SRAM address or enable pin"
  }
  set sram_worst [lindex $sram_paths 0]
  foreach path $sram_paths {
    if {[$path slack] < [$sram_worst slack]} {
      set sram_worst $path
    }
  }
  # path ends give their slack in seconds
  set slack [expr {[$worst slack] * 1e12}]
  set sram_slack [expr {[$sram_worst slack] * 1e12}]
  set passed [expr {$slack >= $margin}]
  if {!$passed} {
    incr failed
  }
  puts [format "stall %s %s: worst slack %.1f ps over %d endpoints, at %s from %s: %s" $corner $check $slack \
    [llength $paths] [get_full_name [$worst pin]] [get_full_name [[$worst startpoint] pin]] \
    [expr {$passed ? "PASS" : "FAIL"}]]
  puts [format "stall %s %s: SRAM address and enable pins %.1f ps over %d pins, at %s" $corner $check \
    $sram_slack [llength $sram_paths] [get_full_name [$sram_worst pin]]]
}
puts "stall $corner: from [join $stall_names {, }], slack required at least $margin ps"
exit [expr {$failed ? 1 : 0}]
