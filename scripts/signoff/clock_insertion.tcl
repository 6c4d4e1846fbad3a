source [file dirname [info script]]/session.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)
file mkdir [file dirname $result]

set lines {}
set misses 0
proc note {text} {
  puts $text
  lappend ::lines $text
}

proc miss {text} {
  incr ::misses
  note "MISS $text"
}

proc ps {time} {
  format %.1f $time
}

# NETLISTS AND PARASITICS
read_libraries
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design honolulu_tme

set ports [lsort -dictionary [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq "channel_port" ? [get_full_name $cell] : [continue]}
}]]
if {[llength $ports] != 8} {
  miss "[llength $ports] copies of channel_port linked, not 8"
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach port $::ports {
    read_spef -path $port $::env(PORT_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# set_load in the SDC leaves the loads timed wrongly until the parasitics are read again.
read_parasitics

set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  miss "$mode $corner: [llength $unannotated] nets with a load have no parasitics ([lrange $unannotated 0 4])"
}

# ARRIVALS
# Insertion is the rising clock's arrival at a sink without the OCV derates, from an ideal edge at the
# block's pin. A clock's sinks are its flops, its latches (the scan lockups) and the SRAM clock pins; a
# clock gate passes the tree on to its registers. all_registers -clock also returns pins that the clock
# reaches only through a mux input that case analysis holds off, so each pin must show the clock among
# its own.
unset_timing_derate

proc sink_pins {clock} {
  set flops {}
  set latches {}
  set macros {}
  foreach {kind pins} [list flop [all_registers -clock $clock -edge_triggered -clock_pins] \
      latch [all_registers -clock $clock -level_sensitive -clock_pins]] {
    foreach pin $pins {
      if {[lsearch -exact [lmap reaching [get_property $pin clocks] {get_name $reaching}] $clock] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend macros $pin
      } elseif {[string match ICG* [get_property $cell ref_name]]} {
        continue
      } elseif {$kind eq "flop"} {
        lappend flops $pin
      } else {
        lappend latches $pin
      }
    }
  }
  list $flops $latches $macros
}

proc group_of {pin} {
  expr {[regexp {^(u_port\[[0-7]\])/} [get_full_name $pin] -> port] ? "ports" : "top"}
}

proc summary {clock group pins} {
  set times [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  if {[llength $times] == 0} {
    miss "$::mode $::corner $clock reaches no $group"
    return
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  note [format "%-6s %-3s %-9s %-12s %6d %8s %8s %8s" $::mode $::corner $clock $group [llength $times] \
    [ps [lindex $times 0]] [ps [expr {$sum / [llength $times]}]] [ps [lindex $times end]]]
}

note [format "%-6s %-3s %-9s %-12s %6s %8s %8s %8s" mode corner clock sinks count earliest mean latest]
set clocks [expr {$mode eq "shift" ? {scan_clk} : {clk_core pclk clk_ch0 clk_ch1 clk_ch2 clk_ch3 clk_ch4 clk_ch5 clk_ch6 clk_ch7}}]
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    miss "$mode $corner: the SDC defines no clock $clock"
    continue
  }
  lassign [sink_pins $clock] flops latches macros
  summary $clock sinks [concat $flops $latches $macros]
  summary $clock flops $flops

  # The core and scan clocks run through both levels, so the split shows what each level's tree adds.
  if {$clock in {clk_core scan_clk}} {
    set top_flops [lmap pin $flops { expr {[group_of $pin] eq "top" ? $pin : [continue]} }]
    set port_flops [lmap pin $flops { expr {[group_of $pin] eq "ports" ? $pin : [continue]} }]
    summary $clock top-flops $top_flops
    summary $clock port-flops $port_flops
  }
  if {[llength $latches]} {
    summary $clock latches $latches
  }
  if {[llength $macros]} {
    summary $clock sram-clocks $macros
  }
}

set handle [open $result.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $result.part $result
if {$misses} {
  exit 1
}
