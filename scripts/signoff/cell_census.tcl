source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/hold_classes.tcl

read_layout
set block [ord::get_db_block]
set level [$block getName]
set results $::env(RESULTS)
file mkdir $results

proc verdict {ok} {
  expr {$ok ? "ok" : "MISS"}
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# STANDARD CELLS
# As in the sign-off's cell area, fill, decap and taps are no cells here.
set cells 0
set cell_area 0.0
set slvt 0
set hold_pattern $::env(HOLD_PATTERN)
set hold_cells {}
set odd_hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match $hold_pattern [$inst getName]]} {
    lappend hold_cells $inst
    if {![regexp {^(BUF|HB)} $name]} {
      lappend odd_hold "[$inst getName] ($name)"
    }
  }
}

# SLVT SHARE
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set handle [open $results/slvt.txt w]
puts $handle [format "%-4s %s: %d SLVT of %d cells, %.1f%% (at most %s%%)" \
  [verdict [expr {$cells > 0 && $slvt_pct <= $::env(SLVT_PCT)}]] $level $slvt $cells $slvt_pct $::env(SLVT_PCT)]
close $handle

# HOLD BUFFERS
# Hold repair names every cell that it inserts by the pattern; all of them must be buffers or delay cells.
set hold_area 0.0
set class_area [dict create scan 0.0 macro 0.0 boundary 0.0 internal 0.0]
set class_count [dict create scan 0 macro 0 boundary 0 internal 0]
set group_area [dict create]
set group_count [dict create]
foreach inst $hold_cells {
  set cell_size [area [$inst getMaster]]
  set hold_area [expr {$hold_area + $cell_size}]
  set class [buffer_class $inst $hold_pattern groups]
  dict set class_area $class [expr {[dict get $class_area $class] + $cell_size}]
  dict incr class_count $class
  # A boundary buffer counts once, under all the groups of ports and block pins that its cone reaches
  if {$class eq "boundary"} {
    set groups [join $groups " + "]
    dict incr group_count $groups
    dict set group_area $groups [expr {([dict exists $group_area $groups] ? [dict get $group_area $groups] : 0.0) + $cell_size}]
  }
}
set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set handle [open $results/hold_area.txt w]
puts $handle [format "%-4s %s: every cell named %s is a buffer or delay cell (%d not: %s)" \
  [verdict [expr {[llength $odd_hold] == 0}]] $level $hold_pattern [llength $odd_hold] [lrange $odd_hold 0 3]]
puts $handle [format "%-4s %s: %d hold buffers (%s) of %.1f um2 in %.1f um2 of standard cells, %.2f%% (under %s%%)" \
  [verdict [expr {$cells > 0 && $hold_pct < $::env(HOLD_AREA_PCT)}]] $level [llength $hold_cells] \
  $hold_pattern $hold_area $cell_area $hold_pct $::env(HOLD_AREA_PCT)]
close $handle

set handle [open $results/hold_classes.tsv w]
foreach class {scan macro boundary internal} {
  puts $handle [format "%s\t%d\t%.2f" $class [dict get $class_count $class] [dict get $class_area $class]]
}
close $handle

# The boundary buffers split by the groups of ports and block pins in their cones
set handle [open $results/hold_ports.tsv w]
foreach groups [lsort [dict keys $group_count]] {
  puts $handle [format "%s\t%d\t%.2f" $groups [dict get $group_count $groups] [dict get $group_area $groups]]
}
close $handle

# UNLOADED CELLS
# Every standard cell must drive a load, a port or a block pin from at least one output.
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      incr loaded
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr loaded
      }
    }
  }
  if {$outputs > 0 && $loaded == 0} {
    lappend unloaded "[$inst getName] ([$master getName])"
  }
}
set handle [open $results/unloaded.txt w]
puts $handle [format "%-4s %s: %d cells with no load on any output %s" \
  [verdict [expr {[llength $unloaded] == 0}]] $level [llength $unloaded] [lrange $unloaded 0 4]]
close $handle
