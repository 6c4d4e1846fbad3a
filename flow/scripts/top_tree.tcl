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
# Each SRAM gets a buffer of its own at its clock pin, of the leaf's flavour, driven from the net that
# feeds the nearest ungated register leaf, so that it stands at the leaves' level. A leaf that drove
# SRAMs as well came 150 ps late, its registers with it. Timing repair would turn these buffers into
# delay cells, clocking an SRAM up to 200 ps after the registers, so they are kept as built.
set leaves {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name net_name
  if { ![dict exists $leaves $net_name] } {
    dict set leaves $net_name [ungated_leaves [$block findNet $net_name]]
  }
  set sram [$block findInst $inst_name]
  set clock_box [[$sram findITerm clk] getBBox]
  set best NULL
  set best_distance 1e12
  foreach leaf [dict get $leaves $net_name] {
    lassign [[net_driver $leaf] getLocation] x y
    set gap [expr { abs($x - [$clock_box xMin]) + abs($y - [$clock_box yMin]) }]
    if { $gap < $best_distance } {
      set best $leaf
      set best_distance $gap
    }
  }
  set leaf_driver [net_driver $best]
  foreach iterm [$leaf_driver getITerms] {
    if { [$iterm isInputSignal] } {
      set feed [$iterm getNet]
    }
  }
  [$sram findITerm clk] connect $feed
  set side [expr { [$sram getOrient] == "MY" ? 1.0 : -1.0 }]
  set x [expr { [ord::dbu_to_microns [$clock_box xMin]] + $side * 2.5 }]
  set y [ord::dbu_to_microns [$clock_box yMin]]
  regexp {_ASAP7_75t_[A-Z]+$} [[$leaf_driver getMaster] getName] flavour
  set buffer [insert_buffer -buffer_cell BUFx4f$flavour -load_pins [get_pins $inst_name/clk] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  puts [format "%s clock from %s, beside leaf %s" $inst_name [$feed getName] [$best getName]]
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
