# SESSION INPUTS
proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_layout {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
}

# Nets with a load that the SPEF left without parasitics. A driver without loads, such as an unread input
# or a spare output, has no wire in the SPEF and counts for nothing here.
proc unannotated_nets {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend found $name
    }
  }
  return $found
}
