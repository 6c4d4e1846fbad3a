Slew limit in placement
=======================

Both levels were placed from the netlists of the first synthesis (``FIFO_DEPTH`` 4 for the port), first
with the constraints as committed and then with a slew limit added. Timing is the flow's own report after
detailed placement, at the SS corner with ideal clocks and wires estimated from the placement.

Diagnosis
---------

Without a slew limit in the SDC, placement repair held only the drivers' output pins to the cells'
320 ps. The fakerams' Liberty gives its 227 ps only as ``default_max_transition``, which the timer applies
to output pins, so a long net into the SRAMs was never repaired at its far end. At the top the worst path
ended on the remap table's address bus, where one buffer drives the same bit of ten banks:

.. code-block:: text

     8  100.5   82.1   75.7  617.8 ^ rebuffer24475/Y (BUFx4_ASAP7_75t_SL)
              1265.1  560.0 1177.8 ^ u_remap.u_table.g_bank[9].u_bank.u_macro/addr_in[5] (fakeram_256x128)
                             -315.1   slack (VIOLATED)

The driver's own slew is 82 ps, so no check saw the 1.27 ns at the pins, and the wire alone took 560 ps.

Fix
---

Every SDC now sets ``set_max_transition 320 [current_design]``, the cells' own limit, which binds input
pins as well. ``set_max_transition`` takes no pins in the timer, so the fakerams' 227 ps can't be set in
the SDC. The flow reads its own copy of their Liberty with ``max_transition : 0.227`` on every input pin
(``build/honolulu_tme/liberty``, made by ``flow/flow.mk``), and repair holds the SRAMs' inputs to that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Constraints
     - ``clk_core`` WNS (ps)
     - ``clk_core`` TNS (ps)
     - Failing endpoints
     - Worst ``clk_ch`` WNS (ps)
     - Utilization
   * - port
     - as committed
     - 14.7
     - 0
     - 0
     - 350.8
     - 60%
   * - port
     - slew limit
     - -16.5
     - -36.9
     - 4
     - 312.0
     - 60%
   * - top
     - as committed
     - -315.1
     - -48,863
     - 679
     - 262.9
     - 40%
   * - top
     - slew limit
     - -163.3
     - -1,993
     - 34
     - 239.8
     - 40%

At the top, repair inserted 2,620 buffers in 2,166 nets with the limit, against 1,390 in 1,361 nets
without it, and no pin is left over its limit. The SRAM inputs on the worst path now see 54 ps.

The port's change is not caused by the limit. Its worst path is the same in both runs, from
``core_req_valid`` through the ``core_lost`` adder, 440 ps inside the port behind 471 ps of input delay,
and it moves by some tens of picoseconds with the placement of a few full adders.

Remaining misses at the top
---------------------------

All 34 failing endpoints are on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From
     - To
     - Worst (ps)
   * - 20
     - ``u_engine.u_select.state``
     - ``wd_in`` of the remap banks
     - -163.3
   * - 8
     - ``u_remap.stage1_set``
     - ``u_remap.stage2_row``, ``u_remap.u_table.table_read_data``
     - -82.8
   * - 6
     - ``u_engine.u_copy.drained``
     - ``u_engine.u_staging.write_data``, ``u_engine.u_staging.address``
     - -89.7

The first group runs from the selection state through the table write mux and then about 660 ps of
buffered wire to the south-leg banks. The second is the 16:1 read mux behind the banks. Both were
registered in the RTL afterwards.
