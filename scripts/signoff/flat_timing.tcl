source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/port_exceptions.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)
file mkdir $results

set lines {}
proc note {text} {
  puts $text
  lappend ::lines $text
}

proc check {ok text} {
  note [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
}

# The Liberty's time unit, and so the timer's, is the ps
proc ps {time} {
  format %.1f $time
}

# NETLISTS
read_libraries
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design honolulu_tme

set ports [lsort -dictionary [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq "channel_port" ? [get_full_name $cell] : [continue]}
}]]
check [expr {[llength $ports] == 8}] "[llength $ports] copies of channel_port linked from the port's netlist"

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach port $::ports {
    read_spef -path $port $::env(PORT_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The SDC places port delays at the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set applied 0
set skipped 0
foreach port $ports {
  regexp {\[([0-7])\]} $port -> index
  lassign [port_exceptions $::env(PORT_SDC) $port clk_ch$index] port_applied port_skipped
  incr applied $port_applied
  incr skipped $port_skipped
}
note "--   port exceptions from [file tail $::env(PORT_SDC)]: $applied applied in [llength $ports] copies, $skipped left out as empty there"
set_propagated_clock [all_clocks]

# set_load in the SDC leaves the loads timed wrongly until the parasitics are read again.
read_parasitics

set unannotated [unannotated_nets]
check [expr {[llength $unannotated] == 0}] \
  "$mode $corner: every net with a load annotated from the SPEF ([llength $unannotated] not: [lrange $unannotated 0 4])"

# SLACK
foreach {check_name delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    check 0 "$mode $corner $check_name: no timed path"
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint [get_full_name [get_property $worst endpoint]]
  check [expr {$slack >= 0}] "$mode $corner worst $check_name slack [ps $slack] ps, $startpoint to $endpoint (at least 0)"
}

set handle [open $results/timing.txt.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $results/timing.txt.part $results/timing.txt

# CLOCK TREES
# Insertion is the clock's arrival at each flop without the 5% derates, and skew the spread of those
# arrivals over every flop of the clock. SRAM clock pins hang on the same tree but are no flops.
# all_registers -clock also returns flops that the clock reaches only through a mux input that case
# analysis holds off, so each pin must show the clock among its own clocks.
proc flop_clock_pins {clock} {
  lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    if {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] $clock] < 0} {
      continue
    }
    set pin
  }
}

proc arrivals {pins} {
  lmap pin $pins { list [get_property $pin arrival_max_rise] [get_full_name $pin] }
}

proc spread {arrivals} {
  set times [lsort -real [lmap item $arrivals { lindex $item 0 }]]
  format "%s to %s ps over %d flops" [ps [lindex $times 0]] [ps [lindex $times end]] [llength $times]
}

proc tree_items {clock arrivals group insertion_limit skew_limit} {
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  check [expr {[ps $late] <= $insertion_limit}] \
    "$::corner $clock insertion to $group: [ps $late] ps at $late_pin, over [llength $sorted] flops (at most $insertion_limit)"
  check [expr {[ps $skew] <= $skew_limit}] \
    "$::corner $clock skew over $group: [ps $skew] ps, [ps $early] to [ps $late] (at most $skew_limit)"
}

if {$mode eq "func"} {
  set lines {}
  unset_timing_derate
  set core_arrivals [arrivals [flop_clock_pins clk_core]]
  set groups [dict create]
  foreach item $core_arrivals {
    set group [expr {[regexp {^(u_port\[[0-7]\])/} [lindex $item 1] -> port] ? $port : "top"}]
    dict lappend groups $group $item
  }
  set reached [llength [lsearch -all -glob [dict keys $groups] u_port*]]
  check [expr {[dict exists $groups top] && $reached == 8}] "clk_core reaches flops of the top and of $reached of 8 ports"
  foreach group [lsort -dictionary [dict keys $groups]] {
    note "--   $corner clk_core at the flops of [expr {$group eq "top" ? "the top" : $group}]: [spread [dict get $groups $group]]"
  }
  if {[llength $core_arrivals]} {
    tree_items clk_core $core_arrivals "every core flop" $::env(CORE_INSERTION_PS) $::env(CORE_SKEW_PS)
  }

  foreach port $ports {
    regexp {\[([0-7])\]} $port -> index
    set channel_arrivals [arrivals [flop_clock_pins clk_ch$index]]
    if {[llength $channel_arrivals] == 0} {
      check 0 "clk_ch$index reaches no flop"
      continue
    }
    tree_items clk_ch$index $channel_arrivals "the flops of $port" $::env(CHANNEL_INSERTION_PS) $::env(CHANNEL_SKEW_PS)
  }

  set handle [open $results/clocks.txt.part w]
  puts $handle [join $lines "\n"]
  close $handle
  file rename -force $results/clocks.txt.part $results/clocks.txt
}
