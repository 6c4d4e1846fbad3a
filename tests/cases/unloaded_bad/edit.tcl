foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# BUFFER WITHOUT LOAD
# A buffer taken from the net of the first flop's output, whose own output drives nothing
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set source [[$flop findITerm QN] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] unloaded_buffer]
[$buffer findITerm A] connect $source
[$buffer findITerm Y] connect [odb::dbNet_create $block unloaded_net]
puts "buffer added on [$source getName]"
write_def $::env(OUTPUT)
