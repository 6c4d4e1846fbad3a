Top scan chains
===============

The layout built from commit 067494f had 16 top chains, each threading two port chains and a share of
the top's flops. ``tests/scan/chain_lengths.py`` on its chain orders gave:

.. code-block:: text

   chain  own flops  partition flops  total  lockups
      14        691             2491   3182        5
      15        690             2490   3180        7
   longest chain 3182 flops, shortest 3180

Each port holds 4,981 scan flops in 4 chains of 1,245 or 1,246, so two port chains alone held 2,491 of
the 2,500 flops that a chain may hold (Honolulu-TME design review, R11), and the top's 11,049 scan flops
came on top. The 50,897 scan flops of the block need at least 21 chains of 2,500.

Fix
---

The top's ``scan_in`` and ``scan_out`` became 32 bits wide (commit 9754a77), and the stitch script,
which takes the chain count from those pins, gives each top chain one port chain and a region of the
top's flops near that port chain's end. The length script now fails a chain over 2,500 flops, in the
steps that build the lengths for the shift simulations.

On the top rebuilt from the tree of commit 3ae7eed in the working build (port unchanged):

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 chains (067494f)
     - 32 chains
   * - Longest and shortest chain, flops
     - 3,182 and 3,180
     - 1,592 and 1,590
   * - Top flops on a chain
     - 690 or 691
     - 345 or 346
   * - Lockup latches at the top
     - 20
     - 40
   * - Global-route overflow after repair, tracks
     - 416
     - 596
   * - Hold buffers of the flow (tree, global route, detailed route)
     - 1,175, 2,467 and 365
     - 1,004, 2,152 and 302
   * - Flow's final setup slack (func, SS)
     - +7.9 ps
     - +49.5 ps

The shift simulation of that routed top passed all 32 chains, and with chain 5 cut in the middle of its
top flops it failed on chain 5 alone (``make scan-sim-top scan-sim-top-bad``). The whole sign-off of
both levels from a fresh clone is recorded in ``runs/top_signoff.rst``.
