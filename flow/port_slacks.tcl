# Worst setup and hold slack of each bus or single port, clocks aside, as one
# line per group. A group that no constrained path starts or ends at gets
# "none".
proc port_slacks {} {
  set groups {}
  foreach port [all_inputs -no_clocks] {
    dict lappend groups [regsub {\[[0-9]+\]$} [get_full_name $port] {}] $port
  }
  foreach port [all_outputs] {
    dict lappend groups [regsub {\[[0-9]+\]$} [get_full_name $port] {}] $port
  }

  set lines {}
  dict for {group ports} $groups {
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set line [list $group]
    foreach delay {max min} {
      set worst none
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.2f $worst]
      }
      lappend line $worst
    }
    lappend lines [join $line \t]
  }
  return $lines
}
