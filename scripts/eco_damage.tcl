# Spoils a routed copy of the block for the ECO demonstration. The changed
# nets are routed again, so that the copy is a clean routed block whose
# timing fails.
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(ODB)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

set block [ord::get_db_block]
global_route -start_incremental

# smallest size in the slowest threshold voltage
proc weakest {lib_cell} {
  set best $lib_cell
  foreach cell [sta::find_equiv_cells $lib_cell] {
    set area [get_property $cell area]
    set best_area [get_property $best area]
    if {$area < $best_area || ($area == $best_area && [string match *_R [get_name $cell]])} {
      set best $cell
    }
  }
  return [get_name $best]
}

# the last three gates before each of the worst setup endpoints
set weakened {}
foreach path [lrange [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] 0 9] {
  set gates {}
  foreach point [lreverse [lrange [get_property $path points] 1 end]] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin direction] eq "output" && [llength $gates] < 3} {
      lappend gates $cell
    }
  }
  set count 0
  foreach cell $gates {
    set name [get_full_name $cell]
    set new [weakest [get_lib_cells -of_objects $cell]]
    if {$new ne [get_property $cell ref_name] && ![dict exists $weakened $name]} {
      replace_cell $cell $new
      dict set weakened $name [sta::sta_to_db_inst $cell]
      incr count
    }
  }
  puts [format "damage: %d gates weakened before %s, setup slack %.1f ps" $count [get_full_name [$path pin]] \
    [get_property $path slack]]
}

# hold buffers whose delay is more than the path's slack
set removed {}
set paths 0
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 5000 -endpoint_path_count 1 \
    -sort_by_slack] {
  set buffers {}
  set delay 0.0
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
      lappend buffers [get_full_name $cell]
      set delay [expr {$delay + [get_property $point arrival] - $previous}]
    }
    set previous [get_property $point arrival]
  }
  if {$delay < [get_property $path slack] + 5.0} {
    continue
  }
  set shared 0
  foreach buffer $buffers {
    if {[dict exists $removed $buffer]} {
      set shared 1
    }
  }
  if {$shared} {
    continue
  }
  foreach buffer $buffers {
    dict set removed $buffer [sta::sta_to_db_inst [get_cells $buffer]]
  }
  puts [format "damage: %d hold buffers of %.1f ps removed before %s, hold slack %.1f ps" [llength $buffers] $delay \
    [get_full_name [$path pin]] [get_property $path slack]]
  if {[incr paths] == 5} {
    break
  }
}
if {![dict size $weakened] || $paths < 5} {
  puts "FAIL damage: [dict size $weakened] gates weakened and $paths hold paths found"
  exit 1
}

# nets of the changed cells, taken before the buffers go
set nets {}
foreach inst [concat [dict values $weakened] [dict values $removed]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
remove_buffers [get_cells [dict keys $removed]]

foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]
puts "damage: [dict size $weakened] gates weakened, [dict size $removed] hold buffers removed,\
  router left $violations violations"
if {$violations != 0} {
  exit 1
}
write_db $::env(OUT_ODB)
