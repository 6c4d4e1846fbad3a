# ONE STEP FROM A SHARED STATE
# Every flip-flop of both units becomes an input (its Q) and an output (its D), so that one comparison
# of the outputs covers each next state as well. SPLIT names inputs that the two units do not share, and
# TIE inputs held at a value in both.

set top $::env(UNIT_TOP)
set original ${top}_original
set mutant ${top}_mutant

foreach unit [list $original $mutant] {
  yosys dffunmap $unit
  yosys expose -evert-dff "$unit/t:\$dff"
  yosys opt_clean $unit
  yosys select -assert-none "$unit/t:\$*ff*" "$unit/t:\$*latch*" "$unit/t:\$mem*"
}

if { [info exists ::env(SPLIT)] } {
  foreach {port width} $::env(SPLIT) {
    yosys cd $mutant
    yosys rename $port ${port}_mutant
    yosys cd ..
    yosys add -input $port $width $mutant
    yosys add -input ${port}_mutant $width $original
  }
}

yosys miter -equiv -flatten -make_assert $original $mutant step_miter

if { [info exists ::env(TIE)] } {
  foreach {port value} $::env(TIE) {
    yosys connect -set in_$port $value step_miter
    yosys delete -port step_miter/in_$port
  }
}
