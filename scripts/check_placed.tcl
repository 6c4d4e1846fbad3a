# LAYOUT, LIBRARIES AND CONSTRAINTS
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set misses 0
proc check { ok what } {
  puts [format "%-4s %s" [expr { $ok ? "ok" : "MISS" }] $what]
  if { !$ok } {
    incr ::misses
  }
}

# The timer only warns for an object that an SDC line names and the design lacks, so the Makefile
# fails the run on those warnings in this log.
set sdc_errors [catch { read_sdc $::env(SDC_FILE) } sdc_message]
check [expr { !$sdc_errors }] "constraints read without error $sdc_message"

# SUPPLIES
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr { [llength $unpowered] == 0 }] "every supply pin on a net ([llength $unpowered] not: [lrange $unpowered 0 4])"
foreach net {VDD VSS} {
  set found [$block findNet $net]
  check [expr { $found != "NULL" && [llength [$found getITerms]] > 0 }] "supply net $net connects cells"
}

# MACROS
set die [$block getDieArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }]
  if { ![$inst isPlaced] || !$inside || [$inst getOrient] ni {R0 MY MX R180} } {
    lappend bad_macros [$inst getName]
  }
}
check [expr { [llength $bad_macros] == 0 }] "every macro placed inside the die without a turn ([llength $bad_macros] not)"

# PLACEMENT
set placement_errors [catch { check_placement } placement_message]
check [expr { !$placement_errors }] "placement legal $placement_message"

# ENDPOINTS
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained_lines [llength [lsearch -all -regexp [split $report "\n"] {\S}]]
check [expr { $unconstrained_lines == 0 }] "no unconstrained endpoint or unclocked register ($unconstrained_lines report lines)"
if { $unconstrained_lines > 0 } {
  puts [join [lrange [split $report "\n"] 0 20] "\n"]
}

puts "[$block getName]: $misses missed"
exit $misses
