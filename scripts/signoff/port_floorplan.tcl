# FLOORPLAN CHECK
# The placed floorplan check is read on the final DEF, and its figures are judged here against the
# final targets. Its own exit would end this session, so it returns to this script instead.
rename exit floorplan_exit
proc exit {{code 0}} {
  set ::floorplan_misses $code
  return -code return
}
source [file join [file dirname [info script]] .. check_floorplan.tcl]
rename exit {}
rename floorplan_exit exit

set lines {}
proc item {ok text} {
  lappend ::lines [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
}

if {$design eq "channel_port"} {
  set low [expr {$::env(PORT_UTILIZATION_PCT) - $::env(PORT_UTILIZATION_TOLERANCE)}]
  set high [expr {$::env(PORT_UTILIZATION_PCT) + $::env(PORT_UTILIZATION_TOLERANCE)}]
  item [expr {$utilization >= $low && $utilization <= $high}] \
    [format "channel_port utilization %.1f%%, %.1f um2 of cells and taps in %.1f um2 of core (%s +- %s points)" \
      $utilization $cell_area $core_area $::env(PORT_UTILIZATION_PCT) $::env(PORT_UTILIZATION_TOLERANCE)]
} else {
  # Port 0 begins the row beside port 4, which stands in the south-west corner.
  set pairs {4 0 row 0 1 row 1 2 row 2 3 row 4 5 column 5 6 column 6 7 column}
  set limit $::env(CHANNEL_MAX_UM)
  set measured 0
  foreach {left right direction} $pairs {
    if {![dict exists $ports $left] || ![dict exists $ports $right]} {
      item 0 "channel from u_port\[$left\] to u_port\[$right\]: a port is missing"
      continue
    }
    lassign [dict get $ports $left] name x0 y0 x1 y1
    lassign [dict get $ports $right] name next_x0 next_y0
    set width [expr {$direction eq "row" ? $next_x0 - $x1 : $next_y0 - $y1}]
    incr measured
    item [expr {$width >= 0 && $width <= $limit}] \
      [format "channel from u_port\[%s\] to u_port\[%s\] (%s): %.2f um (at most %s)" $left $right $direction $width $limit]
  }
  item [expr {$measured == 7 && $widest <= $limit}] [format "widest channel as the floorplan check reads it: %.2f um" $widest]
}

puts "\nfinal targets:"
puts [join $lines "\n"]
set handle [open $::env(RESULT) w]
puts $handle [join $lines "\n"]
close $handle
