source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/hold_classes.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)
file mkdir $results

# LAYOUT AND PARASITICS
read_libraries
read_layout
set level [[ord::get_db_block] getName]
read_spef $::env(SPEF)

# CONSTRAINTS
# The SDC places port delays at the mean arrival of the built tree, and set_load in the SDC leaves the
# loads timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  error "[llength $unannotated] nets with loads have no parasitics in $::env(SPEF): [lrange $unannotated 0 4]"
}

# WORST HOLD BY CLASS
proc worst {option pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  set paths [find_timing_paths -path_delay min $option $pins -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set rows {}
set all [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {[llength $all] == 0} {
  error "no hold path timed in $level $mode $corner"
}
lappend rows [list all [get_property [lindex $all 0] slack] [get_full_name [get_property [lindex $all 0] endpoint]]]
dict for {class ends} [class_pins] {
  lassign $ends from to
  set found {}
  foreach candidate [list [worst -from $from] [worst -to $to]] {
    if {[llength $candidate] && ([llength $found] == 0 || [lindex $candidate 0] < [lindex $found 0])} {
      set found $candidate
    }
  }
  if {[llength $found]} {
    lappend rows [list $class {*}$found]
  } else {
    lappend rows [list $class - "no timed path"]
  }
}

set handle [open $results/hold.$level.$mode.$corner.tsv.part w]
foreach row $rows {
  lassign $row class slack endpoint
  puts $handle [join [list $level $mode $corner $class \
    [expr {$slack eq "-" ? "-" : [format %.1f $slack]}] $endpoint] "\t"]
}
close $handle
file rename -force $results/hold.$level.$mode.$corner.tsv.part $results/hold.$level.$mode.$corner.tsv
