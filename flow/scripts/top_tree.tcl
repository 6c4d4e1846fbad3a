set block [ord::get_db_block]

# Drivers of the ungated register leaves of a clock: the tree's buffers from the net's driver on, not
# through a clock gate.
proc ungated_leaves { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        } elseif { [regexp {^(SDF|DFF)} $master_name] } {
          incr registers
        }
      }
      if { $registers } {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM CLOCK PINS
# Each SRAM clock pin is a sink of the register tree, with the same insertion and skew targets as the
# flops. It gets a buffer of its own beside the pin, a BUFx12f for the pin's 25 fF, whose input sits at
# the level of the register leaves' drivers: it is fed from the net that feeds the leaf driver nearest
# the pin. A feed whose driver stands far from the pin would carry the long wire at a leaf driver's
# slew and slow that driver's own leaves too, and the wire takes about as long as a level of the tree.
# So an SRAM with no leaf driver's feed within SRAM_FEED_REACH um is fed from the net one level up.
# Timing repair would turn these buffers into delay cells, so they are kept as built.
proc leaf_feeds { net } {
  set feeds {}
  foreach leaf [ungated_leaves $net] {
    set feed [[[net_driver $leaf] findITerm A] getNet]
    if { [lsearch -exact $feeds $feed] < 0 } {
      lappend feeds $feed
    }
  }
  return $feeds
}

proc driver_gap { net box } {
  lassign [[net_driver $net] getLocation] x y
  ord::dbu_to_microns [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
}

set feeds {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name net_name
  if { ![dict exists $feeds $net_name] } {
    dict set feeds $net_name [leaf_feeds [$block findNet $net_name]]
  }
  set sram [$block findInst $inst_name]
  set clock_box [[$sram findITerm clk] getBBox]
  set feed NULL
  set gap 1e12
  foreach candidate [dict get $feeds $net_name] {
    set candidate_gap [driver_gap $candidate $clock_box]
    if { $candidate_gap < $gap } {
      set feed $candidate
      set gap $candidate_gap
    }
  }
  set level "leaf drivers' feed"
  if { $gap > $::env(SRAM_FEED_REACH) } {
    set feed [[[net_driver $feed] findITerm A] getNet]
    set gap [driver_gap $feed $clock_box]
    set level "one level up"
  }
  [$sram findITerm clk] connect $feed
  set side [expr { [$sram getOrient] == "MY" ? 1.0 : -1.0 }]
  set x [expr { [ord::dbu_to_microns [$clock_box xMin]] + $side * 2.5 }]
  set y [ord::dbu_to_microns [$clock_box yMin]]
  regexp {_ASAP7_75t_[A-Z]+$} [[[net_driver $feed] getMaster] getName] flavour
  set buffer [insert_buffer -buffer_cell BUFx12f$flavour -load_pins [get_pins $inst_name/clk] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  puts [format "%s clock from %s (%s), driver %.1f um away" $inst_name [$feed getName] $level $gap]
}
detailed_placement

# PORT SCAN CLOCK PINS
foreach name $::port_scan_clock_pins {
  set port [$block findInst $name]
  [$port findITerm scan_clk] connect [[$port findITerm clk_core] getNet]
}
puts "Port scan clock pins joined to their clk_core nets: [llength $::port_scan_clock_pins]"

source $::env(PROJECT_FLOW)/scripts/core_launch.tcl

# CLOCK WIRES
# Double width and spacing on every clock net, which routes on M5 and up.
create_ndr -name double_width -width *2 -spacing *2
assign_ndr -ndr double_width -all_clocks

# SCAN INPUTS
# Each scan input crosses the die from the north end of the west leg to a port's scan input, with 300 ps
# for some 600 um. Its repeated nets keep to M6 and M7 at three times the width.
proc repeated_nets { net } {
  set nets {}
  while { $net != "NULL" } {
    lappend nets $net
    set next NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 } {
      set inst [[lindex $loads 0] getInst]
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $nets
}

create_ndr -name triple_width -width *3 -spacing *2
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in} [$bterm getName]] && [$bterm getNet] != "NULL" } {
    foreach net [repeated_nets [$bterm getNet]] {
      set_net_routing -layers M6-M7 [get_nets [$net getName]]
      assign_ndr -ndr triple_width -net [$net getName]
    }
  }
}

source $::env(PROJECT_FLOW)/scripts/top_constraints.tcl
estimate_parasitics -placement

repair_timing_helper
source $::env(PROJECT_FLOW)/scripts/top_port_buffers.tcl
detailed_placement
check_placement -verbose

source $::env(PROJECT_FLOW)/scripts/top_reports.tcl
report_top_timing 4_cts
