Honolulu-TME integration notes
==============================

``honolulu_tme`` is handed to the chip as a hardened block: an L of 440 um with the north-east quarter
left to the CXL controller, eight hardened ``channel_port`` blocks inside it and 24 SRAMs. The pins,
registers and ordering rules are in the Honolulu-TME interface, and the floorplan, clocking and sizes
in the Honolulu-TME plan. These notes give what the chip needs to place, route, balance and test the
block. Every figure comes from the release run of release 1.5, ``make signoff`` in a fresh clone of
commit ada5440 (runs signoff-port-12 and signoff-top-14), and from ``make clock-insertion`` on its build, unless it names another run.

Release 1.5
-----------

Release 1.5 builds both levels again from the RTL of release 1.4, with one change to the top's clock
tree at its SRAMs. The pins, the registers, the outline, the port's layout and its timing views are those
of release 1.4. For the chip:

* every sink of ``clk_core``, the SRAM clock pins included, sees at most 566.1 ps of insertion at SS,
  within 85.2 ps of the others (Clocks, below); in release 1.4 the SRAM clock pins reached 600.4 ps.

What release 1.4 brought stands:

* with all host demand on the four ports of one tier and swaps back to back, the block accepts 999
  host requests per 1,000 cycles, where release 1.3 accepted 985 to 986;
* ``LOST_N`` can count up to 12 demand requests that a port held when its channel reset started, where
  it could count 8.

What release 1.3 brought stands:

* the register map is that of release 1.2, with ``SWAP_MAX`` at 0x02C (Honolulu-TME interface,
  Registers). Software that polls ``SWAP_CYCLES`` to size its migration budget can read ``SWAP_MAX``
  instead and miss no slow swap between polls. An APB reset does not clear it, but a read that an APB
  reset abandons after the core side took it has cleared it, so firmware treats an APB reset as a read
  of ``SWAP_MAX``;
* ``host_req_ready``, ``apb_pready`` and ``apb_pslverr`` are each a register ANDed with a synchronized
  reset, and so are ``chN_req_valid``, ``chN_wd_valid`` and ``chN_rd_ready`` inside their port. Each is
  low from the assertion of its reset. The timing views therefore hold arcs from ``rst_core_n``,
  ``apb_presetn`` and ``rst_chN_n`` to these outputs, which the block's constraints bound with the
  reset's ``set_max_delay`` (941 ps, 10 ns and 1,250 ps from the pin);
* after a burst of candidates set aside, a candidate that can be swapped may start up to 256 core
  cycles late, and ``REFUSE_COUNT`` rises by at most 3 plus one every 256 core cycles (Honolulu-TME
  plan, Selection).

Views
-----

``make views`` copies the hand-off views of both levels into ``build/views/LEVEL``, from the databases
that sign-off judged, and redoes no stage of the flow:

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
   * - ``LEVEL.gds``
     - the final layout, with the ports' and SRAMs' layouts merged in at the top
   * - ``LEVEL.lef``
     - the abstract: outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, each written in a session with that corner alone, from the
       functional constraints without their input driver
   * - ``LEVEL.v``
     - the final netlist, with scan and the clock trees
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the parasitics that sign-off extracted for each corner. ASAP7 has one set of RC rules, so the
       three files are equal.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of functional mode and of scan shift, which take ``at_mean_arrival`` from the
       sign-off command's SDC procedures
   * - ``README``
     - the sign-off verdict of the level and the commit of the views

The top's timing views count every arc from its clock pins, with the top's own clock trees inside the
arc. The port's views count the ``clk_ch`` arcs from the mean arrival at the port's channel registers,
because the top's channel budgets count from there, and raise the hold arcs of the ``core_*`` inputs to
the top's promise (Clocks, below). They are meant for building the top, not for a chip, and their
``README`` says so.

Layers
------

The top routes on M2 to M7 and the ports on M2 to M5, with M1 and M2 rails. The supply pins of the
block are its M7 straps, ``VDD`` and ``VSS``, every 10.8 um, and the chip's grid joins them from
above. The chip may route over the block on M8 and above, and on no layer from M1 to M7. The notch
belongs to the chip and lies outside the block's outline.

The hand-off LEF says so: the timer's abstract closes every layer over the whole square, so ``make
views`` redraws its obstructions over the L alone, on M1 to M7 and the device layers, and leaves M8, M9
and the notch open (``scripts/lef_outline.py``). ``SIZE`` stays the 440 um square, because a LEF macro
has a rectangular outline.

Pins
----

