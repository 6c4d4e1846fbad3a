# FUNCTIONAL ECO ON THE ROUTED TOP
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONSTRAINTS)
source $::env(ECO_EDITS)
set report [open $::env(REPORTS_DIR)/eco.log w]

proc note { text } {
  puts $text
  puts $::report $text
}

# START STATE
# Every start cell keeps its place and status. Fill goes now and comes back after routing, where the new
# cells left its sites free.
set fill_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
note "Start: [dict size $start_cells] cells without fill"

global_route -start_incremental

# NEW CELLS
proc master { name } {
  set found [$::db findMaster $name]
  if { $found == "NULL" } {
    utl::error FLW 301 "No cell $name in the libraries."
  }
  return $found
}

set new_cells {}
foreach entry $eco_gates {
  lassign $entry name cell source
  set inst [odb::dbInst_create $block [master $cell] $name]
  dict set new_cells $name $inst
  puts $report "  added $name $cell for $source of the new netlist"
}

# A new register is the scan flop of its drive and flavour, as the scan swap makes them.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name cell
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> drive flavour] } {
    utl::error FLW 302 "New register $name is a $cell, which has no scan twin."
  }
  set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_${flavour}] $name]
  dict set new_cells $name $inst
  lappend new_registers $inst
}

# CONNECTIONS
set new_nets {}
proc target_net { kind args } {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set name [lindex $args 0]
      if { ![dict exists $::new_nets $name] } {
        dict set ::new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::new_nets $name]
    }
    pin {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 303 "No pin $pin on $inst_name."
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[string map {/ _} $inst_name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [$block findNet [lindex $args 0]]
      if { $net == "NULL" } {
        utl::error FLW 304 "No net [lindex $args 0] in the routed top."
      }
      return $net
    }
    port {
      # The input buffer's output, since the port's net must keep its buffer as its only load
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
}

foreach entry $eco_connections {
  set args [lassign $entry name pin kind]
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 305 "No pin $pin on new cell $name."
  }
  $iterm connect [target_net $kind {*}$args]
}

# Changed registers take their new cones. The nets that they leave are swept afterwards.
set left_nets {}
foreach entry $eco_rewired {
  set args [lassign $entry name pin kind]
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [target_net $kind {*}$args]
  if { $old_net != "NULL" } {
    lappend left_nets [$old_net getName]
  }
}
note "New cells: [llength $eco_gates] gates, [llength $eco_registers] registers; registers rewired on [llength $eco_rewired] pins"

# DEAD GATES
# A gate whose outputs drive nothing goes, and so on up its inputs. Registers, blocks, SRAMs and the
# clock tree stay.
proc loaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set removed {}
set swept_nets {}
set queue $left_nets
while { [llength $queue] > 0 } {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] || [loaded $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] \
         || [string match DLL* [$master getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [loaded [$iterm getNet]] } {
      set busy 1
    }
  }
  if { $busy } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if { $other != "NULL" && [$iterm isInputSignal] && ![$other isSpecial] } {
      lappend inputs [$other getName]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    odb::dbNet_destroy $other
  }
  lappend queue {*}$inputs
  lappend swept_nets {*}$inputs
}
note "Dead gates removed: [llength $removed]"
foreach entry $removed {
  puts $report "  removed [lindex $entry 0] [lindex $entry 1]"
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, in a few rounds so that cells that
# see only new cells follow their neighbours. Every start cell is locked while the new ones are legalized.
proc pin_spot { iterm } {
  set inst [$iterm getInst]
  if { ![$inst isPlaced] } {
    return {}
  }
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [$inst getLocation]
}

set placed_new {}
for {set round 0} {$round < 4} {incr round} {
  dict for {name inst} $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst } {
          continue
        }
        set other_name [[$other getInst] getName]
        if { [dict exists $new_cells $other_name] && ![dict exists $placed_new $other_name] } {
          continue
        }
        set spot [pin_spot $other]
        if { $spot != {} } {
          lappend xs [lindex $spot 0]
          lappend ys [lindex $spot 1]
        }
      }
    }
    if { [llength $xs] > 0 } {
      $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $inst setPlacementStatus PLACED
      dict set placed_new $name 1
    }
  }
}
dict for {name inst} $new_cells {
  if { ![dict exists $placed_new $name] } {
    utl::error FLW 306 "New cell $name has no placed neighbour."
  }
}

foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
}

