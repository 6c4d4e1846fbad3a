# PORT CONSTRAINTS IN A FLAT SESSION
# The top's constraints see each port as a block, so its own crossings and scan cuts are missing from a
# flat session. port_exceptions reads the port's committed SDC inside one copy, where only its path
# exceptions act: clocks, case analysis, port delays, drivers, loads and derates stay the top's. Names of
# cells and pins are taken inside the copy, the port's clk_ch is the copy's clk_chN, and the port's own
# pins become hierarchical pins, which a path can only pass through.

namespace eval ::port_sdc {
  variable prefix ""
  variable channel_clock ""
  variable applied 0
  variable skipped {}

  variable delays {}

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_case_analysis set_timing_derate
                   set_driving_cell set_load set_input_transition set_max_transition set_max_capacitance
                   set_max_fanout} {
    proc $command {args} {}
  }

  # The top's SDC has read the sign-off's SDC procedures already, and port delays are not applied here.
  # Their minimum values are kept, by the copy's pin, for the flat session's budget checks: delays is a
  # dict {pin {input|output {clock ps}}}.
  proc source {file} {}
  proc at_mean_arrival {clock} { return [list -clock $clock] }

  proc port_delay {kind words} {
    variable delays
    set clock ""
    set min 0
    set max 0
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -clock {
          variable channel_clock
          set clock [lindex $words [incr i]]
          set clock [expr {$clock eq "clk_ch" ? $channel_clock : $clock}]
        }
        -min { set min 1 }
        -max { set max 1 }
        -reference_pin - -clock_fall - -add_delay - -network_latency_included - -source_latency_included {
          if {$word eq "-reference_pin"} { incr i }
        }
        default { lappend values $word }
      }
    }
    if {[llength $values] != 2} {
      error "port_exceptions: set_${kind}_delay $words is not read"
    }
    lassign $values delay objects
    if {$min || !$max} {
      foreach object $objects {
        dict set delays [::get_full_name $object] [list $kind $clock $delay]
      }
    }
  }

  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  proc inside {patterns} {
    variable prefix
    return [lmap pattern $patterns { string cat $prefix / $pattern }]
  }

  # Options are passed on, patterns are taken inside the copy; -of_objects lists are objects already.
  proc mapped {command words} {
    set options {}
    set patterns {}
    set objects 0
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -filter - -regexp_filter {
          lappend options $word [lindex $words [incr i]]
        }
        -of_objects {
          lappend options $word [lindex $words [incr i]]
          set objects 1
        }
        default {
          if {[string index $word 0] eq "-"} {
            lappend options $word
          } else {
            lappend patterns {*}$word
          }
        }
      }
    }
    if {$objects} {
      return [$command -quiet {*}$options]
    }
    return [$command -quiet {*}$options [inside $patterns]]
  }

  proc get_cells {args} { mapped ::get_cells $args }
  proc get_pins {args} { mapped ::get_pins $args }
  proc get_nets {args} { mapped ::get_nets $args }
  proc get_ports {args} { mapped ::get_pins $args }

  proc get_clocks {args} {
    variable channel_clock
    set options {}
    set names {}
    foreach word $args {
      if {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        foreach name $word {
          lappend names [expr {$name eq "clk_ch" ? $channel_clock : $name}]
        }
      }
    }
    ::get_clocks -quiet {*}$options $names
  }

  proc is_boundary {object} {
    expr {![catch {get_property $object is_hierarchical} hierarchical] && $hierarchical}
  }

  # A -from or -to on the copy's own pins becomes a -through there. An exception whose list is empty
  # inside the copy is left out, because an empty list would widen it to every path.
  proc exception {command args} {
    variable applied
    variable skipped
    set first {}
    set middle {}
    set tail {}
    set options {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
        set objects [lindex $args [incr i]]
        if {[llength $objects] == 0} {
          lappend skipped "$command $args"
          return
        }
        set boundary [lmap object $objects { expr {[is_boundary $object] ? $object : [continue]} }]
        set inner [lmap object $objects { expr {[is_boundary $object] ? [continue] : $object} }]
        if {[llength $boundary] && [llength $inner]} {
          error "port_exceptions: $command mixes the copy's pins with inner objects"
        }
        if {[llength $boundary] && [string match *from $word]} {
          lappend first -through $boundary
        } elseif {[llength $boundary] && [string match *to $word]} {
          lappend tail -through $boundary
        } else {
          lappend middle $word $objects
        }
      } else {
        lappend options $word
      }
    }
    incr applied
    ::$command {*}$options {*}$first {*}$middle {*}$tail
  }

  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} "exception $command {*}\$args"
  }

  foreach command {set_clock_groups set_disable_timing set_data_check set_clock_gating_check
                   set_sense group_path} {
    proc $command {args} "error \"port_exceptions: $command is not mapped into a copy\""
  }
}

proc port_exceptions {sdc instance channel_clock} {
  set ::port_sdc::prefix $instance
  set ::port_sdc::channel_clock $channel_clock
  set ::port_sdc::applied 0
  set ::port_sdc::skipped {}
  namespace eval ::port_sdc [list ::source $sdc]
  return [list $::port_sdc::applied [llength $::port_sdc::skipped]]
}
