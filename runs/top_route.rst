Top from placement to GDS
=========================

The top was taken through the clock tree, global and detailed routing, fill and the GDS merge with the
port as a hardened block. Until the tree stage the port's views were those of the placed port. From the
first detailed route on they were the routed port's views and GDS, written together by the port's flow
(SHA-256 of ``channel_port_slow.lib`` beginning 93619cf5, of ``6_final.gds`` beginning 0c63707b). Slack
is the flow's at the stage named, setup at SS and hold at FF, with each corner reading the extracted
parasitics in the final report. Overflow is counted against the global router's capacity after the
flow's layer adjustment of 25%.

Global-route overflow of the west ports
---------------------------------------

The placed top overflowed by 56,228 tracks in a global route of our own (M2 to M7, as the flow sets it),
against 55,638 in the earlier record. The congestion report named the nets of each crowded gcell: over
the west ports they were the channel nets (``ch4_rd_data`` and the like) and the nets between the port
and the buffers of its channel pins, not the ``core_*`` buses. The flow's port buffers stood at
x = 71.4 um, just east of the west ports, since the 2 um halo left no row between the die edge and a
port at x = 2.16 um. Each of the 622 channel nets of a west port therefore ran from its die pin across
the port to its buffer and back to the port's west pin, twice over the port on M6 and M7:

.. code-block:: text

    NET net1154
      input1154 BUFx2_ASAP7_75t_R  71.388 6.48  Y
      u_port[4] channel_port        2.16  2.16  ch_rd_data[12]

The west column now stands at x = 4.896 um, which leaves rows for the buffers between the die edge and
the halo, and the floorplan check still passes (ports 4 to 7 up the west edge, channels of 12 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Placed, column at 2.16 um
     - Placed, column at 4.896 um
   * - M2
     - 5,320
     - 29
   * - M3
     - 2,083
     - 1
   * - M4
     - 4,377
     - 55
   * - M5
     - 1,527
     - 0
   * - M6
     - 26,284
     - 20
   * - M7
     - 16,637
     - 3
   * - Total
     - 56,228
     - 108
   * - Wire length (um)
     - 2,131,794
     - 1,728,016

The ``core_*`` buses of the west ports fit their channels once the channel nets stay at the edge.

Hold on the channel inputs
--------------------------

The first tree brought the overflow back to 12,109 tracks, because hold repair added 16,064 buffers,
about 14,000 of them between the channel pins and the ports, and most of those found room only east of
the west ports again. The port's view asks 60 to 65 ps of hold at its ``ch_*`` inputs at FF, since its
own ``clk_ch`` tree stands behind the pin, while the top's input delay of 0 counts from the clock at the
die pin. The HB delay cells, which the platform bars with every cell of fractional drive, are freed in
the top's flow. With them and a hold margin of 10 ps, repair added 5,300 to 5,900 hold cells at the tree
and about 3,000 at global routing, and the overflow fell to 280 tracks at the tree.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup WNS / TNS (ps)
     - Hold WNS FF (ps)
     - Router violations
   * - cts-bufx
     - tree, placed port views, buffers alone for hold
     - 12,109
     - 22.0 / 0 (tree)
     - 15.0 (tree)
     -
   * - cts-hb
     - HB delay cells freed, hold margin 10 ps
     - 280
     - 7.5 / 0 (tree)
     - 10.0 (tree)
     -
   * - route-1
     - routed port views, notch pins 0.1 um off the notch
     - 462
     - -86.7 / -320.3
     - 7.7
     - 0
   * - route-2
     - scan input nets on M6 and M7 at double width
     - 529
     - -58.8 / -203.3
     - 9.3
     - 0
   * - route-3
     - staging SRAMs 20 um above port 0
     - 357
     - -56.0 / -128.7
     - 10.4
     - 0
   * - route-4
     - SRAM clock buffers kept, own tree for ``scan_clk``
     - 322
     - -41.6 / -105.9
     - 10.5
     - 0
   * - route-5
     - lost port buffers put back
     - 365
     - -50.3 / -149.6
     - 10.8
     - 0
   * - route-6
     - scan input nets at three times the width
     - 566
     - -43.3 / -134.1
     - 10.0
     - 0

The overflow is that of the first global route, before repair. Every edge over the adjusted capacity
still had free tracks (GRT-9010), and after repair 213 tracks were left over it in route-5. Pins on the
notch's edges first ended on the router's obstruction of the notch and gave 200 spacing violations,
and four of them lay on M7 straps and had no access. They now stand 0.1 um inside the die and clear of
the straps.

Sign-off's slack and electrical checks on route-3 to route-6:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup func SS (ns)
     - Hold, worst of all modes (ns)
     - Electrical
   * - route-3
     - -0.054, 4 endpoints
     - -0.503 in shift, 59 endpoints
     - slew and load of 8 SRAM clock buffers
   * - route-4
     - -0.052, 4 endpoints
     - +0.0016
     - ``apb_psel`` without a buffer
   * - route-5
     - -0.050, 4 endpoints
     - +0.0078
     - passes
   * - route-6
     - -0.042, 4 endpoints
     - +0.0076
     - passes

In route-3, repair had turned four SRAM clock buffers into HB1 delay cells, which clocked the
exact-counter SRAMs and remap banks 2 and 3 up to 220 ps after the registers and broke the slew limit.
The SRAM clock buffers are now BUFx4f cells kept from repair. The shift misses came from ``scan_clk``,
which the functional SDC does not declare: placement had buffered its net as data, with 16 repeaters
and 1.4 ns of delay to the lockups. The flow now takes those repeaters out before the tree and declares
``scan_clk`` for its own tree only, asynchronous to the other clocks.

The routed top of route-5 is in the picture ``honolulu_tme_routed.png``, with the ports, the SRAMs
and the wires of M2 to M7.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, min / mean / max (ps)
     - Port ``clk_core`` pins (ps)
     - Port's own tree (ps)
   * - SS
     - 428.4 / 446.6 / 494.8 (route-5)
     - 277.7 to 309.6
     - 149 to 194
   * - FF
     - 279.6 / 294.8 / 337.2 (route-5)
     - 187.4 to 227.6
     - 90 to 117

The project's flat check of route-6 (the top's sign-off netlist and parasitics, with the routed port's
in each copy) gives the top's flops 458.3 to 495.3 ps at SS and 301.4 to 344.1 ps at FF, and at most
516.1 ps (SS) and 347.9 ps (FF) at any flop, under the 600 ps of insertion. It fails the skew of 100 ps
with 353.1 ps at SS, because it counts under ``clk_core`` the ports' channel-side flops too, from 163.0
ps on, which ``clk_ch`` clocks at the same times. Taken from the port pins and the port's own tree, the
ports' ``clk_core`` flops lie between about 450 and 516 ps at SS, in the top's range.

