# PORT BUFFERS
# Sign-off wants a buffer at every port that switches, and timing repair can fold the one behind an
# input into the logic it rebuilds. Each port that has lost its buffer gets a new one, kept from later
# repairs. Clock ports have the tree's root buffer, and a port that meets only a block needs none.
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set ::port_buffers_added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set cells 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      incr cells
    }
    if { [is_repeater [$iterm getInst]] } {
      set buffered 1
    }
  }
  if { $buffered || $cells == 0 } {
    continue
  }
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  puts "[$bterm getName] buffered again"
  incr ::port_buffers_added
}
