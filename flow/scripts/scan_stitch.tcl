set block [ord::get_db_block]
set db [ord::get_db]

# Root mux above a clock net, through buffers and clock gates
proc clock_root { net roots } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [dict exists $roots [$inst getName]] } {
      return [dict get $roots [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Nets that an output pin drives, made where the pin has none
proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and ties that drove a net which has lost its last load, and so on upward
proc remove_unloaded { name } {
  set net [[ord::get_db_block] findNet $name]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { [llength [$net getITerms]] > 1 || $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|TIE)} $master] } {
      return
    }
    set input_net "NULL"
    if { [string match BUF* $master] } {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Names of the nets on pins about to be moved, for the clean-up after stitching
proc net_name { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}

# Centre of a pin's shapes
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Splits items {inst x y} into count groups of near-equal size by cuts across the longer side
proc split_by_location { items count } {
  if { $count == 1 } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr { $count / 2 }]
  set cut [expr { ([llength $items] * $first_count + $count / 2) / $count }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $cut - 1 }]] $first_count] \
            [split_by_location [lrange $sorted $cut end] [expr { $count - $first_count }]]]
}

# Orders items {inst x y} along horizontal strips, alternating direction, with the strip count that
# balances strip length against the rise between neighbours
proc serpentine { items } {
  if { [llength $items] < 3 } {
    return $items
  }
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  set width [expr { max(1, [lindex $xs end] - [lindex $xs 0]) }]
  set height [expr { max(1, [lindex $ys end] - [lindex $ys 0]) }]
  set strips [expr { max(1, round(sqrt([llength $items] * $height / (2.0 * $width)))) }]
  set pitch [expr { double($height + 1) / $strips }]
  set keyed {}
  foreach item $items {
    set strip [expr { int(([lindex $item 2] - [lindex $ys 0]) / $pitch) }]
    set x [lindex $item 1]
    lappend keyed [list $strip [expr { $strip % 2 ? -$x : $x }] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# ROOTS AND FLOPS
set roots {}
foreach inst [$block getInsts] {
  if { [regexp {^(u_[a-z]+_clock_mux)\.u_mux$} [$inst getName] -> tree] } {
    dict set roots [$inst getName] $tree
  }
}
set home_tree u_core_clock_mux
if { [lsearch [dict values $roots] $home_tree] < 0 } {
  utl::error FLW 140 "No $home_tree.u_mux at the root of the clk_core tree."
}

set trees {}
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set tree [clock_root [[$inst findITerm CLK] getNet] $roots]
  if { $tree == "" } {
    utl::error FLW 141 "No root mux found above the clock of [$inst getName]."
  }
  lassign [$inst getLocation] x y
  dict lappend trees $tree [list $inst $x $y]
  incr flop_count
}
dict for {tree items} $trees {
  puts "Scan flops on $tree: [llength $items]"
}

# CHAIN ENDS
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 || [$block findBTerm "scan_out\[[expr { $chain_count - 1 }]\]"] == "NULL" } {
  utl::error FLW 142 "The scan_in and scan_out pins do not pair up."
}

# PARTITION CHAINS
# Every partition's chains, in the order of instance and chain, are shared out in runs, so the chains of one
# partition follow each other and need no lockup between them.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partition_chains {}
foreach entry [lsort -dictionary -index 0 $partitions] {
  set inst [lindex $entry 1]
  for {set k 0} {[$inst findITerm "scan_in\[$k\]"] != "NULL"} {incr k} {
    lappend partition_chains [list $inst $k]
  }
}
if { [llength $partition_chains] % $chain_count != 0 } {
  utl::error FLW 143 "[llength $partition_chains] partition chains do not share out over $chain_count chains."
}
set partitions_per_chain [expr { [llength $partition_chains] / $chain_count }]

# REGIONS
# The level's flops are cut into one region a chain, and a region goes to the chain whose partitions end
# nearest to it.
set all_flops [concat {*}[dict values $trees]]
set regions {}
foreach region_items [split_by_location $all_flops $chain_count] {
  set members {}
  foreach item $region_items {
    dict set members [[lindex $item 0] getName] 1
  }
  set sum_x 0
  set sum_y 0
  foreach item $region_items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  lappend regions [list $members [expr { $sum_x / [llength $region_items] }] [expr { $sum_y / [llength $region_items] }]]
}

set region_of_chain {}
if { $partitions_per_chain == 0 } {
  for {set k 0} {$k < $chain_count} {incr k} {
    dict set region_of_chain $k $k
  }
} else {
  set pairs {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [lindex $partition_chains [expr { ($k + 1) * $partitions_per_chain - 1 }]] inst pin_index
    lassign [pin_centre [$inst findITerm "scan_out\[$pin_index\]"]] end_x end_y
    for {set r 0} {$r < $chain_count} {incr r} {
      lassign [lindex $regions $r] members x y
      lappend pairs [list $k $r [expr { abs($x - $end_x) + abs($y - $end_y) }]]
    }
  }
  set taken {}
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair k r
    if { ![dict exists $region_of_chain $k] && ![dict exists $taken $r] } {
      dict set region_of_chain $k $r
      dict set taken $r 1
    }
  }
}