Flat setup at SS misses by up to 56.2 ps on the channel inputs (``ch0_wd_ready`` to ``ch3_wd_ready``
into the port's write-data registers, 80 endpoints and more). Flat, the channel budgets count from the
port's own channel registers, some 225 ps after the pin, while the top's timing with the port's view
counts them from the clock pin, and its hold repair pads each channel input for the port's tree. At SS
that padding takes about 270 ps:

.. code-block:: text

    724.8 v input external delay
    784.4 v input1120/Y (BUFx2_ASAP7_75t_R)
    924.0 v hold35552/Y (HB4xp67_ASAP7_75t_R)
   1055.1 v hold46017/Y (HB1xp67_ASAP7_75t_R)
   1420.2 ^ u_port[3]/u_channel_side.ch_wd_data[69]$_DFFE_PP_/D
  -56.2   slack (VIOLATED)

Flat hold is met in both modes at SS and FF (8.2 ps at least).

Stage times of route-6, in seconds of the tool: floorplan 8, placement 33, tree 52, global route 44,
detailed route 23, fill 2, GDS merge 17, final report 14. Cells: 74,052 without fill and taps, 9,624 um2,
of which 8,218 hold cells (6.5% of the area) and 5.7% SLVT.

Misses
------

The four setup misses of sign-off are the scan inputs of the chains that begin in ports 2 and 3. Their
pins are at the north end of the west leg, some 600 um from those ports, and the port's view asks 146
to 220 ps of setup at its ``scan_in`` pins, of which about 180 ps is its own tree. The wire takes 240
to 300 ps with 16 repeaters, against 283 ps of input budget. The port's view times ``scan_in`` without
its scan enable, so sign-off sees the paths in functional mode too. Flat timing adds the channel-input
misses above, which come from the two ways of counting the channel budgets and not from the layout.
