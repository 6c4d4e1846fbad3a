# SCAN PATHS UNUSED IN FUNCTIONAL MODE
# The functional constraints cut hold on the paths from the lockup latches, which run from one tree to
# another, and at the top from one part of the clk_core tree to another. That holds if no such path
# ends where a register captures it: with the functional mode's case analysis every scan flop's SE pin
# is at 0, so that the flop's next state is its D pin alone, and every lockup latch reaches only SI pins
# (through buffers and inverters), or a partition's scan input, whose own netlist is held to the same.
# Shown here on a netlist: SE and the scan inputs by the timer's constant propagation and the netlist's
# connections, the next state from the flop's Liberty function, evaluated for every value of D and SI.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(FUNC_SDC)

# NEXT-STATE FUNCTIONS
# Read from the Liberty text, since the timer keeps only the pin functions.
proc next_states { files } {
  set functions {}
  foreach file $files {
    if { [string match *.gz $file] } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach chunk [lrange [split [string map {"cell (" "\x01"} $text] "\x01"] 1 end] {
      if { [regexp {^(SDF[A-Za-z0-9_]+)\)} $chunk -> cell] && [regexp {next_state : "([^"]+)"} $chunk -> function] } {
        dict set functions $cell $function
      }
    }
  }
  return $functions
}

proc evaluate { function values } {
  set expression [string map {! "!" * "&&" + "||"} $function]
  dict for {name value} $values {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  return [expr $expression]
}

proc master_of { cell } {
  return [get_property [get_lib_cells -of_objects $cell] name]
}

# The pins that a driver pin reaches, through buffers and inverters, as {pin ...}.
proc loads_through_buffers { driver } {
  set loads {}
  set pending [list $driver]
  while { [llength $pending] > 0 } {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [regexp {^(BUF|INV|HB)} [master_of $cell]] } {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads $port
    }
  }
  return $loads
}

set functions [next_states $::env(LIB_FILES)]
set failures 0

# SCAN FLOPS
set flops 0
foreach cell [get_cells -hierarchical *] {
  set master [master_of $cell]
  if { ![string match SDF* $master] } {
    continue
  }
  incr flops
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  set value [sta::pin_sim_logic_value $enable]
  if { $value != "0" } {
    puts "FAIL [get_full_name $enable] is $value in functional mode, not 0"
    incr failures
    continue
  }
  if { ![dict exists $functions $master] } {
    puts "FAIL no next-state function for $master"
    incr failures
    continue
  }
  # The state may be held inverted, so the next state must follow D, one way or the other, and never SI.
  set function [dict get $functions $master]
  set low [evaluate $function [dict create SE 0 SI 0 D 0]]
  set high [evaluate $function [dict create SE 0 SI 0 D 1]]
  if { $low == $high || [evaluate $function [dict create SE 0 SI 1 D 0]] != $low \
         || [evaluate $function [dict create SE 0 SI 1 D 1]] != $high } {
    puts "FAIL $master: with SE at 0 the next state $function does not follow D alone"
    incr failures
  }
}
if { $flops == 0 } {
  puts "FAIL no scan flop found in $::env(NETLIST)"
  exit 1
}

# Whether a load pin is a scan input that captures nothing in this mode: an SI pin of a scan flop, or a
# partition's scan_in pin.
proc unused_scan_input { load } {
  if { [get_ports -quiet [get_full_name $load]] != "" } {
    return 0
  }
  set cell [get_cells -of_objects $load]
  set master [master_of $cell]
  set name [get_property $load lib_pin_name]
  if { [string match SDF* $master] } {
    return [expr { $name == "SI" }]
  }
  return [expr { $master in $::env(PARTITIONS) && [string match {scan_in*} $name] }]
}

# LOCKUP LATCHES
set lockups 0
set lockup_loads 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ DLLx*" *] {
  incr lockups
  set reached 0
  foreach load [loads_through_buffers [get_pins -of_objects $cell -filter "direction == output"]] {
    incr reached
    incr lockup_loads
    if { ![unused_scan_input $load] } {
      puts "FAIL lockup [get_full_name $cell] reaches [get_full_name $load], which is no scan input"
      incr failures
    }
  }
  if { $reached == 0 } {
    puts "FAIL lockup [get_full_name $cell] reaches no pin"
    incr failures
  }
}

# SCAN INPUTS OF THIS LEVEL
# A partition's scan inputs must reach SI pins alone, so that the top's lockups capture nothing there.
set inputs 0
foreach port [get_ports -quiet scan_in*] {
  incr inputs
  foreach load [loads_through_buffers $port] {
    if { ![unused_scan_input $load] } {
      puts "FAIL scan input [get_full_name $port] reaches [get_full_name $load], which is no scan input"
      incr failures
    }
  }
}

puts "scan flops: $flops, lockups: $lockups reaching $lockup_loads pins, scan inputs: $inputs, failures: $failures"
if { $failures > 0 } {
  puts "FUNCTIONAL CUT PROOF FAILED"
  exit 1
}
puts "FUNCTIONAL CUT PROOF PASSED"
