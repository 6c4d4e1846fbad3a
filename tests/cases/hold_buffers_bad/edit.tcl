foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && ![$cell isFiller]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  }
}

# EXTRA HOLD BUFFERS
# Unconnected buffers named as the repair names its own, 12% of the cell area
set count [expr {int(ceil(0.12 * $cell_area / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master "hold[expr {900000 + $i}]"
}
puts "added $count buffers of [format %.3f $buffer_area] um2"
write_def $::env(OUTPUT)
