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
save_image -width 900 $::env(IMAGE_FILE)
