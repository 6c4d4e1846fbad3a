# SCAN INPUT SELECTED IN SHIFT
# The shift constraints cut the functional D pins of scan flops. That holds if, with the shift mode's case
# analysis, every scan flop's SE pin is at 1 and the flop's next state is then its SI pin alone, whatever D
# is. Both are shown here on a netlist: SE by the timer's constant propagation, the next state from the
# flop's Liberty function, evaluated for every value of D and SI.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(SHIFT_SDC)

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

set functions [next_states $::env(LIB_FILES)]
set flops 0
set failures 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { ![string match SDF* $master] } {
    continue
  }
  incr flops
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  set value [sta::pin_sim_logic_value $enable]
  if { $value != "1" } {
    puts "FAIL [get_full_name $enable] is $value in shift, not 1"
    incr failures
    continue
  }
  if { ![dict exists $functions $master] } {
    puts "FAIL no next-state function for $master"
    incr failures
    continue
  }
  # The state may be held inverted, so the next state must follow SI, one way or the other, and never D.
  set function [dict get $functions $master]
  set low [evaluate $function [dict create SE 1 SI 0 D 0]]
  set high [evaluate $function [dict create SE 1 SI 1 D 0]]
  if { $low == $high || [evaluate $function [dict create SE 1 SI 0 D 1]] != $low \
         || [evaluate $function [dict create SE 1 SI 1 D 1]] != $high } {
    puts "FAIL $master: with SE at 1 the next state $function does not follow SI alone"
    incr failures
  }
}

if { $flops == 0 } {
  puts "FAIL no scan flop found in $::env(NETLIST)"
  exit 1
}
puts "scan flops: $flops, with SE not at 1 or D reaching the next state: $failures"
if { $failures > 0 } {
  puts "SHIFT CUT PROOF FAILED"
  exit 1
}
puts "SHIFT CUT PROOF PASSED"
