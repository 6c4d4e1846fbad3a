# PORT POSITIONS
# Shared by the pin and macro scripts. The flow sources its hooks inside a procedure, so these are
# global by name.
set ::port_channel 12.0
set ::port_margin 2.16
# The west column stands further in, so that the buffers of its channel pins fit between the die edge
# and the ports' 2 um halo. Nearer the edge they were placed east of the ports, and each channel bus
# crossed its port twice on M6 and M7.
set ::west_column_x 4.896
set ::south_row_y 25.104
set ::grid_across 0.144
set ::grid_upward 0.048

# SUPPLY STRAPS
# Pitch, offset from the core's edge, width and spacing of each strap pair of the top's grid, which the
# pin script keeps its pins clear of.
set ::top_straps {
  M5 {10.8 2.7 0.12 0.072}
  M6 {10.8 2.7 0.288 0.096}
  M7 {10.8 5.4 0.288 0.096}
}

set ::port_master [[ord::get_db] findMaster channel_port]
set ::port_width [ord::dbu_to_microns [$::port_master getWidth]]
set ::port_height [ord::dbu_to_microns [$::port_master getHeight]]

# Ports 4 to 7 stand in a column on the west edge, port 4 in the south-west corner, and ports 0 to 3
# in a row on the south edge, raised so that each channel bus can turn under its own port. Each port
# goes on the grid that puts its M3 and M5 pins on the top's tracks across and its M4 pins upward,
# rounded down from the last port, so that no channel grows past 12 um.
proc port_origin { index } {
  if { $index >= 4 } {
    set x $::west_column_x
    set y $::port_margin
    for {set step 4} {$step < $index} {incr step} {
      set y [expr { floor(($y + $::port_height + $::port_channel) / $::grid_upward + 1e-6) * $::grid_upward }]
    }
  } else {
    set x $::west_column_x
    set y $::south_row_y
    for {set step -1} {$step < $index} {incr step} {
      set x [expr { floor(($x + $::port_width + $::port_channel) / $::grid_across + 1e-6) * $::grid_across }]
    }
  }
  return [list $x $y]
}
