# Release 1.4 sets the outline from the die area that the array allows for
# one engine, not from a utilisation. The core height is a multiple of
# 2.16 um (rows and M4 tracks), the one of the two beside the ideal whose die
# comes nearer to 1.4:1, and the width is the widest row of whole sites that
# keeps the die within the area.
set area_goal $::env(NBE_DIE_AREA_GOAL)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)

set ideal_height [expr {sqrt($area_goal / $aspect) - 2 * $margin}]
set best {}
foreach rows [list [expr {floor($ideal_height / 2.16)}] [expr {ceil($ideal_height / 2.16)}]] {
  set core_height [expr {2.16 * $rows}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {0.054 * floor(($area_goal / $die_height - 2 * $margin) / 0.054)}]
  set die_width [expr {$core_width + 2 * $margin}]
  set error [expr {abs($die_width / $die_height - $aspect)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $core_width $core_height $die_width $die_height]
  }
}
lassign $best error core_width core_height die_width die_height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: die %.3f x %.3f um (%.1f um2 of %.0f allowed, %.3f:1), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $area_goal [expr {$die_width / $die_height}] \
  $core_width $core_height]