# STITCHING
# A chain runs from scan_in[k] through its partition chains and its region to scan_out[k]. In the region the
# clk_core flops come first and last, with the flops of other trees between them, so the chain begins and
# ends on clk_core flops. A lockup is a low-transparent latch on the clock of the element that launches into
# it: it closes on the edge that launches new data and passes that data half a cycle later. Behind a
# partition that clock is the partition's scan_clk pin, the root of its trees in shift. Synchronizer flops
# sit in instances named *_sync, and no chain ends on one.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# A segment that ends in a lockup must not end on a synchronizer flop either, since the lockup would be a
# second load of its output. The last other flop of the segment takes its place.
proc sync_off_end { items } {
  set plain [lsearch -all -regexp -not [lmap item $items { [lindex $item 0] getName }] {_sync\.}]
  if { [llength $plain] == 0 || [lindex $plain end] == [llength $items] - 1 } {
    return $items
  }
  set index [lindex $plain end]
  return [concat [lreplace $items $index $index] [list [lindex $items $index]]]
}

# New cells take the supply nets of the scan flops, since the grid's connections were made before them
set supply_nets {}
foreach iterm [[lindex [lindex $all_flops 0] 0] getITerms] {
  if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    dict set supply_nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain K, its pins, scan flops on it (partitions' flops not counted) and lockups, then its elements"
set lockup_count 0
set released {}
set link_length 0
set longest 0

for {set k 0} {$k < $chain_count} {incr k} {
  set members [lindex [lindex $regions [dict get $region_of_chain $k]] 0]
  set segments {}
  foreach tree [concat $home_tree [lsort [lsearch -all -inline -not [dict keys $trees] $home_tree]]] {
    set items {}
    foreach item [dict get $trees $tree] {
      if { [dict exists $members [[lindex $item 0] getName]] } {
        lappend items $item
      }
    }
    dict set segments $tree [serpentine $items]
  }

  set home_flops [dict get $segments $home_tree]
  set home_end [lsearch -all -regexp -not [lmap item $home_flops { [lindex $item 0] getName }] {_sync\.}]
  if { [llength $home_flops] < 2 || [llength $home_end] == 0 } {
    utl::error FLW 144 "Region of chain $k holds too few clk_core flops to begin and end on."
  }
  set last_index [lindex $home_end end]
  set last [lindex $home_flops $last_index]
  set home_flops [concat [lreplace $home_flops $last_index $last_index] [list $last]]
  set half [expr { [llength $home_flops] / 2 }]
  set home_first [sync_off_end [lrange $home_flops 0 [expr { $half - 1 }]]]

  # Elements {kind tree object x y}, where a partition chain holds its chain index in x
  set elements {}
  for {set p 0} {$p < $partitions_per_chain} {incr p} {
    lassign [lindex $partition_chains [expr { $k * $partitions_per_chain + $p }]] inst pin_index
    lappend elements [list partition "partition:[$inst getName]" $inst $pin_index]
  }
  foreach item $home_first {
    lappend elements [list flop $home_tree {*}$item]
  }
  dict for {tree items} $segments {
    if { $tree != $home_tree } {
      foreach item [sync_off_end $items] {
        lappend elements [list flop $tree {*}$item]
      }
    }
  }
  foreach item [lrange $home_flops $half end] {
    lappend elements [list flop $home_tree {*}$item]
  }

  # The chain starts behind the input buffer where the pin has one
  set in_bterm [$block findBTerm "scan_in\[$k\]"]
  set net [$in_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set net [output_net [[[lindex $loads 0] getInst] findITerm Y] "scan_in_${k}_buffered"]
  }

  set previous_tree ""
  set previous_clock "NULL"
  set previous_at {}
  set flops 0
  set lockups 0
  set order {}
  foreach element $elements {
    lassign $element kind tree object x y
    if { $kind == "partition" } {
      set at [pin_centre [$object findITerm "scan_in\[$x\]"]]
    } else {
      set at [list $x $y]
    }

    if { $previous_tree != "" && $tree != $previous_tree } {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect $previous_clock
      set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}$previous_at
      $lockup setPlacementStatus PLACED
      dict for {pin supply} $supply_nets {
        [$lockup findITerm $pin] connect $supply
      }
      $lockup setDoNotTouch 1
      lappend order "lockup [$lockup getName] [$previous_clock getName]"
      incr lockups
    }
    if { $previous_at != {} } {
      set link_length [expr { $link_length + abs([lindex $at 0] - [lindex $previous_at 0]) + abs([lindex $at 1] - [lindex $previous_at 1]) }]
    }

    if { $kind == "partition" } {
      set input [$object findITerm "scan_in\[$x\]"]
      set output [$object findITerm "scan_out\[$x\]"]
      lappend released [net_name $input]
      $input disconnect
      $input connect $net
      set net [output_net $output "scan_chain_${k}_[llength $order]"]
      set previous_clock [[$object findITerm scan_clk] getNet]
      set previous_at [pin_centre $output]
      lappend order "partition [$object getName] $x"
    } else {
      [$object findITerm SI] disconnect
      [$object findITerm SI] connect $net
      set net [output_net [$object findITerm QN] "scan_chain_${k}_[llength $order]"]
      set previous_clock [[$object findITerm CLK] getNet]
      set previous_at $at
      lappend order "flop [$object getName] $tree"
      incr flops
    }
    set previous_tree $tree
  }

  # The buffer that held scan_out low, or the output buffer behind it, now drives the pin from the chain.
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_bterm getNet]
  set driver [expr { $out_net == "NULL" ? "NULL" : [$out_net getFirstOutput] }]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer_input [[$driver getInst] findITerm A]
    lappend released [net_name $buffer_input]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if { $driver != "NULL" } {
      lappend released [$out_net getName]
      $out_bterm disconnect
    }
    $out_bterm connect $net
  }

  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] $flops $lockups"
  foreach line $order {
    puts $chain_file "  $line"
  }
  set lockup_count [expr { $lockup_count + $lockups }]
  set longest [expr { max($longest, $flops) }]
  puts "Scan chain $k: $flops flops of this level, $partitions_per_chain partition chains, $lockups lockups"
}
close $chain_file

# Ties and buffers that held the pins low and now drive nothing go. A net is found again by name, since
# an earlier removal may have taken it.
foreach name [lsort -unique $released] {
  remove_unloaded $name
}

puts "Scan chains: $chain_count, $flop_count flops of this level, longest $longest, $lockup_count lockups, links [expr { $link_length / 1000 }] um"

# SCAN ENABLE
# Placement buffers scan_en although the functional constraints hold it constant; the tree is checked here
# so that a step that leaves it unbuffered stops the flow.
set scan_enable_nets [list [$block findNet scan_en]]
set scan_enable_buffers 0
set scan_enable_sinks 0
set widest 0
while { [llength $scan_enable_nets] } {
  set net [lindex $scan_enable_nets 0]
  set scan_enable_nets [lrange $scan_enable_nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      incr scan_enable_buffers
      lappend scan_enable_nets [[$inst findITerm Y] getNet]
    } else {
      incr scan_enable_sinks
    }
  }
  set widest [expr { max($widest, $fanout) }]
}
puts "scan_en: $scan_enable_sinks sinks under $scan_enable_buffers buffers, largest fanout $widest"
if { $widest > 64 } {
  utl::error FLW 145 "scan_en drives $widest pins from one net: its buffer tree is missing."
}
