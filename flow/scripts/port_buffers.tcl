# INPUT BUFFERS
# An input that meets logic other than a register gets one buffer beside its pin, so that its load and
# delay don't depend on the logic behind it. Registered inputs stay unbuffered, since their flop is
# placed beside the pin. Clocks and the scan enable have trees of their own. Timing repair would take
# the buffers out again as needless, so they are kept by dont_touch.
set block [ord::get_db_block]
set buffer_master BUFx4_ASAP7_75t_R
set skipped {clk_core clk_ch scan_clk scan_en}

proc is_register_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI} }]
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getName] in $skipped || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if { ![is_register_pin $iterm] } {
      set meets_logic 1
    }
  }
  if { $meets_logic } {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_master \
      -buffer_name port_buffer -net_name port_net]
    $buffer setDoNotTouch 1
    incr buffered
  }
}
puts "Input buffers inserted: $buffered"
