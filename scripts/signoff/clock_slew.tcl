source [file dirname [info script]]/session.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

# LAYOUT AND PARASITICS
read_libraries
read_layout
set level [[ord::get_db_block] getName]
read_spef $::env(SPEF)

# CONSTRAINTS
# Each clock-path transition limit is noted as the SDC sets it, so that whatever form the SDC gives it
# in, the timer's reading counts.
set limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lmap word $args { expr {[string is double -strict $word] ? $word : [continue]} }] 0]
    set objects [lindex $args end]
    set clocks [expr {[llength $objects] && ![catch {get_property [lindex $objects 0] period}] ? $objects : [all_clocks]}]
    foreach clock $clocks {
      lappend ::limits [get_full_name $clock] $value
    }
  }
  sdc_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_max_transition {}
rename sdc_max_transition set_max_transition
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set lines {}
proc item {ok text} {
  lappend ::lines [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
}

set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  item 0 "$level $mode $corner: [llength $unannotated] nets with loads have no parasitics: [lrange $unannotated 0 4]"
}

if {[llength $limits] == 0} {
  item 1 "$level $mode $corner: [file tail $::env(SDC)] sets no clock-path transition limit, so there is none to measure"
} else {
  # CLOCK PINS
  # Every pin that carries a limited clock counts: tree buffers, gates, muxes and register clock pins.
  set limit_of [dict create]
  foreach {clock value} $limits {
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
      dict set limit_of $clock $value
    }
  }
  set worst [dict create]
  foreach pin [concat [get_pins */*] [get_ports *]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {![dict exists $limit_of $name]} {
        continue
      }
      dict incr counted $name
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
    }
  }
  dict for {clock limit} $limit_of {
    if {![dict exists $worst $clock]} {
      item 0 "$level $mode $corner $clock: no clock pin found to measure"
      continue
    }
    lassign [dict get $worst $clock] slew pin
    item [expr {$slew <= $limit}] [format "%s %s %s %s: slew %.1f ps at %s, worst of %d clock pins (at most %s)" \
      $level $mode $corner $clock $slew $pin [dict get $counted $clock] $limit]
  }
}

puts [join $lines "\n"]
set handle [open $::env(RESULT) w]
puts $handle [join $lines "\n"]
close $handle
