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
# A tree's sinks are the clock pins at which it ends: every flop and latch that it clocks and every SRAM
# clock pin. A clock gate passes the tree on to its registers, which are judged in its place. Insertion
# is the clock's arrival at each sink without the 5% derates, and skew the spread of those arrivals over
# every sink of the clock. all_registers -clock also returns pins that the clock reaches only through a
# mux input that case analysis holds off, so each pin must show the clock among its own clocks.
proc clock_reaches {pin clock} {
  expr {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] $clock] >= 0}
}

proc is_macro_pin {pin} {
  set cell [get_cells -of_objects $pin]
  expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

# The flops of a clock, for the means that the port's budgets count from
proc flop_clock_pins {clock} {
  lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    expr {![is_macro_pin $pin] && [clock_reaches $pin $clock] ? $pin : [continue]}
  }
}

# Every sink of a clock's tree, as {kind pin}, kind flop, latch or sram
proc tree_sinks {clock} {
  set sinks {}
  foreach {kind pins} [list flop [all_registers -clock $clock -edge_triggered -clock_pins] \
      latch [all_registers -clock $clock -level_sensitive -clock_pins]] {
    foreach pin $pins {
      if {![clock_reaches $pin $clock]} {
        continue
      }
      if {[is_macro_pin $pin]} {
        lappend sinks [list sram $pin]
      } elseif {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks [list $kind $pin]
      }
    }
  }
  return $sinks
}

proc arrivals {pins} {
  lmap pin $pins { list [get_property $pin arrival_max_rise] [get_full_name $pin] }
}

proc spread {arrivals} {
  set times [lsort -real [lmap item $arrivals { lindex $item 0 }]]
  format "%s to %s ps over %d sinks" [ps [lindex $times 0]] [ps [lindex $times end]] [llength $times]
}

# sinks: the {kind pin} pairs of one tree
proc tree_items {clock sinks group insertion_limit skew_limit} {
  set counts [dict create flop 0 latch 0 sram 0]
  foreach sink $sinks {
    dict incr counts [lindex $sink 0]
  }
  set kinds [join [lmap {kind plural} {flop flops latch latches sram "SRAM clock pins"} {
    expr {[dict get $counts $kind] ? "[dict get $counts $kind] $plural" : [continue]}
  }] ", "]
  set sorted [lsort -real -index 0 [arrivals [lmap sink $sinks { lindex $sink 1 }]]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  check [expr {[ps $late] <= $insertion_limit}] \
    "$::corner $clock insertion to $group: [ps $late] ps at $late_pin, over [llength $sorted] sinks ($kinds) (at most $insertion_limit)"
  check [expr {[ps $skew] <= $skew_limit}] \
    "$::corner $clock skew over $group: [ps $skew] ps, [ps $early] at $early_pin to [ps $late] (at most $skew_limit)"
}

# CORE-SIDE BUDGETS
# Each copy of the port is timed alone with a minimum delay at each core_* pin, against its own mean
# clock arrival at its registers, and the top promises that delay. For every core_* input of each copy:
# the earliest arrival at the pin, derates in, less the copy's mean arrival of the delay's clock at its
# registers (midway between early and late, as the port's SDC counts it), against the minimum input
# delay that the port's SDC gives the pin. For each copy's earliest pin the figure is split into the
# launching register's clock arrival against the mean, its clock-to-output, and the wires and buffers
# to the pin. The core_* outputs' earliest arrivals against the mean are noted, not judged.
proc arrival_min {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}
}

