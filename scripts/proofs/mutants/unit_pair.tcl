# ORIGINAL AND MUTATED UNIT SIDE BY SIDE
# Sourced by Yosys in each proof's script, with UNIT_TOP, UNIT_FILES, BOXES, CUTS and PROBES from the
# unit's configuration. A cut instance's pins become ports of the unit named <short name>_<pin>.

proc box_pins { files } {
  set pins {}
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {-> name body} [regexp -all -inline {module\s+(\w+)\s*\(([^;]*)\);} $text] {
      set names {}
      foreach {-> pin} [regexp -all -inline {(?:input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)} $body] {
        lappend names $pin
      }
      dict set pins $name $names
    }
  }
  return $pins
}

proc elaborate { root suffix } {
  set top $::env(UNIT_TOP)
  set files $::env(BOXES)
  foreach file $::env(UNIT_FILES) {
    lappend files [file join $root $file]
  }
  yosys read_slang --top $top {*}$files
  yosys hierarchy -top $top
  set pins [box_pins $::env(BOXES)]
  foreach {instance type name} $::env(CUTS) {
    set cell "$top/c:[string map {\[ \\\[ \] \\\]} $instance]"
    yosys select -assert-count 1 $cell "$top/t:$type" %i
    yosys expose -evert $cell
    yosys cd $top
    foreach pin [dict get $pins $type] {
      yosys rename "$instance.$pin" "${name}_$pin"
    }
    yosys cd ..
  }
  if { [info exists ::env(PROBES)] } {
    foreach wire $::env(PROBES) {
      yosys select -assert-count 1 "$top/w:$wire"
      yosys expose "$top/w:$wire"
      yosys cd $top
      yosys rename $wire "probe_[string map {. _} $wire]"
      yosys cd ..
    }
  }
  # Every black box must have been cut: one left in the unit would stop the proof.
  foreach type [dict keys [box_pins $::env(BOXES)]] {
    yosys select -assert-none "$top/t:$type"
  }
  yosys rename $top ${top}_$suffix
  yosys design -stash $suffix
}

elaborate $::env(ORIGINAL_ROOT) original
elaborate $::env(MUTANT_ROOT) mutant
yosys design -copy-from original -as $::env(UNIT_TOP)_original $::env(UNIT_TOP)_original
yosys design -copy-from mutant -as $::env(UNIT_TOP)_mutant $::env(UNIT_TOP)_mutant