The pins by interface, from the LEF of release 1.1, with the L as the outline. Releases 1.3 to 1.5
place their pins with the same script, and the table was not written again from their LEFs. Spans run along the edge, x on the
south and north edges and y on the west and east edges. The host pins, ``clk_core`` and ``rst_core_n``
stop 0.1 um short of the notch's edges, because the top's router keeps the notch as an obstruction
and a pin that ended on it would break the end-of-line spacing. The chip's wire to each of them must
reach 0.1 um inside the outline.

.. The table below is the output of make pin-table (scripts/pin_table.py) on the hand-off LEF that make
   views wrote in the release run of commit 6bf3656. It was not written again for releases 1.3 to 1.5, whose
   pin script and top ports are those of that release; that the pins stand where they stood was not
   checked.

.. Generated by scripts/pin_table.py from build/views/honolulu_tme/honolulu_tme.lef (MACRO honolulu_tme).

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Span (um)
   * - ``apb_*``
     - 88
     - north
     - M5
     - x 51.552 to 59.928
   * - ``ch0_*``
     - 620
     - south
     - M5
     - x 84 to 143.64
   * - ``ch1_*``
     - 620
     - south
     - M5
     - x 163.008 to 222.648
   * - ``ch2_*``
     - 620
     - south
     - M5
     - x 242.112 to 301.752
   * - ``ch3_*``
     - 620
     - south
     - M5
     - x 321.12 to 380.76
   * - ``ch4_*``
     - 620
     - west
     - M4
     - y 4.512 to 64.152
   * - ``ch5_*``
     - 620
     - west
     - M4
     - y 81.312 to 140.952
   * - ``ch6_*``
     - 620
     - west
     - M4
     - y 158.112 to 217.752
   * - ``ch7_*``
     - 620
     - west
     - M4
     - y 234.912 to 294.552
   * - ``host_*``
     - 48
     - east (notch), 0.1 inside
     - M4, M6
     - y 220.512 to 225.312
   * - ``host_*``
     - 50
     - north (notch), 0.1 inside
     - M5, M7
     - x 220.704 to 226.848
   * - ``clk_ch0``
     - 1
     - south
     - M5
     - x 118.08 to 118.104
   * - ``clk_ch1``
     - 1
     - south
     - M5
     - x 197.088 to 197.112
   * - ``clk_ch2``
     - 1
     - south
     - M5
     - x 276.192 to 276.216
   * - ``clk_ch3``
     - 1
     - south
     - M5
     - x 355.2 to 355.224
   * - ``clk_ch4``
     - 1
     - west
     - M4
     - y 30.048 to 30.072
   * - ``clk_ch5``
     - 1
     - west
     - M4
     - y 106.848 to 106.872
   * - ``clk_ch6``
     - 1
     - west
     - M4
     - y 183.648 to 183.672
   * - ``clk_ch7``
     - 1
     - west
     - M4
     - y 260.448 to 260.472
   * - ``clk_core``
     - 1
     - north (notch), 0.1 inside
     - M5
     - x 220.512 to 220.536
   * - ``pclk``
     - 1
     - north
     - M5
     - x 51.36 to 51.384
   * - ``scan_clk``
     - 1
     - north
     - M5
     - x 72.96 to 72.984
   * - ``apb_presetn``
     - 1
     - north
     - M5
     - x 51.456 to 51.48
   * - ``rst_ch0_n``
     - 1
     - south
     - M5
     - x 117.984 to 118.008
   * - ``rst_ch1_n``
     - 1
     - south
     - M5
     - x 196.992 to 197.016
   * - ``rst_ch2_n``
     - 1
     - south
     - M5
     - x 276.096 to 276.12
   * - ``rst_ch3_n``
     - 1
     - south
     - M5
     - x 355.104 to 355.128
   * - ``rst_ch4_n``
     - 1
     - west
     - M4
     - y 30.144 to 30.168
   * - ``rst_ch5_n``
     - 1
     - west
     - M4
     - y 106.944 to 106.968
   * - ``rst_ch6_n``
     - 1
     - west
     - M4
     - y 183.744 to 183.768
   * - ``rst_ch7_n``
     - 1
     - west
     - M4
     - y 260.544 to 260.568
   * - ``rst_core_n``
     - 1
     - north (notch), 0.1 inside
     - M7
     - x 220.608 to 220.64
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 66
     - north
     - M5
     - x 73.056 to 79.32
   * - ``VDD``, ``VSS``
     - 2
     - over the block
     - M7
     - straps

Each ``chN_*`` group faces its controller. Ports 0 to 3 are on the south edge (M5) and ports 4 to 7
on the west edge (M4), and each ``clk_chN`` and ``rst_chN_n`` stands among its group's pins.

