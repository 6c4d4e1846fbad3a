RTL freeze
==========

The RTL of both levels is frozen at commit 6382ac7. Every later change to ``rtl/`` needs a reason from
a sign-off report, a review or a failing test, and is named in this record with that reason.

The last changes before the freeze came from the first full pass to GDS:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 42dddb0
     - The register table merges the written way through constant part-selects.
     - The mutant step of sign-off read the variable part-select with a negative base and stored zero
       for APB writes to ways 1 to 3, so no mutant of the top could be judged.
   * - 6382ac7
     - The ports' ``scan_clk`` pins take the core root mux's output.
     - In shift the ports' flops clocked from a buffered ``scan_clk`` net without a tree, between 340
       and 1,550 ps, while their timing views counted from ``clk_core``; sign-off read hold misses of up
       to 500 ps at the chain ends.

At the freeze the testbench passes every run at both levels (swap 4,447 cycles, 999 accepts per 1,000
cycles), coverage is 100% of lines and branches in the port and 99.9% and 99.6% in the top, and the
mutant draws catch 29 of 30 at each level (20 of 20 and 18 of 20 in control logic). CI runs the
coverage check on both levels from this commit on (``make coverage``).

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top's ``scan_in`` and ``scan_out`` are 32 bits wide, for 32 chains that each thread one
       port chain.
     - The chain lengths of the layout built from 067494f (``tests/scan/chain_lengths.py`` on its chain
       orders) gave 3,180 to 3,182 flops on each of the 16 chains, against the bound of 2,500 (Honolulu-TME
       design review, R11): two port chains held 2,491 of them.
