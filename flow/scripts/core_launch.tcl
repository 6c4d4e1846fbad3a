# LAUNCH OF THE PORTS' CORE INPUTS
# Each port is signed off with a minimum input delay at its core_* inputs, counted from its own mean
# clock arrival, and the top promises it (Honolulu-TME plan, Core-side budget). On release 1.0 the tree
# clocked the registers that launch the requests, the write valids and the read credits 23 to 40 ps
# ahead of the ports' mean at FF, which left their earliest arrival 7.3 ps after it. Their clock is taken
# later here, by a chain of buffers at each leaf that clocks them, placed among the registers. The write
# data registers launch 35 ps or more after the ports' mean without it and keep their clock. Sourced
# once the tree is built, ahead of timing repair, which then sees the new arrivals.
set block [ord::get_db_block]

proc sequential_master { master } {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

# The registers that reach pin's net through combinational cells alone
proc launching_registers { iterm } {
  set found {}
  set seen [dict create]
  set nets [list [$iterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [sequential_master $master] } {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

set launchers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "channel_port" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || ![string match core_* $name] || [string match core_wd_data* $name] } {
      continue
    }
    foreach register [launching_registers $iterm] {
      dict set launchers [$register getName] $register
    }
  }
}

# The launchers' clock pins, by the leaf net that clocks them
set leaves [dict create]
dict for {name register} $launchers {
  set clock [$register findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    utl::error FLW 140 "Register $name, which launches a port's core input, has no clock."
  }
  dict lappend leaves [[$clock getNet] getName] $clock
}

set inserted 0
dict for {net_name clocks} $leaves {
  set x 0.0
  set y 0.0
  foreach clock $clocks {
    lassign [[$clock getInst] getLocation] inst_x inst_y
    set x [expr { $x + [ord::dbu_to_microns $inst_x] }]
    set y [expr { $y + [ord::dbu_to_microns $inst_y] }]
  }
  set location [list [expr { $x / [llength $clocks] }] [expr { $y / [llength $clocks] }]]
  set pins [lmap clock $clocks { get_pins [[$clock getInst] getName]/CLK }]
  set leaf_driver [net_driver [$block findNet $net_name]]
  regexp {_ASAP7_75t_[A-Z]+$} [[$leaf_driver getMaster] getName] flavour
  for { set stage 0 } { $stage < $::env(CORE_LAUNCH_BUFFERS) } { incr stage } {
    set buffer [insert_buffer -buffer_cell BUFx4f$flavour -load_pins $pins -location $location \
      -buffer_name core_launch -net_name core_launch]
    set_dont_touch $buffer
    incr inserted
  }
}
puts [format "Core launch: %d registers on %d leaves, %d buffers" [dict size $launchers] [dict size $leaves] $inserted]
detailed_placement