# CLOCK AND SCAN ENABLE
# Each new register takes the clock leaf and the scan enable net of the nearest register of its own module.
proc nearest_register { inst pattern } {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach other [[ord::get_db_block] getInsts] {
    if { $other == $inst || ![string match SDFH* [[$other getMaster] getName]] \
           || ![string match $pattern [$other getName]] || [dict exists $::new_cells [$other getName]] } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

foreach inst $new_registers {
  set module [join [lrange [split [$inst getName] .] 0 end-1] .]
  set neighbour [nearest_register $inst "$module.*"]
  if { $neighbour == {} } {
    utl::error FLW 307 "No register of $module near [$inst getName]."
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts $report "  [$inst getName] clocked by [[[$neighbour findITerm CLK] getNet] getName] beside [$neighbour getName]"
}

# SCAN CHAIN
# The new registers go into the chain of the nearest old register of their module, right behind it, in
# the order of a walk from there. That register's old successor follows the last of them.
set first [lindex $new_registers 0]
set module [join [lrange [split [$first getName] .] 0 end-1] .]
set anchor [nearest_register $first "$module.*"]
set anchor_name [$anchor getName]

set chain_file [open $::env(ECO_CHAINS_IN) r]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
set anchor_line -1
for {set k 0} {$k < [llength $chain_lines]} {incr k} {
  if { [regexp {^\s*flop (\S+) (\S+)$} [lindex $chain_lines $k] -> name tree] && $name == $anchor_name } {
    set anchor_line $k
    set anchor_tree $tree
  }
}
if { $anchor_line < 0 } {
  utl::error FLW 308 "Register $anchor_name is on no chain in $::env(ECO_CHAINS_IN)."
}
if { ![regexp {^\s*flop (\S+) } [lindex $chain_lines [expr { $anchor_line + 1 }]] -> successor_name] } {
  utl::error FLW 309 "The element after $anchor_name is not a flop of this level."
}
set successor [$block findInst $successor_name]

set order {}
set remaining $new_registers
lassign [$anchor getLocation] x y
while { [llength $remaining] > 0 } {
  set best_index 0
  set best_distance inf
  for {set k 0} {$k < [llength $remaining]} {incr k} {
    lassign [[lindex $remaining $k] getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance < $best_distance } {
      set best_index $k
      set best_distance $distance
    }
  }
  set inst [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  lappend order $inst
  lassign [$inst getLocation] x y
}

set successor_input [$successor findITerm SI]
set net [$successor_input getNet]
$successor_input disconnect
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
}
$successor_input connect $net

set chain_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_index -1
for {set k 0} {$k < [llength $chain_lines]} {incr k} {
  set line [lindex $chain_lines $k]
  if { [string match "chain *" $line] } {
    set chain_index $k
  }
  if { $k == $anchor_line } {
    set anchor_chain $chain_index
  }
}
for {set k 0} {$k < [llength $chain_lines]} {incr k} {
  set line [lindex $chain_lines $k]
  if { $k == $anchor_chain } {
    set fields [split $line " "]
    set line [join [lreplace $fields 4 4 [expr { [lindex $fields 4] + [llength $order] }]] " "]
  }
  puts $chain_out $line
  if { $k == $anchor_line } {
    foreach inst $order {
      puts $chain_out "  flop [$inst getName] $anchor_tree"
    }
  }
}
close $chain_out
note "Scan: [llength $order] registers after $anchor_name, before [$successor getName]"

# SUPPLIES
global_connect

# REPAIR
# Only the new cells and the nets that they touch may change: every other cell and net is held.
estimate_parasitics -placement
set touched_nets {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set held_cells [$inst getName] 1
  }
  if { ![dict exists $new_cells [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $touched_nets [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# PATHS BEFORE REPAIR
# The worst paths into the new and rewired registers as placed, with estimated wires on the new nets
set report_patterns {}
foreach entry [concat $eco_registers $eco_rewired] {
  regsub {\\\[.*} [lindex $entry 0] {*} pattern
  dict set report_patterns "$pattern/D" 1
}
set report_ends [get_pins -quiet [dict keys $report_patterns]]
set paths_file $::env(REPORTS_DIR)/eco_paths_before_repair.txt
report_checks -path_delay max -to $report_ends -group_path_count 20 -endpoint_path_count 1 -format end > $paths_file
report_checks -path_delay min -to $report_ends -group_path_count 20 -endpoint_path_count 1 -format end >> $paths_file
report_checks -path_delay max -to $report_ends -fields {fanout cap slew} >> $paths_file

repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
  $inst setDoNotTouch [dict exists $held_cells $name]
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# CHANGES
set added 0
set resized 0
set moved 0
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 0
  if { ![dict exists $start_cells $name] } {
    incr added
    set changed 1
  } else {
    lassign [dict get $start_cells $name] location status master
    if { $location != [$inst getLocation] } {
      incr moved
      set changed 1
      puts $report "  moved $name"
    }
    if { $master != [[$inst getMaster] getName] } {
      incr resized
      set changed 1
      puts $report "  resized $name $master -> [[$inst getMaster] getName]"
    }
  }
  if { $changed } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
foreach name [concat $left_nets $swept_nets] {
  if { [$block findNet $name] != "NULL" } {
    dict set touched_nets $name 1
  }
}
note "Cells added [expr { $added }], removed [llength $removed], resized $resized, moved $moved"
set added_file [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    puts $added_file [$inst getName]
  }
}
close $added_file

# ROUTING
# Every net that gained, lost or moved a pin loses its wires and is routed again.
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "Nets routed again: [dict size $touched_nets]"
set routed_again [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $routed_again [join [lsort [dict keys $touched_nets]] "\n"]
close $routed_again

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL
# Sites that a cell covers, row by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set covered "$x,[$box yMin]" 1
  }
}
set refilled 0
foreach entry $fill_cells {
  lassign $entry name master location orient
  lassign $location x y
  set width [[master $master] getWidth]
  set free 1
  for {set at $x} {$at < $x + $width} {incr at $site_width} {
    if { [dict exists $covered "$at,$y"] } {
      set free 0
      break
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block [master $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
note "Fill: $refilled of [llength $fill_cells] start fill cells back in place, the rest filled anew"
global_connect
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
