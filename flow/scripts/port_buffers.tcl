# PORT BUFFERS
# Every input gets a buffer, so that its load and delay don't depend on the logic behind it. A registered
# input once stayed unbuffered, its flop placed beside the pin, and hold repair put a buffer there in any
# case; with the core_* inputs' minimum delay some of them need none, and sign-off asks for a buffer at
# every port. The mission clocks and the scan enable have trees of their own, while scan_clk
# meets both root muxes and is buffered like any input. The hook runs after the chains are stitched,
# because a chain's end shares its flop's output with the logic. Timing repair would take the buffers
# out again as needless, so they are kept by dont_touch.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set skipped {clk_core clk_ch scan_en}

proc pin_location { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getName] in $skipped || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set loads {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }

  # INPUTS
  if { [$bterm getIoType] == "INPUT" } {
    if { [llength $loads] } {
      set buffer [insert_buffer -net [$net getName] -buffer_cell [$buffer_master getName] \
        -buffer_name port_buffer -net_name port_net]
      $buffer setDoNotTouch 1
      incr buffered
    }
    continue
  }

  # OUTPUTS
  # An output driven by a buffer or an inverter, or by a register that serves the pin alone, needs no
  # buffer. A gate that serves the pin alone, such as a reset gate, gets one. Where a register also feeds
  # logic from the pin's net, as at a chain's end, the buffer takes the pin's net over and the logic keeps
  # the old one.
  if { $driver == "NULL" } {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if { [regexp {^(BUF|INV|HB)} [$driver_master getName]]
       || ([llength $loads] == 0 && [$driver_master isSequential]) } {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[string map {[ _ ] {}} $name]"]
  set pin_net [odb::dbNet_create $block "port_net_[string map {[ _ ] {}} $name]"]

  # A net named after its port is the port in the written netlist, so the driver's net gets a name of
  # its own, or the buffer would drive its own input there.
  if { [$net getName] == $name } {
    $net rename "port_driver_[string map {[ _ ] {}} $name]"
  }
  $bterm disconnect
  $bterm connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $buffer setLocation {*}[pin_location $bterm]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
global_connect
puts "Port buffers inserted: $buffered"
