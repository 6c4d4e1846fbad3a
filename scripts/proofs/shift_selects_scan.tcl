# SCAN INPUT SELECTED IN SHIFT
# The shift constraints cut the functional D pins of scan flops. That holds if, with the shift mode's case
# analysis, every scan flop's SE pin is at 1 and the flop's next state is then its SI pin alone, whatever D
# is, and every clock gate is held open by its test enable. At the top the cuts at the partitions' pins
# need the partition boundary check below as well. Both are shown here on a netlist: SE by the timer's constant propagation, the next state from the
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

# CLOCK GATES
# A clock gate's enable is no D pin and is not cut, but paths into a partition's inputs are cut at the top
# and may end there. A gate of the class latch_posedge_precontrol passes every clock edge while its test
# enable SE is 1, whatever its enable ENA is, so SE must be at 1 at each.
proc gate_classes { files } {
  set classes {}
  foreach file $files {
    if { [string match *.gz $file] } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach chunk [lrange [split [string map {"cell (" "\x01"} $text] "\x01"] 1 end] {
      if { [regexp {^(ICG[A-Za-z0-9_]+)\)} $chunk -> cell] \
             && [regexp {clock_gating_integrated_cell : ([a-z_]+)} $chunk -> class] } {
        dict set classes $cell $class
      }
    }
  }
  return $classes
}

set classes [gate_classes $::env(LIB_FILES)]
set gates 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { ![string match ICG* $master] } {
    continue
  }
  incr gates
  if { ![dict exists $classes $master] || [dict get $classes $master] != "latch_posedge_precontrol" } {
    puts "FAIL $master is not a clock gate of the class latch_posedge_precontrol"
    incr failures
    continue
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  set value [sta::pin_sim_logic_value $enable]
  if { $value != "1" } {
    puts "FAIL [get_full_name $enable] is $value in shift, not 1"
    incr failures
  }
}
puts "clock gates: $gates"

# PARTITION BOUNDARY
# At the top the shift constraints cut every path into a partition's functional inputs and every path
# through its functional outputs (PARTITION_PINS names them; the scan pins are timed). That holds if a partition's view has no arc from an input to an output, so that those paths end
# at the partition's own flops and gates (held to the above by the partition's own proof), and if its
# outputs reach only the D pins of scan flops and the enables of clock gates here, or no pin at all.
proc has_combinational_arc { files cell } {
  foreach file $files {
    if { [string match *.gz $file] } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach chunk [lrange [split [string map {"cell (" "\x01"} $text] "\x01"] 1 end] {
      if { [string match "$cell)*" $chunk] || [string match "\"$cell\")*" $chunk] } {
        return [expr { [string first "timing_type : combinational" $chunk] >= 0 }]
      }
    }
  }
  return -1
}

set partition_outputs 0
set partition_ends 0
if { [info exists ::env(PARTITIONS)] } {
  foreach partition $::env(PARTITIONS) {
    set arc [has_combinational_arc $::env(LIB_FILES) $partition]
    if { $arc != 0 } {
      puts "FAIL the view of $partition [expr { $arc < 0 ? "was not found" : "has an arc from an input to an output" }]"
      incr failures
    }
    foreach cell [get_cells -filter "ref_name == $partition" *] {
      set outputs [get_pins -of_objects $cell -filter "direction == output && lib_pin_name =~ $::env(PARTITION_PINS)"]
      incr partition_outputs [llength $outputs]
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        incr partition_ends
        if { [get_ports -quiet [get_full_name $end]] != "" } {
          puts "FAIL [get_full_name $cell] reaches the output [get_full_name $end]"
          incr failures
          continue
        }
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $end]] name]
        set name [get_property $end lib_pin_name]
        if { [get_property $end direction] == "output" } {
          if { [llength [get_pins -of_objects [get_nets -of_objects $end]]] > 1 } {
            puts "FAIL [get_full_name $cell] reaches [get_full_name $end], an output with loads"
            incr failures
          }
        } elseif { !([string match SDF* $master] && $name == "D") && !([string match ICG* $master] && $name == "ENA") } {
          puts "FAIL [get_full_name $cell] reaches [get_full_name $end] of $master"
          incr failures
        }
      }
    }
  }
  puts "partition outputs: $partition_outputs, reaching $partition_ends endpoints"
}
puts "scan flops: $flops, with SE not at 1 or D reaching the next state, or a gate not held open: $failures"
if { $failures > 0 } {
  puts "SHIFT CUT PROOF FAILED"
  exit 1
}
puts "SHIFT CUT PROOF PASSED"
