SRAM clock pins on the core tree
================================

The requirements give ``clk_core`` at most 600 ps of insertion and 100 ps of skew at SS, through the
hierarchy, and the SRAM clock pins are sinks of that tree (Honolulu-TME plan, Clocking). Until
b787715 the own clock-tree check judged the flops alone. It now judges every sink of ``clk_core`` and
of each ``clk_chN``: flops, latches (the scan lockups) and SRAM clock pins, at SS and FF, with arrivals
taken without the OCV derates from an ideal edge at the pin.

The release 1.4 layout
----------------------

The release 1.4 layout was rebuilt from a084bef, whose layout inputs are those of a5f63a8, and its
sign-off netlists and parasitics written with ``signoff run --only parasitics``. The SRAM pins came out
at 522.8 to 600.4 ps at SS, as in the release 1.4 run, so the rebuild is that layout. The new check
(``make own-clock-trees CHECK_MODES=func``) on it:

.. code-block:: text

   --   SS clk_core at the SRAM clock pins: 522.8 to 600.4 ps over 24 sinks
   --   SS clk_core at the top's flops and latches: 483.2 to 568.4 ps over 11030 sinks
   MISS SS clk_core insertion to every clk_core sink: 600.4 ps at u_remap.u_table.g_bank[5].u_bank.u_macro/clk, over 33774 sinks (33683 flops, 67 latchs, 24 srams) (at most 600)
   MISS SS clk_core skew over every clk_core sink: 117.2 ps, 483.2 at scan_lockup_28_0/CLK to 600.4 (at most 100)
   ok   FF clk_core insertion to every clk_core sink: 400.6 ps at u_remap.u_table.g_bank[5].u_bank.u_macro/clk, over 33774 sinks (33683 flops, 67 latchs, 24 srams) (at most 600)
   ok   FF clk_core skew over every clk_core sink: 71.8 ps, 328.8 at scan_lockup_24_0/CLK to 400.6 (at most 100)

The skew is 117.2 ps and not the 115.1 ps of the flops and SRAM pins, because a scan lockup latch at
483.2 ps is the earliest sink. Every ``clk_chN`` tree passed with its latches counted (13.6 ps of skew
at SS, against 8.1 ps over the flops). The plural ``latchs`` of these lines was mended in the next
commit.

Cause
-----

The tree script gave each SRAM a BUFx4f at its clock pin and fed it from the input net of the register
leaf driver nearest the pin, however far that net's own driver stood. The arrivals below were read on
the release 1.4 tree after the tree step, with placement estimates and without derates, in ps.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Feed driver
     - Wire to the SRAM buffers
     - Slew at the buffer input
     - Arrival at the SRAM pin
   * - ``g_bank[4]`` to ``[9]``
     - one BUFx5, 10 loads
     - 118 to 192 um
     - 147 and 154 (``[4]``, ``[8]``)
     - 550 to 573
   * - ``g_bank[0]`` to ``[3]``
     - one BUFx8, 11 loads
     - 38 to 83 um
     - not read
     - 513 to 514
   * - ``g_bloom[2]``, ``[3]``
     - one BUFx5, 5 loads
     - 12 to 16 um
     - 42
     - 507

The six far SRAMs loaded one BUFx5 with some 900 um of wire, and each BUFx4f took 58 to 95 ps from
its input to the pin's 25 fF (read on ``g_bloom[2]``, ``g_bank[4]`` and ``g_bank[8]``, slew 62 to 77
ps at the pin). The top's flops arrived at 463.7 to 537.8 ps in
the same session, their latest being the core launchers behind two buffers (Honolulu-TME plan,
Core-side budget).

Trials
------

Each trial took the release 1.4 tree, removed the SRAM buffers, hung the pins again by the rule given,
legalized and read the arrivals with placement estimates (no derates), in ps.

.. list-table::
   :header-rows: 1

   * - Rule
     - SRAM pins
     - Top's flops
   * - release 1.4: BUFx4f at the pin, from the nearest leaf driver's feed
     - 504.4 to 573.0
     - 463.7 to 537.8
   * - BUFx12f at the pin, from the leaf drivers' feed whose driver is nearest the pin
     - 463.2 to 530.2 (the far six 524 to 530)
     - 463.7 to 543.1
   * - the same, fed one level up where that driver is over 80 um away
     - 444.5 to 507.3 (``g_bank[3]``, 90 um from the upper level, 444.5)
     - 463.7 to 538.7
   * - the same, over 100 um (``SRAM_FEED_REACH``, d82e0a2)
     - 463.2 to 506.0
     - 463.7 to 538.7

A BUFx12f at the pin kept the slew at every SRAM pin at 23 to 27 ps. From the leaf level, a feed 80
to 90 um away clocked its SRAM about 20 ps after the flops' median of 478 ps and one 115 to 195 um away
45 to 50 ps after it, while the long wires made the latest flop about 5 ps later. One level up, feeds 145
to 240 um away clocked their SRAMs at 470 to 475 ps, and one 90 um away 34 ps before the median.

Layout
------

Run trial-top-sram-feed built the top again from the release 1.4 placement with d82e0a2 (the port
unchanged). At global route, with derates out, the top's sinks spanned 504.6 to 598.1 ps, against 508.8
to 629.8 ps on the release 1.4 database at the same step. Routed, the flow's own report gave setup
+30.4 ps and hold +11.1 ps (release 1.4: +29.0 and +11.1), and the route ECO inserted 435 hold
buffers. Its sign-off netlists and parasitics (``--only parasitics``, with the release 1.4 port's) gave:

.. code-block:: text

   --   SS clk_core at the SRAM clock pins: 482.1 to 545.2 ps over 24 sinks
   --   SS clk_core at the top's flops and latches: 480.9 to 566.1 ps over 11030 sinks
   ok   SS clk_core insertion to every clk_core sink: 566.1 ps at u_transport.stage5_request[625]$_DFFE_PP_/CLK, over 33774 sinks (33683 flops, 67 latches, 24 SRAM clock pins) (at most 600)
   ok   SS clk_core skew over every clk_core sink: 85.2 ps, 480.9 at scan_lockup_28_0/CLK to 566.1 (at most 100)
   --   FF clk_core at the SRAM clock pins: 333.1 to 373.8 ps over 24 sinks
   ok   FF clk_core insertion to every clk_core sink: 380.8 ps at u_transport.stage5_request[399]$_DFFE_PP_/CLK, over 33774 sinks (33683 flops, 67 latches, 24 SRAM clock pins) (at most 600)
   ok   FF clk_core skew over every clk_core sink: 53.7 ps, 327.1 at scan_lockup_24_0/CLK to 380.8 (at most 100)

The latest sink is now a core launcher, and the SRAM pins lie inside the flops' spread.

Release run
-----------

The release run of release 1.5, ``make signoff`` in a fresh clone of ada5440 (runs route-top-16 and
signoff-top-14), built the same top: its own clock-tree check gave the four lines above to the tenth
of a ps, and ``make clock-insertion`` on its build put the SRAM clock pins at 482.1 to 545.2 ps at SS
(mean 510.8) and 333.1 to 373.8 ps at FF. The top holds 4,279 hold buffers, 2.93% of its cell area,
where release 1.4 held 4,555 (3.14%), and met sign-off with setup +22.0 ps and hold +11.1 ps.
