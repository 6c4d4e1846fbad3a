source $::env(PROJECT_FLOW)/scripts/top_layout.tcl
set block [ord::get_db_block]

proc fix_macro { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Macros of one master, in the order of the first index in their names, then by name
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      set index 0
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend found [list [$inst getName] $index]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $found]] {
    lappend names [lindex $entry 0]
  }
  return $names
}

proc expect_count { names count what } {
  if { [llength $names] != $count } {
    utl::error FLW 120 "Expected $count $what, found [llength $names]."
  }
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Fakeram pins are all on the left edge, so SRAMs stand in mirrored pairs: the west one flipped (MY)
# with its pins facing east, the east one unflipped, and the pins of both in the channel between them.
# Pairs stand in a row from x, eastward, with their lower edges at y.
proc place_pairs { names x y channel gap } {
  set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getWidth]]
  foreach {west east} $names {
    fix_macro $west $x $y MY
    fix_macro $east [expr { $x + $width + $channel }] $y R0
    set x [expr { $x + 2 * $width + $channel + $gap }]
  }
}

# PORTS
set ports [macros_of channel_port]
expect_count $ports 8 "channel ports"
for {set index 0} {$index < 8} {incr index} {
  lassign [port_origin $index] x y
  fix_macro [lindex $ports $index] $x $y R0
}

# REMAP SRAMS
# Ten stand along the south-leg edge of the notch and six along the north side of the inner corner,
# the nearest pair against the west-leg edge, so that all sixteen are close to the lookup at the corner.
# The pin channels share what the south-leg edge leaves after the corner, which the host pins' wires
# take. Pairs stand back to back, 0.54 um apart, since no cell goes between them. SRAMs go on a grid
# of 0.108 um across (sites and M3 tracks) and 0.048 um upward, which puts their M4 pins on tracks.
proc on_grid { value step direction } {
  return [expr { $direction == "down" ? floor($value / $step + 1e-6) * $step : ceil($value / $step - 1e-6) * $step }]
}
set across 0.108
set upward 0.048
set core [$block getCoreArea]
set notch_x 220.0
set notch_y 220.0
set corner_gap 6.48
set pair_gap 0.54
lassign [master_size fakeram_256x128] remap_width remap_height
set remap [macros_of fakeram_256x128]
expect_count $remap 16 "remap SRAMs"
set south_start [on_grid [expr { $notch_x + $corner_gap }] $across up]
set south_end [ord::dbu_to_microns [$core xMax]]
set channel [on_grid [expr { ($south_end - $south_start - 10 * $remap_width - 4 * $pair_gap) / 5 }] $across down]
set remap_bottom [on_grid [expr { $notch_y - 1.08 - $remap_height }] $upward down]
place_pairs [lrange $remap 0 9] $south_start $remap_bottom $channel $pair_gap

set remap_pair [expr { 2 * $remap_width + $channel }]
set west_start [on_grid [expr { $notch_x - $corner_gap - 3 * $remap_pair - 2 * $pair_gap }] $across down]
set west_bottom [on_grid [expr { $notch_y + $corner_gap }] $upward up]
place_pairs [lrange $remap 10 15] $west_start $west_bottom $channel $pair_gap

# STAGING SRAMS
# The staging pair stands in the south-west interior, nearest to all eight ports, 20 um above port 0 and
# in line with its west edge. With a 12 um channel there, port 0's core bus overflowed the global route.
set wide [macros_of fakeram7_256x256]
set staging [lsearch -all -inline -regexp -nocase $wide {stag}]
set bloom [lsearch -all -inline -regexp -nocase -not $wide {stag}]
expect_count $staging 2 "staging SRAMs"
expect_count $bloom 4 "Bloom SRAMs"
lassign [master_size fakeram7_256x256] wide_width wide_height
lassign [port_origin 0] port0_x port0_y
set staging_gap 20.0
set staging_y [on_grid [expr { $port0_y + $::port_height + $staging_gap }] $upward up]
place_pairs $staging $port0_x $staging_y $channel $pair_gap

# TRACKER SRAMS
# The Bloom pairs and the exact-counter pair stand in one row on the west leg, one channel north of the
# remap row.
set tracker_x [on_grid [expr { $::port_margin + $::port_channel }] $across up]
set tracker_y [on_grid [expr { $west_bottom + $remap_height + $::port_channel }] $upward up]
place_pairs $bloom $tracker_x $tracker_y $channel $pair_gap
set counter_x [expr { $tracker_x + 2 * (2 * $wide_width + $channel + $pair_gap) }]
set counters [macros_of fakeram_256x64]
expect_count $counters 2 "exact-counter SRAMs"
place_pairs $counters $counter_x $tracker_y $channel $pair_gap
