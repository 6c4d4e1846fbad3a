foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# The port loses every fifth standard cell, and the top's u_port[1] moves 5 um east, which widens its
# channel to u_port[0] past 12 um.
if {[$block getName] eq "channel_port"} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && [incr count] % 5 == 0} {
      odb::dbInst_destroy $inst
    }
  }
} else {
  set port [lindex [lmap inst [$block getInsts] {
    expr {[regexp {^u_port\\?\[1\\?\]$} [$inst getName]] ? $inst : [continue]}
  }] 0]
  $port setPlacementStatus PLACED
  lassign [$port getLocation] x y
  $port setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
}
write_def $::env(OUTPUT)
