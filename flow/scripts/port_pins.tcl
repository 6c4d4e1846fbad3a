proc ordered_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set bus {}
    foreach port [get_ports $pattern] {
      lappend bus [get_name $port]
    }
    lappend names {*}[lsort -dictionary $bus]
  }
  return $names
}

# Each group gets a share of the edge in proportion to its pins, in the order given, and keeps its bits
# in order inside it.
proc place_groups_on_edge { edge start end groups } {
  set total 0
  foreach group $groups {
    incr total [llength [ordered_ports $group]]
  }
  set position $start
  foreach group $groups {
    set names [ordered_ports $group]
    set length [expr { ($end - $start) * [llength $names] / double($total) }]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $position [expr { $position + $length }]] \
      -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
    set position [expr { $position + $length }]
  }
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
# Same as -corner_avoidance in PLACE_PINS_ARGS
set corner_keepout 1.0

# WEST EDGE, SOUTH TO NORTH
# clk_ch and rst_ch_n come from the controller with the channel, so they sit on its edge.
place_groups_on_edge left $corner_keepout [expr { $die_height - $corner_keepout }] {
  {ch_rd_valid ch_rd_ready ch_rd_tag* ch_rd_data*}
  {clk_ch rst_ch_n}
  {ch_wd_valid ch_wd_ready ch_wd_data*}
  {ch_req_valid ch_req_ready ch_req_mig ch_req_op* ch_req_tag* ch_req_addr* ch_req_attr*}
}

# NORTH EDGE, WEST TO EAST
place_groups_on_edge top $corner_keepout [expr { $die_width - $corner_keepout }] {
  {core_req_valid core_req_credit core_req_mig core_req_smp core_req_op* core_req_tag* core_req_addr*
   core_req_attr* core_req_unit*}
  {core_wd_valid core_wd_credit core_wd_data*}
  {clk_core rst_core_n test_mode scan_clk scan_en scan_in* scan_out*}
  {core_rd_valid core_rd_credit core_rd_tag* core_rd_data*}
  {core_ready core_smp_valid core_smp_unit* core_lost*}
}