Clocks
------

The clocks are asynchronous to each other, and every crossing between them is synchronized inside the
block. ``clk_core`` enters on the notch's inner edge and reaches every core flop and SRAM of the hierarchy,
each ``clk_chN`` enters beside its channel's pins and has a tree inside its port, and ``pclk`` serves
the register block alone. In shift, ``scan_clk`` reaches every flop through the root muxes.

The insertion delays below are the rising clock's arrival at the sinks of its tree, from an ideal edge
at the pin driven by a BUFx4, with propagated trees and without the OCV derates. A tree's sinks are
its flops, its latches (the scan lockups) and the SRAM clock pins on it; a clock gate passes the tree
on to its registers. They were read flat
across both levels (``make clock-insertion``, ``scripts/signoff/clock_insertion.tcl``), on the
sign-off netlists and the SPEF of each corner of the release run, one session for each mode and corner.
Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks
     - SS earliest, mean, latest
     - FF earliest, mean, latest
   * - ``clk_core``, every sink
     - func
     - 33,774
     - 480.9, 509.1, 566.1
     - 327.1, 346.4, 380.8
   * - ``clk_core``, the top's flops
     - func
     - 10,995
     - 484.5, 505.4, 566.1
     - 331.0, 344.5, 380.8
   * - ``clk_core``, the ports' flops
     - func
     - 22,688
     - 500.0, 511.0, 523.5
     - 336.5, 347.4, 357.6
   * - ``clk_core``, scan lockup latches
     - func
     - 67
     - 480.9, 501.2, 514.0
     - 327.1, 341.3, 355.4
   * - ``clk_core``, SRAM clock pins
     - func
     - 24
     - 482.1, 510.8, 545.2
     - 333.1, 352.0, 373.8
   * - ``pclk``, every sink
     - func
     - 93
     - 189.7, 198.7, 200.4
     - 123.4, 129.6, 131.9
   * - ``clk_ch0``, every sink
     - func
     - 2,024
     - 221.2, 231.2, 234.8
     - 136.5, 144.1, 147.3
   * - ``clk_ch1``, every sink
     - func
     - 2,024
     - 224.6, 234.7, 238.2
     - 137.2, 144.8, 148.0
   * - ``clk_ch2``, every sink
     - func
     - 2,024
     - 221.9, 231.9, 235.4
     - 135.6, 143.2, 146.3
   * - ``clk_ch3``, every sink
     - func
     - 2,024
     - 221.9, 232.0, 235.5
     - 134.9, 142.4, 145.6
   * - ``clk_ch4``, every sink
     - func
     - 2,024
     - 183.7, 193.7, 197.3
     - 112.8, 120.3, 123.5
   * - ``clk_ch5``, every sink
     - func
     - 2,024
     - 184.2, 194.3, 197.8
     - 113.0, 120.6, 123.8
   * - ``clk_ch6``, every sink
     - func
     - 2,024
     - 183.8, 193.8, 197.4
     - 112.8, 120.4, 123.6
   * - ``clk_ch7``, every sink
     - func
     - 2,024
     - 183.9, 193.9, 197.5
     - 112.8, 120.4, 123.6
   * - ``scan_clk``, every sink
     - shift
     - 50,059
     - 378.9, 432.9, 464.2
     - 222.0, 282.7, 303.6
   * - ``scan_clk``, the top's flops
     - shift
     - 11,085
     - 382.6, 403.4, 464.2
     - 225.0, 267.1, 303.6
   * - ``scan_clk``, the ports' flops
     - shift
     - 38,848
     - 425.2, 441.4, 458.8
     - 274.9, 287.2, 298.5
   * - ``scan_clk``, scan lockup latches
     - shift
     - 102
     - 378.9, 419.4, 449.4
     - 222.0, 273.6, 290.7
   * - ``scan_clk``, SRAM clock pins
     - shift
     - 24
     - 380.2, 408.9, 443.2
     - 255.9, 274.8, 296.6

