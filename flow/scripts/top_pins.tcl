source $::env(PROJECT_FLOW)/scripts/top_layout.tcl
set block [ord::get_db_block]

# CHANNEL PINS
# Each channel's die pins face its controller, in line with its port: under the port on the south edge
# for ports 0 to 3, beside it on the west edge for ports 4 to 7. They are found through the nets that
# reach the port's west edge, and keep that edge's order: straight across for a west port, and from west
# to east for the port's pins from north to south under a south port, so that each bus turns under its
# port without crossing itself.
set port_index {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "channel_port" && [regexp {\[([0-7])\\?\]} [$inst getName] -> index] } {
    dict set port_index $inst $index
  }
}
if { [dict size $port_index] != 8 } {
  utl::error FLW 110 "Found [dict size $port_index] channel ports, not 8."
}

dict for {inst index} $port_index {
  set edge_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set mterm [$iterm getMTerm]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    if { [$box xMin] != 0 } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend edge_pins [list [$bterm getName] [$box yMin]]
    }
  }
  # The placer fills a group along the south edge from west to east and along the west edge from south
  # to north.
  set order [expr { $index < 4 ? "-decreasing" : "-increasing" }]
  set names {}
  foreach pin [lsort -integer $order -index 1 $edge_pins] {
    lappend names [lindex $pin 0]
  }
  # Channel pins that reach the port through other cells, or not at all, go last
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [regexp "^(ch${index}_|clk_ch${index}\$|rst_ch${index}_n\$)" $name] && $name ni $names } {
      lappend names $name
    }
  }

  # A group keeps to one layer, so it takes the port's span and the channel that follows it.
  lassign [port_origin $index] x y
  if { $index < 4 } {
    set region [format "bottom:%.3f-%.3f" $x [expr { $x + $::port_width + $::port_channel }]]
  } else {
    set region [format "left:%.3f-%.3f" $y [expr { $y + $::port_height + $::port_channel }]]
  }
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# HOST PINS AND THE CORE CLOCK
# They sit on the notch's inner edges, starting at the inner corner, where the front end is. The
# placer reaches no edge of a notch, so each pin is placed here, alternating between two layers. A pin
# under a supply strap of its own layer, or at its end, has no access, so such places are skipped. The
# grid comes after the pins, so the straps are found from the grid's own settings. The router keeps the
# notch as an obstruction on every layer, and a pin that ends on it breaks the end-of-line spacing, so
# the pins stop short of the edge by more than that spacing.
proc strap_spans { layer_name } {
  set spans {}
  if { ![dict exists $::top_straps $layer_name] } {
    return $spans
  }
  lassign [dict get $::top_straps $layer_name] pitch offset width spacing
  set core [[ord::get_db_block] getCoreArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if { [$layer getDirection] == "VERTICAL" } {
    set start [ord::dbu_to_microns [$core xMin]]
    set end [ord::dbu_to_microns [$core xMax]]
  } else {
    set start [ord::dbu_to_microns [$core yMin]]
    set end [ord::dbu_to_microns [$core yMax]]
  }
  for {set low [expr { $start + $offset }]} {$low < $end} {set low [expr { $low + $pitch }]} {
    lappend spans [list $low [expr { $low + 2 * $width + $spacing }]]
  }
  return $spans
}

proc clear_of_straps { center spans } {
  foreach span $spans {
    if { $center > [lindex $span 0] - 0.4 && $center < [lindex $span 1] + 0.4 } {
      return 0
    }
  }
  return 1
}

proc place_along_notch_edge { names edge corner_x corner_y layers } {
  set pitch 0.096
  set length 0.2
  set edge_gap 0.1
  set position 0.5
  set layer_index 0
  foreach layer $layers {
    dict set spans $layer [strap_spans $layer]
  }
  foreach name $names {
    set layer [lindex $layers $layer_index]
    set track_pitch [expr { $layer in {M4 M5} ? 0.048 : 0.064 }]
    set track_offset [expr { $layer in {M4 M5} ? 0.012 : 0.016 }]
    set width [expr { $layer in {M4 M5} ? 0.024 : 0.032 }]
    set corner [expr { $edge == "south" ? $corner_x : $corner_y }]
    set along [expr { $track_offset + round(($corner + $position - $track_offset) / $track_pitch) * $track_pitch }]
    while { ![clear_of_straps $along [dict get $spans $layer]] } {
      set position [expr { $position + $pitch }]
      set along [expr { $track_offset + round(($corner + $position - $track_offset) / $track_pitch) * $track_pitch }]
    }
    if { $edge == "south" } {
      place_pin -pin_name $name -layer $layer -location [list $along [expr { $corner_y - $edge_gap - $length / 2 }]] \
        -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr { $corner_x - $edge_gap - $length / 2 }] $along] \
        -pin_size [list $length $width]
    }
    set position [expr { $position + $pitch }]
    set layer_index [expr { 1 - $layer_index }]
  }
}

proc ordered_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set bus {}
    foreach port [get_ports $pattern] {
      lappend bus [get_name $port]
    }
    lappend names {*}[lsort -dictionary $bus]
  }
  return $names
}

set notch_x 220.0
set notch_y 220.0
place_along_notch_edge [ordered_ports {clk_core rst_core_n host_req_valid host_req_ready host_req_op*
  host_req_addr*}] south $notch_x $notch_y {M5 M7}
place_along_notch_edge [ordered_ports {host_req_tag* host_req_attr*}] west $notch_x $notch_y {M4 M6}

# REGISTER AND SCAN PINS
# APB, its clock and reset, and scan sit at the north end of the west leg, beside the register block.
set register_pins [ordered_ports {pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pprot* apb_paddr*
  apb_pstrb* apb_pwdata* apb_pready apb_pslverr apb_prdata*}]
set_io_pin_constraint -region top:4-60 -pin_names $register_pins
set_io_pin_constraint -group -order -pin_names $register_pins
set scan_pins [ordered_ports {scan_clk scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region top:60-80 -pin_names $scan_pins
set_io_pin_constraint -group -order -pin_names $scan_pins
