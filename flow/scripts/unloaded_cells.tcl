# UNLOADED REPEATERS
# Timing repair in placement can leave a buffer or inverter whose output net has no load (three in the
# top at commit 5195509, one of which lasted to the GDS). They are removed before legalization, in
# rounds, because a removed repeater can leave the repeater before it without a load.
proc unloaded_cells {block} {
  set found {}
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
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend found $inst
    }
  }
  return $found
}

set block [ord::get_db_block]
set removed {}
while {1} {
  set repeaters {}
  foreach inst [unloaded_cells $block] {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend repeaters $inst
    }
  }
  if {[llength $repeaters] == 0} {
    break
  }
  foreach inst $repeaters {
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
utl::info FLW 150 "Unloaded repeaters removed: [llength $removed] $removed"

set others [lmap inst [unloaded_cells $block] { string cat [$inst getName] }]
if {[llength $others]} {
  utl::warn FLW 151 "Cells whose outputs have no load: [llength $others] [lrange $others 0 9]"
}