The ``clk_core`` and ``clk_chN`` figures agree with the own clock-tree check of the same run, which
judges every sink against the requirements' 600 ps and 100 ps, and 350 ps and 80 ps. The SRAM clock
pins lie inside the spread of the flops; the latest ``clk_core`` sinks are the registers that launch
the ports' ``core_*`` inputs, which the tree clocks two buffers late (Honolulu-TME plan, Core-side
budget), and the earliest a scan lockup latch. Each
session warns that the parasitics of 8 nets of the port's SPEF, the clock-tree leaves
``clknet_leaf_0__017302_`` to ``clknet_leaf_7__017302_``, are summed from several entries. In release
1.1 these were the top's leaves that drive a port's clock pins, whose wire lies partly in each level's
SPEF; which wires they join in this layout was not traced. The chip balances its trees to the mean, because every budget of the block counts from the mean
arrival at the block's registers of that clock:

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget outside the block
   * - ``host_*``
     - ``clk_core``
     - 425 ps in each direction, minimum 0
   * - ``chN_*``
     - ``clk_chN``
     - 500 ps in each direction, minimum 0
   * - ``apb_*``
     - ``pclk``
     - 5 ns in each direction, minimum 0
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` in shift, ``clk_core`` in functional mode
     - 3 ns in shift, 94.1 ps in functional mode, minimum 0

Each input is taken to be driven by a BUFx4 and each output to see 4 fF.

Inside the block, each port is signed off with a minimum input delay of 30 ps at every ``core_*``
input, counted from that port's mean ``clk_core`` arrival at its registers (Honolulu-TME plan,
Core-side budget). This is a promise of the top: whoever rebuilds the top with another floorplan or
tree must keep every ``core_*`` launch, with the 5% early derate on the launching clock and the path,
reaching each port's pins no earlier than 30 ps after that port's mean at SS and at FF. The port's
views carry the promise as the least hold value of every ``core_*`` input (the corner's mean
``clk_core`` arrival at the port's registers, plus 30 ps, less the top's 8 ps of hold uncertainty), so
a top that is repaired and signed off with them keeps it. The top as built reaches it by clocking the
registers that launch the requests, write valids and read credits two leaf buffers late
(``flow/scripts/core_launch.tcl``), and by hold repair where its tree still launches earlier.
``make own-flat-timing`` judges the promise flat on every copy (``budgets.txt``: the earliest pin of
each copy, its launch, clock-to-output and wires). The ``core_*`` outputs promise nothing: their
minimum output delay is 0, and the top repairs the hold of its own capture registers.

The port view's minimum period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the port's slow view gave the ``clk_core`` pin a minimum period of 940.996 ps, 4 fs
under the period, and so the top's minimum-period item passed by 4 fs. That figure was set by the way
the view is written. Written again from the routed port of release 1.0 in sessions of the slow corner,
the view gave 899.996 ps with a period of 900 ps, 940.996 ps with 941 ps and 964.339 ps with any period of
1,000 ps or more: the writer gives the period itself, less 4 fs, wherever its own estimate, 964.339 ps,
lies above it. That estimate follows neither the port's I/O delays, nor ``clk_ch``'s period, nor clock
groups between the two clocks, nor the crossings' and lockup latches' exceptions, nor the latches' arcs
(each changed in turn in the same session). No check of the session comes near it: the worst setup
slack of a ``clk_core`` path there is 40.0 ps, of a clock-gating check 144.5 ps and of a pulse width
396.3 ps, and the timer's own least period for ``clk_core`` is 796.5 ps from its registers alone and
901.0 ps with the port's I/O paths. Which path or rule gives the writer its 964.339 ps was not found.
The fast and typical views gave 429.0 and 611.4 ps.

The views of release 1.1, written from the rebuilt port, give 793.5 ps at SS, 540.4 ps typical and
404.6 ps at FF. Written again at periods of 850 and 1,000 ps the slow figure stays at 793.5 ps, and the
timer's own least period of the port's ``clk_core`` registers is 783.5 ps, so the new figure follows
the port's register paths and not the period. The estimate of 964.339 ps went with the rebuild, in which every input gained a
buffer at its pin and most hold buffers went; which of the old layout's paths it came from is still
not known.

The views of release 1.3 gave 940.996 ps at SS again, 728.2 ps typical and 523.7 ps at FF, and those of
releases 1.4 and 1.5 (the same port layout) give 940.996 ps, 664.9 ps and 484.2 ps, so at SS the writer's own estimate lies above the
period once more, and the top's minimum-period item passes by 4 fs. Which of the port's paths the
estimate comes from was not traced. Whatever the view states,
the chip may rely on the port's sign-off: every path of the port
meets the 941 ps period at SS and FF with the derates and the uncertainty in, and the crossings meet
their own bounds.

Resets
------

Every reset is active low, asserts asynchronously and is released through a synchronizer in each
domain that it resets. Resets may overlap in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_core_n``
     - 10 ns
     - the engine, the remap table, the core side of every port
   * - ``rst_chN_n``
     - 10 ns
     - the channel side of port N and controller N, which drops the requests and read data that it
       holds
   * - ``apb_presetn``
     - 40 ns
     - the APB side of the register block and the register values

The lengths cover three cycles of the slowest clock that each reset must clear and the synchronizers
on both sides of every crossing. After ``rst_core_n`` the init sweep takes 256 core cycles before
``host_req_ready`` rises. A core reset is a cold reset, in which the remap table is cleared and every
unit goes home (Honolulu-TME plan, Resets during a swap).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk_core``, ``clk_chN``, ``pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` at up to 100 MHz, ``clk_chN`` held low

