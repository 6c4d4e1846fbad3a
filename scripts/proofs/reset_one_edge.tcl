# HANDSHAKE FLOPS TAKE A RESET AT ONE EDGE
# A synchronized reset asserts between clock edges and reaches the D pins of its domain's flops at
# different times, so at the first edge after it some flops can take it and others not. Where the flops
# of a handshake that another domain watches can split like that, the far side can see a toggle without
# its answer. Shown here on the register block for both resets that assert between edges (core_reset_n
# at the block's pin, apb_presetn through the APB reset synchronizer): every flop is opened into a free
# present state and a next state, and the next state of each handshake flop must be the same whether the
# reset has reached it or not, in every state and for every input. Only the reset synchronizers and the
# core-side registers, which the APB side reads through an answer alone, may take it directly.
# Run from the top of the repository as RTL_ROOT=DIR OUT=DIR yosys -c scripts/proofs/reset_one_edge.tcl,
# with DIR holding rtl/. The last line is the verdict, and yosys exits 1 when a flop can split.
set files {}
foreach file {rtl/lib/reset_sync.sv rtl/lib/sync_2ff.sv rtl/top/register_apb.sv rtl/top/register_block.sv
              rtl/top/register_core.sv rtl/top/register_table.sv} {
  lappend files [file join $::env(RTL_ROOT) $file]
}
file mkdir $::env(OUT)

# OPEN EVERY FLOP
# The APB reset synchronizer is cut out, so that its output, which falls between edges, and its clocked
# copy become free inputs.
yosys read_slang --top register_block --blackboxed-module reset_sync {*}$files
yosys hierarchy -top register_block
yosys proc
yosys flatten
yosys expose -evert t:reset_sync
yosys cd register_block
yosys rename -hide w:pclk_reset_n
yosys rename u_pclk_reset.reset_n_sync pclk_reset_n
yosys cd ..
yosys dffunmap
yosys opt_clean
yosys rename -hide w:* t:\$dff %x:+\[Q\] w:* %i i:* %u o:* %u %d
yosys opt_clean -purge
yosys expose -evert-dff

# HANDSHAKE FLOPS
set handshake {u_core.acknowledge_toggle.d u_core.access_valid.d u_core.answered.d u_core.response_*.d
               u_core.held_*.d u_apb.*.d apb_p*.d u_*_sync.*.d}
set selection {}
foreach pattern $handshake {
  lappend selection "o:$pattern"
}
yosys tee -q -o $::env(OUT)/handshake.txt select -list {*}$selection
set channel [open $::env(OUT)/handshake.txt]
set flops [lsort -unique [lmap line [split [string trim [read $channel]] "\n"] {lindex [split $line /] end}]]
close $channel
if {![llength $flops]} {
  puts "RESET EDGE PROOF UNDECIDED: no handshake flop found in the register block"
  exit 2
}

# The prover takes no dots in a name.
yosys cd register_block
foreach flop $flops {
  yosys rename $flop [string map {. _} $flop]
}
yosys cd ..
set selection [lmap flop $flops {string cat o:[string map {. _} $flop]}]
yosys design -save open

# BOTH ARRIVALS OF EACH RESET
set split {}
foreach reset {core_reset_n pclk_reset_n} {
  yosys design -load open
  foreach {copy level} {reached 0 pending 1} {
    yosys copy register_block $copy
    yosys cd $copy
    yosys delete -port w:$reset
    yosys connect -set $reset 1'b$level
    yosys rename -hide w:$reset
    yosys select -set handshake {*}$selection
    yosys delete -port o:* @handshake %d
    yosys cd ..
  }
  yosys miter -equiv -flatten -make_outputs -ignore_gold_x reached pending miter
  yosys hierarchy -top miter
  foreach flop $flops {
    set name [string map {. _} $flop]
    yosys tee -q -o $::env(OUT)/sat.log sat -prove gold_$name gate_$name miter
    set channel [open $::env(OUT)/sat.log]
    set answer [read $channel]
    close $channel
    if {![string match "*no model found: SUCCESS!*" $answer]} {
      lappend split "$flop ($reset)"
    }
  }
}

if {[llength $split]} {
  puts "RESET EDGE PROOF FAILED: these handshake flops can take a reset one edge apart: [join $split {, }]"
  exit 1
}
puts "RESET EDGE PROOF PASSED: [llength $flops] handshake flops of the register block take each reset\
  at one edge"
