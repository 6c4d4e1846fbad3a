foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# EVERY CELL TO SLVT
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [regexp {^(.*)_ASAP7_75t_[RL]$} $name -> stem]} {
    set slvt [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "moved $swapped cells to SLVT"
write_def $::env(OUTPUT)