proc copy_means {clock} {
  set sums [dict create]
  foreach pin [flop_clock_pins $clock] {
    if {![regexp {^(u_port\[[0-7]\])/} [get_full_name $pin] -> port]} {
      continue
    }
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend sums $port $middle
  }
  dict map {port times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

# The launching register's clock arrival, its clock-to-output and the wires and buffers to pin, on the
# shortest path through pin
proc launch_split {pin arrival} {
  set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set points [get_property [lindex $paths 0] points]
  set start [get_property [lindex $points 0] pin]
  set output_time [get_property [lindex $points 0] arrival]
  set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1} {
    return [list [get_full_name $start] "" "" [expr {$arrival - $output_time}]]
  }
  set clock_time [get_property $clock_pin arrival_min_rise]
  list [get_full_name $start] $clock_time [expr {$output_time - $clock_time}] [expr {$arrival - $output_time}]
}

set lines {}
set means [dict create]
set earliest [dict create]
set outputs_earliest [dict create]
set judged 0
set untimed 0
set table [open $results/budgets.tsv.part w]
dict for {pin entry} $::port_sdc::delays {
  lassign $entry kind clock budget
  if {![regexp {^(u_port\[[0-7]\])/core_} $pin -> port]} {
    continue
  }
  if {![dict exists $means $clock]} {
    dict set means $clock [copy_means $clock]
  }
  if {![dict exists $means $clock $port]} {
    check 0 "$mode $corner $pin: no register of $port is clocked by $clock"
    continue
  }
  set arrival [arrival_min [get_pins $pin]]
  if {$arrival eq ""} {
    incr untimed
    continue
  }
  set offset [expr {$arrival - [dict get $means $clock $port]}]
  puts $table [join [list $pin $kind $clock [ps $offset] $budget] "\t"]
  set record [list $offset $pin $arrival $budget $clock]
  if {$kind eq "input"} {
    incr judged
    if {![dict exists $earliest $port] || $offset < [lindex [dict get $earliest $port] 0]} {
      dict set earliest $port $record
    }
  } elseif {![dict exists $outputs_earliest $port] || $offset < [lindex [dict get $outputs_earliest $port] 0]} {
    dict set outputs_earliest $port $record
  }
}
close $table
file rename -force $results/budgets.tsv.part $results/budgets.tsv
if {$judged == 0 && $untimed > 0 && $mode ne "func"} {
  note "--   $mode $corner: none of the $untimed core_* pins of the copies has an arrival, since both levels cut the functional pins in this mode, so no budget is judged"
} else {
  check [expr {[dict size $earliest] == [llength $ports]}] \
    "$mode $corner: core_* input budgets read for [dict size $earliest] of [llength $ports] copies ($judged pins, $untimed with no arrival)"
}
set offsets {}
foreach port [lsort -dictionary [dict keys $earliest]] {
  lassign [dict get $earliest $port] offset pin arrival budget clock
  lappend offsets $offset
  set mean [dict get $means $clock $port]
  check [expr {$offset >= $budget}] \
    "$mode $corner $port earliest core_* input [ps $offset] ps after the copy's mean $clock arrival ([ps $mean] ps), at $pin (budget at least $budget)"
  lassign [launch_split [get_pins $pin] $arrival] start clock_time clock_to_output wires
  if {$start eq ""} {
    note "--   $mode $corner $port: no timed path through $pin"
  } elseif {$clock_time eq ""} {
    note "--   $mode $corner $port: from $start, [ps $wires] ps of wires and cells to the pin"
  } else {
    note "--   $mode $corner $port: from $start, clock [ps [expr {$clock_time - $mean}]] ps against the mean, clock-to-output [ps $clock_to_output] ps, wires and cells [ps $wires] ps"
  }
}
if {[llength $offsets]} {
  set sorted [lsort -real $offsets]
  note "--   $mode $corner earliest core_* input over the copies: [ps [lindex $sorted 0]] ps against the mean, spread [ps [expr {[lindex $sorted end] - [lindex $sorted 0]}]] ps ([join [lmap offset $offsets { ps $offset }] " "])"
}
foreach port [lsort -dictionary [dict keys $outputs_earliest]] {
  lassign [dict get $outputs_earliest $port] offset pin arrival budget clock
  note "--   $mode $corner $port earliest core_* output [ps $offset] ps after the copy's mean $clock arrival, at $pin (the port's minimum output delay $budget)"
}
set handle [open $results/budgets.txt.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $results/budgets.txt.part $results/budgets.txt

if {$mode eq "func"} {
  set lines {}
  unset_timing_derate
  set core_sinks [tree_sinks clk_core]
  set groups [dict create]
  foreach sink $core_sinks {
    set name [get_full_name [lindex $sink 1]]
    set group [expr {[regexp {^(u_port\[[0-7]\])/} $name -> port] ? $port : "top"}]
    if {[lindex $sink 0] eq "sram"} {
      set group "sram"
    }
    dict lappend groups $group [list [get_property [lindex $sink 1] arrival_max_rise] $name]
  }
  set reached [llength [lsearch -all -glob [dict keys $groups] u_port*]]
  check [expr {[dict exists $groups top] && $reached == 8}] "clk_core reaches sinks of the top and of $reached of 8 ports"
  check [dict exists $groups sram] "clk_core reaches SRAM clock pins ([expr {[dict exists $groups sram] ? [llength [dict get $groups sram]] : 0}])"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set place [expr {$group eq "top" ? "the top's flops and latches" : $group eq "sram" ? "the SRAM clock pins" : "the flops and latches of $group"}]
    note "--   $corner clk_core at $place: [spread [dict get $groups $group]]"
  }
  if {[llength $core_sinks]} {
    tree_items clk_core $core_sinks "every clk_core sink" $::env(CORE_INSERTION_PS) $::env(CORE_SKEW_PS)
  }

  foreach port $ports {
    regexp {\[([0-7])\]} $port -> index
    set channel_sinks [tree_sinks clk_ch$index]
    if {[llength $channel_sinks] == 0} {
      check 0 "clk_ch$index reaches no sink"
      continue
    }
    tree_items clk_ch$index $channel_sinks "every clk_ch$index sink, in $port" $::env(CHANNEL_INSERTION_PS) $::env(CHANNEL_SKEW_PS)
  }

  set handle [open $results/clocks.txt.part w]
  puts $handle [join $lines "\n"]
  close $handle
  file rename -force $results/clocks.txt.part $results/clocks.txt
}
