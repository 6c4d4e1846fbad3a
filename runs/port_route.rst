Port clock tree, routing and first sign-off
===========================================

The port was taken from its placement through the flow's tree, route and finish stages, with the scan
chains stitched after global placement, and then signed off whole. The flow stages from the floorplan
to GDS take about 70 s on 8 threads. Figures are from the sign-off run ``build/signoff/channel_port`` on
the layout of commit 285ed63.

Clock trees
-----------

The clock wires are estimated on M5 during the tree, and the committed SDC is read again on the built
tree, in the functional mode with the flow's corner scenes and in the shift mode with two scenes of its
own, so that repair after the tree and after global routing fixes shift hold beside functional timing.

.. code-block:: text

   [INFO CTS-0901]  Latency 173.4 - 184.6 ps, skew 11.2 ps, largest slew at a register 39.3 ps (clk_core)
   [INFO CTS-0901]  Latency 167.7 - 173.3 ps, skew 5.5 ps, largest slew at a register 33.2 ps (clk_ch)

The tree builder first copied each root mux 16 times. The copies loaded the clock input to 322 ps of
slew (limit 320 ps) and hid most flops from the shift constraints, which find each tree by its mux, so
one shift exception matched no path. The tree is now built with ``-no_gate_clones``.

Hold
----

Reading the shift SDC into a second mode with ``read_sdc -mode shift`` dropped the functional mode,
which was unnamed, so the first tree stage repaired shift only and wrote an empty SDC (worst slack INF in
the final report). The functional SDC is now read first under the name ``func``.

With a hold margin of 15 ps the repair inserted 4,495 hold buffers (about 17% of cell area). Nearly all
sit between input ports and the D pins of their registers (910 chains from ports, 2,585 ending at D
pins), because the budgets hold every input's minimum delay at 0 against the mean clock arrival. At
5 ps the count fell to 2,248 (8.4% of cell area in the check of the hold-buffer budget).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Hold buffers
     - Worst hold (sign-off)
   * - chains not stitched
     - 15 ps
     - 2,002
     - not run
   * - chains stitched
     - 15 ps
     - 4,495
     - not run
   * - chains stitched, func repair after global route
     - 5 ps
     - 2,228
     - shift FF -2.1 ps
   * - shift repaired after global route too (285ed63)
     - 5 ps
     - 2,248
     - +2.6 ps

Constraints and ports
---------------------

Sign-off found four ports meeting logic with no buffer. Inputs that meet logic other than a register,
``scan_clk`` and the chain ends (whose flop also feeds logic) now get a kept buffer after stitching (12).
The lockup bounds were written ``-through`` the latches' outputs, which matched no path in the
exception audit. They now start ``-from`` the latches.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  mutants      2 of 3 items passed
         fail pending/all: nothing fails under the pending row channel_port:mutants:all: remove the row
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.02232 hold_slack_ns=0.002592 cell_area_um2=2577.1 power_mw=2.9083

The mutant row was removed and the run repeated with ``--record``. The final utilization is 64% against
57.9% after placement, because of the tree, the hold buffers and the lockups. The 58% target was set for
the floorplan, and the final figure misses it (see the README).
