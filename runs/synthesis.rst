First synthesis and the FIFO depth
==================================

We synthesized both levels at full size at the SS corner, against the functional constraints and the
mission clock (``clk_core`` at 941 ps), with RVT and LVT cells and every register kept under its RTL
name. The port was built once at each accepted ``FIFO_DEPTH`` (a top-level parameter of the port's own
run), and the top with the port as a black box. The port's RTL is that of commit 0ffb67e. The top's RTL
had edits on top of that commit which were not yet committed.

Port
----

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Cells
     - Registers
     - Area (um2)
     - Slack by the estimate (ps)
   * - 2
     - 6,304
     - 2,837
     - 1,125.7
     - 14
   * - 3
     - 6,903
     - 3,374
     - 1,314.0
     - 3
   * - 4
     - 7,814
     - 3,894
     - 1,522.6
     - 9
   * - 5
     - 8,584
     - 4,431
     - 1,702.5
     - 4
   * - 6
     - 9,105
     - 4,951
     - 1,891.0
     - 4

Every depth is far from the planned 24,000 cells. Registers are about half of the cells, and most of them
are FIFO storage: 256-bit write-data and 264-bit read-data entries, ``FIFO_DEPTH`` of each, and eight
94-bit request entries. Each step of depth adds about 530 registers and 700 cells. Two builds of one
depth can differ by about 2% in cells, since synthesis redraws its cells with any change of the
constraints. Nothing was padded or cut.

We set ``FIFO_DEPTH`` to 6, the depth nearest the estimate, which still leaves the port at 9,105 cells,
38% of the plan. A deeper FIFO only shortens the swap, which rises below 4. The planned port size in the
specification should come down to about 9,100 cells. The port outline is already sized from the
synthesized area.

The slack column is the synthesis estimate of the layout. Plain timing of the netlist, with ideal clocks
and no repair, shows where the margin is thin. At depth 4, the lost count adds ``core_req_mig`` and
``core_req_valid`` into a 16-bit sum in the cycle they arrive, behind half a period of input delay.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - Timing
   * - ``core_req_mig``
     - ``u_core_side.core_lost[14]``
     - 8.8
     - estimate of the layout
   * - ``core_req_mig``
     - ``u_core_side.core_lost[15]``
     - -164.1
     - ideal clocks, no repair

Registering the demand flags before the sum would give that path a full cycle.

Top
---

The top came to 40,320 cells and 10,890 registers. Less the 24 fakerams, the eight port boxes and 18
buffers and ties, its own logic is about 40,270 cells, 2.5 times the estimate of 16,000, and within the
48,000 that the size check allows (1.5 times the planned 32,000). An earlier build of the same day, on
an older state of the top's RTL, had 48,655 cells. The largest groups of registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Group
   * - 2,161
     - write-data boundary registers toward the eight ports (``u_engine.u_write``)
   * - 2,131
     - read-data landing registers (``u_engine.u_landing``)
   * - 1,024
     - dirty map (``u_engine.u_dirty``)
   * - 952
     - per-port request registers of the transport stage
   * - 546
     - staging interface (``u_engine.u_staging``)

The estimate meets the clock with 1 ps to spare. Plain timing without repair is 411 ps short at the data
pins of the remap SRAMs (``u_remap.u_table.g_bank[0].u_bank.u_macro``), where one gate drives 16 macro
pins with an 86 fF load and a 1.2 ns slew before any buffering. Layout repair buffers such nets.

Equivalence
-----------

The equivalence checker proved the port's netlist equal to its RTL at depth 4 and at depth 6, with
registers matched freely. Because the port has three clocks, glitches on clocks and resets were not
looked for.

Not checked
-----------

No layout was run from these netlists here, so the slacks above are estimates. The counts are before the
scan flops are swapped in. The top's RTL was still changing, and its count will move.
