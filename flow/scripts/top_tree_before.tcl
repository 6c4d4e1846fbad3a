# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the ports' macro tree, apart from the registers. Their clock
# pins are taken off the core clock here and joined to the register tree's leaves once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^fakeram} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { [$clock_pin getNet] != "NULL" } {
    lappend ::sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "SRAM clock pins taken off the core clock: [llength $::sram_clock_pins]"

# PORT SCAN CLOCK PINS
# Each port's scan_clk pin takes the core root's output. It is taken off here, so that the tree builder
# sees only the clk_core pins, and joined after the tree to the net of its own port's clk_core pin.
set ::port_scan_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "channel_port" } {
    continue
  }
  set scan_clock_pin [$inst findITerm scan_clk]
  if { [$scan_clock_pin getNet] != "NULL" } {
    lappend ::port_scan_clock_pins [$inst getName]
    $scan_clock_pin disconnect
  }
}
puts "Port scan clock pins taken off the core clock: [llength $::port_scan_clock_pins]"

# SCAN CLOCK
# The functional SDC has no scan_clk, so placement buffers its net as data. In one layout that chain of
# inverters clocked the lockups 1.4 ns late in shift. The repeaters come out here, and the flow declares
# the clock, so that its net gets a tree of its own.
set block [ord::get_db_block]
set scan_clock_net [[$block findBTerm scan_clk] getNet]
set repeaters {}
set sinks {}
set nets [list [list $scan_clock_net 0]]
while { [llength $nets] } {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master_name] } {
      lappend repeaters $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [string match INV* $master_name] }]]
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
}
if { [lsearch -index 1 $sinks 1] >= 0 } {
  utl::error FLW 130 "A load of scan_clk takes it inverted; its repeaters stay."
}
# The stitch keeps its lockups untouched, so each is freed for the move alone.
foreach sink $sinks {
  set iterm [lindex $sink 0]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $scan_clock_net
  $inst setDoNotTouch $kept
}
foreach inst $repeaters {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "scan_clk repeaters taken out: [llength $repeaters], loads joined to its port: [llength $sinks]"

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -asynchronous -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core pclk clk_ch*}] ;# the scan clock runs in shift alone
