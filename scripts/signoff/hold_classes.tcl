# PATH CLASSES
# scan: into a scan input or a lockup latch. macro: from or into an SRAM. boundary: from or into a port
# of the level or a pin of a hardened port. internal: between the level's own registers alone. A path in
# several classes counts in each for slack. A hold buffer counts once, in the first class of that order
# that its logic cone reaches, traced through combinational cells to registers, blocks and ports.

proc sequential {master} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

proc sink_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match DLLx* [$master getName]]} {
    return scan
  }
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "channel_port" ? "boundary" : "macro"}]
  }
  return internal
}

proc driver_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "channel_port" ? "boundary" : "macro"}]
  }
  return internal
}

# Walks from inst forward to the register, block and port pins that it reaches through combinational
# cells, and backward to those that reach it. The groups of the level's ports and of the block pins in
# the cone go into the variable named by groups_name, where one is given.
proc buffer_class {inst pattern {groups_name ""}} {
  if {$groups_name ne ""} {
    upvar 1 $groups_name groups
  }
  set groups {}
  set found {}
  set seen [dict create [$inst getName] 1]
  set forward [list $inst]
  while {[llength $forward]} {
    set current [lindex $forward 0]
    set forward [lrange $forward 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend found boundary
        lappend groups {*}[lmap bterm [$net getBTerms] { port_group $bterm }]
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [sequential $master]} {
          lappend found [sink_class $sink]
          if {[$master isBlock]} {
            lappend groups [pin_group $sink]
          }
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend forward $next
        }
      }
    }
  }
  set backward [list $inst]
  while {[llength $backward]} {
    set current [lindex $backward 0]
    set backward [lrange $backward 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend found boundary
        lappend groups {*}[lmap bterm [$net getBTerms] { port_group $bterm }]
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set previous [$driver getInst]
        set master [$previous getMaster]
        if {[$master isBlock] || [sequential $master]} {
          lappend found [driver_class $driver]
          if {[$master isBlock]} {
            lappend groups [pin_group $driver]
          }
        } elseif {![dict exists $seen [$previous getName]]} {
          dict set seen [$previous getName] 1
          lappend backward $previous
        }
      }
    }
  }
  set groups [lsort -unique $groups]
  foreach class {scan macro boundary} {
    if {$class in $found} {
      return $class
    }
  }
  return internal
}

# The group of a level port by its name's prefix and its direction, such as "core_* inputs", and of a
# block's pin, such as "channel_port core_* outputs"
proc name_group {name direction} {
  set prefix [expr {[regexp {^([A-Za-z]+)_} $name -> head] ? "${head}_*" : $name}]
  return "$prefix [expr {$direction eq "OUTPUT" ? "outputs" : "inputs"}]"
}

proc port_group {bterm} {
  name_group [$bterm getName] [$bterm getIoType]
}

proc pin_group {iterm} {
  set mterm [$iterm getMTerm]
  return "[[$mterm getMaster] getName] [name_group [$mterm getName] [$mterm getIoType]]"
}

# Start and end pins of each class, for the timer
proc class_pins {} {
  set scan {}
  foreach pin [all_registers -data_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SI" || [string match DLLx* [get_property $cell ref_name]]} {
      lappend scan $pin
    }
  }
  set macro_from {}
  set macro_to {}
  set block_from {}
  set block_to {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[get_property $cell ref_name] eq "channel_port"} {
      lappend block_from {*}$outputs
      lappend block_to {*}$inputs
    } else {
      lappend macro_from {*}$outputs
      lappend macro_to {*}$inputs
    }
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_sources ? [continue] : $port} }]
  dict create scan [list {} $scan] macro [list $macro_from $macro_to] \
    boundary [list [concat $inputs $block_from] [concat [all_outputs] $block_to]]
}
