foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PLACEMENT VIEW
# The M1 and M2 rails would cover every row at this scale, so they are taken out of this copy of the
# layout. OpenROAD without its window takes one display option a picture, which can't hide them.
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M1 M2} } {
        odb::dbSBox_destroy $box
      }
    }
  }
}
# MARKED CELLS
# The picture has no highlight without a window, so an ECO's added cells (a list of names) are written as
# circles in pixels of a picture of the die alone, which ImageMagick draws over it.
if { [info exists ::env(HIGHLIGHT_FILE)] } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width 900
  set scale [expr { double($width) / ([$die xMax] - [$die xMin]) }]
  set height [expr { round(([$die yMax] - [$die yMin]) * $scale) }]
  set list_file [open $::env(HIGHLIGHT_FILE) r]
  set marks [open $::env(MARKS_FILE) w]
  foreach name [split [string trim [read $list_file]] "\n"] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "No cell $name in $::env(DEF_FILE)."
    }
    set box [$inst getBBox]
    set x [expr { round((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale) }]
    set y [expr { $height - round((([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) * $scale) }]
    puts $marks "circle $x,$y [expr { $x + 3 }],$y"
  }
  close $list_file
  close $marks
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
    [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] -width $width $::env(IMAGE_FILE)
} else {
  save_image -width 900 $::env(IMAGE_FILE)
}
