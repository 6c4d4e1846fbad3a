Honolulu-TME integration notes
==============================

These notes are for the chip that takes ``honolulu_tme`` as a hardened block. The pins, registers and
ordering rules are in the Honolulu-TME interface, and the floorplan and clocking in the Honolulu-TME
plan. The state of sign-off is in the README.

Views
-----

``make views`` builds both levels and puts their hand-off views in ``build/views/LEVEL``:

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
   * - ``LEVEL.gds``
     - the final layout, with the ports' and SRAMs' layouts merged in at the top
   * - ``LEVEL.lef``
     - the abstract: outline, pins and blockages, with every layer that the level uses closed over it
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing views at SS and FF (the port also has ``_typical``), each written in a session with that
       corner alone, from the functional constraints without their input driver
   * - ``LEVEL.v``
     - the final netlist, with scan and the clock trees
   * - ``LEVEL.spef``
     - the parasitics extracted from the routed level
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of functional mode and of scan shift, which take ``at_mean_arrival`` from the
       sign-off command's SDC procedures
   * - ``LEVEL.final.sdc``
     - the functional constraints as the flow wrote them after routing, with each budget's reference
       register written out as a ``-reference_pin``

The top's timing views count every arc from its clock pins, with the top's own clock trees inside the
arc. The port's views count the ``clk_ch`` arcs from the mean arrival at the port's channel registers,
because the top's channel budgets count from there and the top has no ``clk_ch`` register of its own;
they are meant for building the top, not for a chip.

The SRAMs are the platform's fakeram abstracts, whose timing has a typical view only and whose power is
a stated figure. Timing, power and IR drop that rest on them are estimates.

Clocks and budgets
------------------

``clk_core`` enters on the notch's inner edge and reaches every core flop of the hierarchy within
600 ps, with at most 100 ps of skew. Each ``clk_chN`` enters beside its channel's pins and has a tree
inside its port. ``pclk`` serves the register block alone. The clocks are asynchronous to each other,
and every crossing between them is synchronized inside the block.

Every input and output budget counts from the mean clock arrival at the block's registers of that
clock, as the constraints state it:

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
     - ``scan_clk``
     - as the shift constraints state

Each input is taken to be driven by a BUFx4 and each output to see 4 fF.

Resets and test
---------------

Every reset is active low, asserts asynchronously and must stay low for the lengths that the
interface's table of resets gives. The block synchronizes each reset in every domain that it resets.

In scan shift, ``test_mode`` and ``scan_en`` are held at 1 and ``scan_clk`` runs at up to 100 MHz.
There are 32 chains from ``scan_in[K]`` to ``scan_out[K]``, none over 2,500 flops. The ASAP7 scan flop has an inverted output
only, so a chain inverts a bit once for every flop on it; ``build/honolulu_tme/results/scan_chains.txt``
lists each chain's flops and lockup latches in order, and its length. In functional mode both pins are
held at 0.

Floorplan and power
-------------------

The block is the L that the plan describes: a 440 um square without its north-east quarter, which is
left to the CXL controller. The host pins and ``clk_core`` are on the notch's inner edges, the channel
pins face their controllers on the south and west edges, and the APB, ``pclk`` and scan pins are at the
north end of the west leg. The supply pins are the block's M7 straps, ``VDD`` and ``VSS``, every 10.8 um;
the chip's grid joins them from above. The block's own IR drop budget is 2% in the top and 1% in each
port.
