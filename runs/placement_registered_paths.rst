Placement after the registered paths
====================================

The port and the top were placed again as the RTL took in the timing fixes of the first placements: the
port registers or stores every ``core_*`` input before any logic, ``core_req_valid`` no longer passes an
AND with the port's ``core_ready``, the remap banks take write data from registers, and the remap read
mux is split by leg of the L. The constraints carry the slew limit (see "Slew limit in placement").
Timing is the flow's report after detailed placement, at the SS corner with ideal clocks. The targets
were -47 ps on ``clk_core`` and -62 ps on ``clk_ch`` at both levels.

Port outline
------------

``FIFO_DEPTH`` 6 and the input registers took the port from 1,524 um2 to 2,024 um2 in synthesis, and the
first placement came to 79% of the old 50.274 x 62.64 um core. The specification sizes the port for 58%,
so the core grew in width, first to 68.742 um for the input registers. Storing the core inputs straight
into the FIFO entries then took synthesis back to 1,909 um2, and the core was set to 64.908 x 62.64 um
(die 67.068 x 64.8 um). The height stays, because the west edge's 622 channel pins set it. The top's
layout follows the port's size, and the floorplan check passes at both levels.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - ``clk_core`` WNS (ps)
     - ``clk_core`` TNS (ps)
     - Worst ``clk_ch`` WNS (ps)
     - Utilization
   * - 1
     - input registers, top 6a05e9d with the split read mux
     - port
     - 219.7
     - 0
     - 373.0
     - 58.1% (68.742 um core)
   * - 1
     -
     - top
     - -101.6
     - -1,271
     - 261.7
     - 45%
   * - 2
     - port 1abc500, top e4d0ec9
     - port
     - 220.0
     - 0
     - 316.8
     - 57.9% (64.908 um core)
   * - 2
     -
     - top
     - -83.1
     - -1,011
     - 257.6
     - 44%
   * - 3
     - port 1abc500, top 391c32c with the bank input groups
     - top
     - 31.7
     - 0
     - 271.1
     - 44%

Run 3 used the port of run 2. No pin is over its slew limit in any run but the first, where one output
buffer's input saw 321 ps against 320.

Worst paths
-----------

In run 1 the top failed 39 endpoints, each also counted at the scan input that still shares the D net
until the chains are stitched:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_engine.u_copy.pass``
     - ``u_engine.u_staging.write_data``
     - 14
     - -101.6
   * - ``u_remap.u_table.init_busy``
     - ``wd_in`` of the remap banks
     - 8
     - -81.4
   * - ``u_tracker.stage2_counter``
     - ``u_tracker.stage3_unit``, ``u_tracker.stage3_valid``
     - 17
     - -13.6

In run 2 two groups were left. The init mux behind the write-data register reached the south-leg banks
through 770 ps of buffered wire:

.. code-block:: text

    50   63.0   40.3   26.8   99.4 v rebuffer16280/Y (BUFx16f_ASAP7_75t_SL)
     2    1.7   53.7   74.3  173.7 ^ _046953_/Y (NOR2x1_ASAP7_75t_R)
     ...
     2   13.4   76.3   87.2  939.7 ^ load_slew32254/Y (BUFx3_ASAP7_75t_R)
               58.3    6.1  945.8 ^ u_remap.u_table.g_bank[9].u_bank.u_macro/wd_in[62] (fakeram_256x128)
                           -83.1   slack (VIOLATED)

The copy state reached the staging write data through 14 gates, a buffered fanout of 36 and an
``OA332x1`` that took 178 ps into 14 fF (-43.2 ps). Run 3, with one copy of the bank input registers at
each group of banks and the landing and copy changes of the engine, meets with 31.7 ps to spare. Its
worst path runs from ``u_remap.spare`` to ``u_remap.head``.

Global route of the top
-----------------------

The placement of run 3 was routed globally on M2 to M7, without a clock tree and with no detailed
routing. It did not converge:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow (tracks)
   * - M2
     - 18.0%
     - 5,346
   * - M3
     - 21.8%
     - 2,074
   * - M4
     - 26.8%
     - 4,369
   * - M5
     - 15.2%
     - 1,544
   * - M6
     - 34.3%
     - 25,942
   * - M7
     - 26.6%
     - 16,363
   * - Total
     - 23.7%
     - 55,638

The overflow lies over the west ports (30,567 tracks, all on M6 and M7, since each port closes M1 to M5)
and within 12 um of them (21,302). The south ports 0 to 3 have none, and the rest of the L has one track.
Port 4 carries the most (10,486 over it and 10,489 around it), then ports 6, 5 and 7. The router reports
2,215 nets across the 12 um channel between ports 4 and 5, which holds 1,721 tracks. Each west port's
``core_*`` pins are on its north edge, which faces the next port of the column, so its whole core bus
must leave through that channel or over the next port. The placement of run 1 gave 59,165 tracks in the
same places. The clock nets had no tree in these routes, so one net of 6,572 pins is counted as well.
