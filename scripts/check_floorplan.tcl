# LAYOUT AND SETTINGS
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set design [$block getName]

set settings {}
set config [open $::env(CONFIG_FILE)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

set misses 0
proc check { ok what } {
  puts [format "%-4s %s" [expr { $ok ? "ok" : "MISS" }] $what]
  if { !$ok } {
    incr ::misses
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc pin_box { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_layer { bterm } {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# Which edge of the die's bounding box, or of the notch, a pin touches
proc pin_edge { bterm } {
  lassign [pin_box $bterm] x0 y0 x1 y1
  if { $x0 <= 0.001 } { return west }
  if { $y0 <= 0.001 } { return south }
  if { abs($x1 - $::die_width) <= 0.001 } { return east }
  if { abs($y1 - $::die_height) <= 0.001 } { return north }
  return inner
}

set masters {}
set cell_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  if { ![$master isBlock] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  if { [regexp {^SDFH} [$master getName]] } {
    incr flops
  }
  if { [regexp {^DFF[HL]Q} [$master getName]] } {
    lappend plain_flops [$inst getName]
  }
}

# OUTLINE
# The layout's die has the bounding box that the flow's DIE_AREA gives
set setting_width 0.0
set setting_height 0.0
foreach {x y} [dict get $settings DIE_AREA] {
  set setting_width [expr { max($setting_width, $x) }]
  set setting_height [expr { max($setting_height, $y) }]
}
check [expr { abs($setting_width - $die_width) < 0.001 && abs($setting_height - $die_height) < 0.001 }] \
  [format "die of %.3f x %.3f um as DIE_AREA gives" $die_width $die_height]

# ROUTING LAYERS
set top_layer [expr { $design == "channel_port" ? "M5" : "M7" }]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
check [expr { [dict get $settings MAX_ROUTING_LAYER] == $top_layer }] \
  "routing layers end at $top_layer (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [lsearch $layer_order [pin_layer $bterm]] > [lsearch $layer_order $top_layer] } {
    lappend high_pins [$bterm getName]
  }
}
set high_supply {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { [lsearch $layer_order $layer] > [lsearch $layer_order $top_layer] } {
          dict set high_supply $layer 1
        }
      }
    }
  }
}
check [expr { [llength $high_pins] == 0 }] "no pin above $top_layer [lrange $high_pins 0 4]"
check [expr { [dict size $high_supply] == 0 }] "no supply wire above $top_layer [dict keys $high_supply]"

# SCAN
check [expr { [llength $plain_flops] == 0 && $flops > 0 }] \
  "every flop is a scan flop: $flops SDFH, [llength $plain_flops] plain [lrange $plain_flops 0 2]"
set chain_count [expr { $design == "channel_port" ? 4 : 32 }]

# A chain ends on a scan flop's QN, through the buffers and inverters in front of the scan_out pin.
proc chain_end { net } {
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if { [string match SDF* [$master getName]] && [[$driver getMTerm] getName] == "QN" } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|HB)} [$master getName]] } {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set scan_outputs 0
set stitched 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out} [$bterm getName]] } {
    incr scan_outputs
    if { [$bterm getNet] != "NULL" && [chain_end [$bterm getNet]] != "NULL" } {
      incr stitched
    }
  }
}
check [expr { $scan_outputs == $chain_count }] "$scan_outputs scan outputs for $chain_count chains"
check [expr { $stitched == $chain_count }] "$stitched of $chain_count scan outputs end a chain on a scan flop"