There is no capture mode. Neither the constraints nor the sign-off time ``test_mode`` at 1 with
``scan_en`` at 0, so the block has no timed capture, and no test patterns were made.

In shift, every root mux selects ``scan_clk``, every scan flop takes its scan input and every clock
gate is held open. The shift constraints take ``clk_chN`` low and ``rst_chN_n`` high, and hold the
functional inputs and outputs untimed, so the chip must hold the channel clocks low and the channel
resets released during shift. The shift simulation of the release run, which has no cell delays, held
every functional clock low and every reset asserted, and passed on all 32 chains.

There are 32 chains from ``scan_in[K]`` to ``scan_out[K]``. Each threads one of the four chains of a
port and 346 or 347 of the top's flops, and holds 1,559 or 1,560 flops (port chains 1,213). The chains
hold 49,895 scan flops in all. A DLLx1 lockup latch stands at every crossing between trees, 38 at the
top and 8 in each port, so a chain holds 3 or 5. The latches do not invert. The ASAP7 scan
flop has an inverted output only, so a chain inverts a bit once for every flop on it. A bit set up at
``scan_in[K]`` before a rising edge appears at ``scan_out[K]`` after as many edges as the chain holds
flops, inverted where that count is odd. ``build/honolulu_tme/results/scan_chains.txt`` lists each
chain's flops and lockups in order, and ``build/scan/top_lengths.txt`` gives the lengths. The reset
synchronizers (two flops in each domain) are kept out of the chains.

Power and IR drop
-----------------

Sign-off gives power at SS, in functional mode, with the activity of the testbench's workload run
(``+test=workload``, its mixed part of 27,076 ns at the mission clocks, from a simulation without cell
delays, so glitch power is left out).

.. list-table::
   :header-rows: 1

   * - Part
     - Power at SS (mW)
     - Run
   * - one ``channel_port``
     - 2.396
     - signoff-port-12
   * - the eight ports, each at its own run's figure
     - 19.17
     - signoff-top-14
   * - the top's standard cells
     - 22.01
     - signoff-top-14
   * - the 24 SRAMs
     - 154.03
     - signoff-top-14
   * - whole block
     - 195.20
     - signoff-top-14

The SRAM figure is the report's macro power less the ports. It is the sum of the 72.03 mW that the
fakerams' Liberty gives, a typical view only, and 82.0 mW, which equals the specification's per-macro
figures (3 mW for a 256x128, 5 mW for a 256x256, 2 mW for a 256x64) that sign-off adds to each
instance. The SRAM power therefore counts both, is an estimate, and so are the block's total and the IR
drop.

The worst static IR drop is 1.12% at the top, on VDD (limit 2%), and 0.23% in the port, on VSS (limit
1%), 1.35% in all against the 3% of each rail. The plan shares out the budget between the levels
(Honolulu-TME plan, Floorplan and power).

Estimates and open items
------------------------

These figures rest on the fakeram views, which have a typical corner only, and are estimates:

* the SRAM timing at SS and FF, which carries a 10% derate in place of a corner view;
* the SRAM power, and with it the block's power;
* the IR drop, which takes that power.

Open at release 1.5:

* the insertion figures leave out OCV;
* the ``clk_core`` tree keeps 33.9 ps under its 600 ps of insertion and 14.8 ps under its 100 ps of
  skew at SS, over every sink;
* the block's worst hold slack at FF is 11.1 ps at sign-off and 7.9 ps in the flat session, inside a
  port's scan chain; the host inputs keep a minimum delay of 0 against the mean ``clk_core`` arrival;
* the worst flat setup slack is +17.4 ps at SS, on ``host_req_addr[39]`` into the front end's skid
  register;
* the ports' ``core_*`` promise holds with 6.4 ps to spare at the earliest copy at FF (36.4 ps against
  30 ps), kept by the views' hold floor and the top's repair, not by a margin of the layout;
* the items that the README lists as not done or not checked, among them the drc deck run on 388 of the
  top's 1,936 windows, the shift simulation without cell delays, the top's optimistic setup view of the
  channel inputs, and the lack of antenna rules and an LVS deck in ASAP7.
