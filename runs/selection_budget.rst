Selection budget
================

With ``MIN_GAIN`` 127 every candidate is set aside at selection step 4. With more hot units than the
tracker's list of eight, the units that fall off the list are offered again at once, and each selection
reads the remap row through the table port, which costs the host one request (design review row F3).
With 16 hot slow units at full host load the host kept 982 requests per 1,000 cycles against the 990
of the specification, and 996 with ``CTRL.pause`` set.

Fix
---

``swap_select`` keeps a budget of three selections that may end without a swap. A selection that sets
its candidate aside, for any reason, or that is abandoned spends one, the budget gains one every 256
core cycles up to three, and no selection starts while it is empty. A selection that ends in a swap
spends nothing, and a swap lasts at least 4,352 cycles, so the table reads of selection cost the host
at most 4.6 requests per 1,000 cycles (Honolulu-TME plan, Request pipeline). While the budget lasts a
candidate starts at once; after a burst of set-asides a candidate that can be swapped waits at most 256
cycles. The change is 10 flops in ``swap_select.sv``.

Figures
-------

``+test=refuse_storm``, host acceptance per 1,000 core cycles (the case over 20,000 cycles after
3,000, the variants over 10,000 after 1,000):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2 RTL (600694f)
     - Release 1.3 RTL
   * - ``EPOCH_LEN`` 0, ``HOT_THRESH`` 2, ``SWAP_MIN`` 4, ``MIN_GAIN`` 127, 16 units
     - 982, ``REFUSE_COUNT`` +269
     - 992, +79
   * - the same with ``CTRL.pause``
     - 996, +0
     - 996, +0
   * - ``SWAP_MIN`` 1, ``HOT_THRESH`` 1
     - 983, +137
     - 992, +40
   * - ``EPOCH_LEN`` 1
     - 990, +68
     - 992, +40
   * - 64 units
     - 980, +141
     - 993, +40
   * - first swap after ``MIN_GAIN`` is lowered following a burst of set-asides (bound 1,024)
     - 99 cycles
     - 290 cycles

The release 1.2 column is the release 1.3 testbench on the RTL of commit 600694f. The release 1.3
column is the release run's bench (seed 1). At seeds 2 and 3, run by hand on the same RTL, the cases
gave 991 to 994, the paused case 996 and 995, and the first swap started 288 and 35 cycles after the
write.

The 4 requests per 1,000 cycles lost in the paused case are back stalls for request credits: random
slow-tier lines bunch on one of ports 4 to 7 faster than its credits return.

Not fixed
---------

With swaps running back to back and every request going to the slow tier, credit back stalls alone
take the host to about 989 per 1,000 cycles: 64 hot units with ``MIN_GAIN`` 4 gave 989.25 before and
after the change, in a parameterized testbench run that was not committed. Selection is not the cause
there, and no committed run covers that traffic.
