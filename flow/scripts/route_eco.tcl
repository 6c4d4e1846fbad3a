# HOLD ECO
# Sign-off reads hold from wires extracted after detailed routing, a few picoseconds worse at FF than
# the repair after global routing saw. The last misses are repaired here on the routed database, with
# extracted parasitics, and only the nets that the repair touched are routed again.
set block [ord::get_db_block]
source $::env(ECO_CONSTRAINTS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The timer takes the extracted wires only once they are read back, and would otherwise repair against
# the placement's estimates, which read hold at FF up to 22 ps better than sign-off did. Each corner
# reads them on its own, since one read leaves the fast corner apart from sign-off's.
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# A hold buffer may drive a long net on its own, so slew and load are repaired after it, with 15% in
# hand, since sign-off read slews 2% over those of this extraction.
repair_design -slew_margin 15 -cap_margin 15 -verbose
detailed_placement

# A net is routed again where one of its cells is new or has moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
