# PLACED LAYOUT
# Written as DEF as well, for the pictures and the floorplan check in OpenROAD.
write_def $::env(RESULTS_DIR)/3_place.def

# SETUP AT THE SLOW CORNER, BY CLOCK
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set summary [open $::env(REPORTS_DIR)/3_place_slack.tsv w]
puts $summary "clock\twns_ps\ttns_ps\tfailing_endpoints"
report_units > $report_file
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set worst_path [find_timing_paths -path_delay max -path_group $clock_name -scenes slow -group_path_count 1]
  if { $worst_path == "" } {
    continue
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group $clock_name -scenes slow \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [$path_end slack] }]
    incr failing
  }
  puts $summary [format "%s\t%.1f\t%.1f\t%d" $clock_name [sta::time_sta_ui [$worst_path slack]] \
                   [sta::time_sta_ui $total] $failing]
  report_checks -path_delay max -path_group $clock_name -scenes slow -group_path_count 5 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    >> $report_file
}
close $summary

# SLEW, CAPACITANCE AND FANOUT
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# UTILIZATION
report_design_area >> $report_file
