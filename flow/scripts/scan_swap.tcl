# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavour, under the same name, so that the netlist
# stays comparable with synthesis by register name. SE goes to scan_en. SI takes the D net until the
# chains are stitched, which keeps the flop's function whatever scan_en does.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if { $scan_master == "NULL" } {
    utl::error FLW 101 "No scan flop for $master_name."
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SI] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if { $output_net != "NULL" } {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr swapped
}

puts "Scan flops swapped in: $swapped"

# The constraints are read again, because exceptions that named the old flops lost them with the flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
