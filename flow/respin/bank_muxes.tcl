# The drain read's first-level muxes go beside their banks. A cell whose
# inputs are the read data of two banks of one channel, and of no bank of the
# other, moves to the middle of those banks' pins when global placement left
# it outside that channel, so that each bit crosses between the channels
# once (specification, section Base layout of release 1.7). Legalisation
# follows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

# each bank's channel, from the side of the middle where its read pins stand
set banks {}
foreach inst [$block getInsts] {
  if {![string match u_jacc*.u_macro [$inst getName]]} {
    continue
  }
  set sum 0
  set count 0
  foreach pin [$inst getITerms] {
    if {[string match rd_out* [[$pin getMTerm] getName]]} {
      lassign [$pin getAvgXY] found x y
      incr sum $x
      incr count
    }
  }
  dict set banks [$inst getName] [expr {$sum / $count < $middle ? "west" : "east"}]
}

# the channel's extent between the pin edges of its two banks
foreach side {west east} {
  set edges {}
  dict for {name channel} $banks {
    if {$channel ne $side} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  set edges [lsort -integer $edges]
  set extent($side) [list [lindex $edges 1] [lindex $edges 2]]
}

# first-level muxes: read-data inputs of two banks of one channel
set moved 0
set candidates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set sides {}
  set sources {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach source [[$pin getNet] getITerms] {
      set bank [[$source getInst] getName]
      if {[dict exists $banks $bank] && [string match rd_out* [[$source getMTerm] getName]]} {
        dict set sides [dict get $banks $bank] 1
        lappend sources $source
      }
    }
  }
  if {[dict size $sides] != 1 || [llength [lsort -unique [lmap source $sources {$source getInst}]]] < 2} {
    continue
  }
  incr candidates
  set side [lindex [dict keys $sides] 0]
  lassign [$inst getLocation] x y
  lassign $extent($side) left right
  if {$x >= $left && $x <= $right} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach source $sources {
    lassign [$source getAvgXY] found px py
    incr sum_x $px
    incr sum_y $py
  }
  set tx [expr {$sum_x / [llength $sources]}]
  set ty [expr {$sum_y / [llength $sources]}]
  set tx [expr {max($left, min($right - [[$inst getMaster] getWidth], $tx))}]
  $inst setLocation $tx $ty
  incr moved
}
puts "Bank muxes: $moved of $candidates first-level drain-read cells moved into their banks' channel"