if { $design == "channel_port" } {
  # UTILIZATION
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * $cell_area / $core_area }]
  check [expr { abs($utilization - 58.0) <= 3.0 }] \
    [format "utilization %.1f%% of %.0f um2 (58%% +- 3)" $utilization $core_area]

  # PIN SIDES
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [regexp {^(ch_|clk_ch$|rst_ch_n$)} $name] } {
      set wanted {west {M4}}
    } else {
      set wanted {north {M3 M5}}
    }
    if { [pin_edge $bterm] != [lindex $wanted 0] || [pin_layer $bterm] ni [lindex $wanted 1] } {
      lappend misplaced "$name ([pin_edge $bterm] [pin_layer $bterm])"
    }
  }
  check [expr { [llength $misplaced] == 0 }] \
    "channel pins west on M4, the others north on M3 or M5 [lrange $misplaced 0 3]"
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    check [expr { $bterm != "NULL" && [pin_layer $bterm] == "M5" }] "$net pins on M5"
  }
} else {
  # L-SHAPED DIE
  set corner_x [expr { $die_width / 2 }]
  set corner_y [expr { $die_height / 2 }]
  set def_file [open $::env(DEF_FILE)]
  regexp {DIEAREA([^;]*);} [read $def_file] -> outline
  close $def_file
  set corners {}
  foreach {x y} [regsub -all {[()]} $outline ""] {
    lappend corners [format "%.0f,%.0f" [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
  set l_corners [list 0,0 440,0 440,220 220,220 220,440 0,440]
  check [expr { [lsort $corners] == [lsort $l_corners] }] \
    "die is the 440 um L with its inner corner at ($corner_x, $corner_y): $corners"
  set in_notch {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [um [$box xMax]] > $corner_x && [um [$box yMax]] > $corner_y } {
      lappend in_notch [$inst getName]
    }
  }
  check [expr { [llength $in_notch] == 0 }] "nothing in the north-east quarter [lrange $in_notch 0 3]"

  # MACROS
  set ports {}
  set srams {}
  set turned {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst getOrient] ni {R0 MY MX R180} } {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    set entry [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                 [$inst getOrient] [[$inst getMaster] getName]]
    if { [[$inst getMaster] getName] == "channel_port" } {
      regexp {\[([0-7])\\?\]} [$inst getName] -> index
      dict set ports $index $entry
    } else {
      lappend srams $entry
    }
  }
  check [expr { [llength $turned] == 0 }] "no block turned by 90 degrees [lrange $turned 0 3]"
  check [expr { [dict size $ports] == 8 }] "8 channel ports"

  set column_ok [expr { [dict size $ports] == 8 }]
  set row_ok $column_ok
  set widest 0.0
  for {set index 0} {$index < 8 && $column_ok} {incr index} {
    lassign [dict get $ports $index] name x0 y0 x1 y1 orientation
    set column_ok [expr { $column_ok && $orientation == "R0" }]
    if { $index >= 4 } {
      set column_ok [expr { $column_ok && $x0 < 5.0 }]
      if { $index > 4 } {
        set gap [expr { $y0 - [lindex [dict get $ports [expr { $index - 1 }]] 4] }]
        set widest [expr { max($widest, $gap) }]
      }
    } else {
      set row_ok [expr { $row_ok && abs($y0 - 25.0) <= 1.0 }]
      set left [expr { $index == 0 ? 4 : $index - 1 }]
      set widest [expr { max($widest, $x0 - [lindex [dict get $ports $left] 3]) }]
    }
  }
  if { $column_ok } {
    lassign [dict get $ports 4] name x0 y0
    set column_ok [expr { $x0 < 5.0 && $y0 < 5.0 }]
  }
  check $column_ok "ports 4 to 7 at R0 up the west edge, port 4 in the south-west corner"
  check $row_ok "ports 0 to 3 at R0 along the south edge, 25 um up"
  check [expr { $widest <= 12.0 }] [format "channels between ports at most 12 um (widest %.2f)" $widest]

  # Every SRAM faces a mirrored partner across a pin channel
  set unpaired {}
  foreach sram $srams {
    lassign $sram name x0 y0 x1 y1 orientation
    set partner 0
    foreach other $srams {
      lassign $other other_name ox0 oy0 ox1 oy1 other_orientation
      if { $orientation == "R0" && $other_orientation == "MY" && $oy0 == $y0 && $x0 - $ox1 > 0 && $x0 - $ox1 <= 12.0 } {
        set partner 1
      }
      if { $orientation == "MY" && $other_orientation == "R0" && $oy0 == $y0 && $ox0 - $x1 > 0 && $ox0 - $x1 <= 12.0 } {
        set partner 1
      }
    }
    if { !$partner } {
      lappend unpaired $name
    }
  }
  check [expr { [llength $srams] == 24 && [llength $unpaired] == 0 }] \
    "[llength $srams] SRAMs, each in a mirrored pair [lrange $unpaired 0 2]"

  set south_remap 0
  set west_remap 0
  set tracker_bottom 1e9
  set staging_top 0.0
  foreach sram $srams {
    lassign $sram name x0 y0 x1 y1 orientation master
    if { $master == "fakeram_256x128" && $x0 >= $corner_x && $y1 <= $corner_y && $y1 >= $corner_y - 5.0 } {
      incr south_remap
    }
    if { $master == "fakeram_256x128" && $x1 <= $corner_x && $y0 >= $corner_y && $y0 <= $corner_y + 10.0 } {
      incr west_remap
    }
    if { $master == "fakeram_256x64" || ($master == "fakeram7_256x256" && $y0 > $corner_y) } {
      set tracker_bottom [expr { min($tracker_bottom, $y0) }]
    }
    if { $master == "fakeram7_256x256" && $y0 < $corner_y } {
      set staging_top [expr { max($staging_top, $y1) }]
    }
  }
  check [expr { $south_remap == 10 && $west_remap == 6 }] \
    "remap SRAMs at the inner corner: $south_remap on the south-leg edge, $west_remap on the west leg"
  check [expr { $staging_top > 0 && $tracker_bottom > $staging_top && $tracker_bottom < 1e9 }] \
    "Bloom and exact-counter SRAMs on the west leg, north of the staging SRAMs"

  # KEEP-OUTS
  # No cell within the 2 um halo of a block
  set crowded {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] getType] == "CORE_WELLTAP" } {
      continue
    }
    set box [$inst getBBox]
    foreach macro [concat [dict values $ports] $srams] {
      lassign $macro name x0 y0 x1 y1
      if { [um [$box xMax]] > $x0 - 1.9 && [um [$box xMin]] < $x1 + 1.9 &&
           [um [$box yMax]] > $y0 - 1.9 && [um [$box yMin]] < $y1 + 1.9 } {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  check [expr { [llength $crowded] == 0 }] "no cell within 2 um of a block [lrange $crowded 0 3]"

  # PIN SIDES
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_box $bterm] x0 y0 x1 y1
    set edge [pin_edge $bterm]
    if { [regexp {^(?:ch|clk_ch|rst_ch)([0-7])} $name -> index] } {
      lassign [dict get $ports $index] port px0 py0 px1 py1
      if { $index < 4 } {
        set ok [expr { $edge == "south" && $x0 >= $px0 && $x1 <= $px1 + 12.0 }]
      } else {
        set ok [expr { $edge == "west" && $y0 >= $py0 && $y1 <= $py1 + 12.0 }]
      }
    } elseif { [regexp {^(host_|clk_core$|rst_core_n$)} $name] } {
      set ok [expr { $edge == "inner" && max(abs($x0 - $corner_x), abs($y0 - $corner_y)) <= 20.0 }]
    } elseif { [regexp {^(apb_|pclk$|scan_|test_mode$)} $name] } {
      set ok [expr { $edge == "north" && $x1 <= $corner_x }]
    } else {
      set ok [expr { [$bterm getSigType] in {POWER GROUND} }]
    }
    if { !$ok } {
      lappend misplaced "$name ($edge)"
    }
  }
  check [expr { [llength $misplaced] == 0 }] \
    "channel pins along their ports and channels, host pins at the inner corner, APB and scan north [lrange $misplaced 0 3]"
}

# The exit code is the number of misses
puts "$design: $misses missed"
exit $misses
