# STAGE TIMING
# Setup at the slow corner and hold at the fast one, by clock, with the core clock's arrival at the
# registers and at the ports' clock pins, in REPORTS_DIR/STAGE_slack.tsv and STAGE_timing.rpt.
proc report_top_timing { stage } {
  set summary [open $::env(REPORTS_DIR)/${stage}_slack.tsv w]
  set report_file $::env(REPORTS_DIR)/${stage}_timing.rpt
  puts $summary "clock\tcheck\tcorner\twns_ps\ttns_ps\tfailing_endpoints"
  report_units > $report_file
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach {check corner} {max slow min fast min slow} {
      set worst_path [find_timing_paths -path_delay $check -path_group $clock_name -scenes $corner -group_path_count 1]
      if { $worst_path == "" } {
        continue
      }
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -path_delay $check -path_group $clock_name -scenes $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr { $total + [$path_end slack] }]
        incr failing
      }
      puts $summary [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $clock_name [expr { $check == "max" ? "setup" : "hold" }] \
                       $corner [sta::time_sta_ui [$worst_path slack]] [sta::time_sta_ui $total] $failing]
      report_checks -path_delay $check -path_group $clock_name -scenes $corner -group_path_count 3 \
        -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
        >> $report_file
    }
  }
  close $summary

  # CORE CLOCK ARRIVAL
  # Registers as the SDC's port budgets count them, and the ports' clock pins, whose own tree the
  # port's timing view adds. Stages after the tree read the written SDC, which lacks the helper.
  if { [info commands ::clock_arrival::sinks] == "" } {
    source /opt/signoff/sdc.tcl
  }
  set ::clock_tree_built 1
  set arrival [open $::env(REPORTS_DIR)/${stage}_clock.tsv w]
  puts $arrival "corner\tsinks\tmin_ps\tmean_ps\tmax_ps"
  dict for {corner pins} [::clock_arrival::sinks clk_core] {
    set times [dict values $pins]
    puts $arrival [format "%s\t%s\t%.1f\t%.1f\t%.1f" $corner registers [tcl::mathfunc::min {*}$times] \
                     [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$times]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == channel_port" *] -filter "name == clk_core"] {
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first "(clk_core ^) r " $text]
      if { $at >= 0 && [scan [string range $text [expr { $at + 15 }] end] %f:%f early late] == 2 } {
        puts $arrival [format "%s	%s	%.1f	%.1f	%.1f" $corner [get_full_name $pin] $early \
                         [expr { ($early + $late) / 2 }] $late]
      }
    }
  }
  close $arrival
  report_clock_skew >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_design_area >> $report_file
}
