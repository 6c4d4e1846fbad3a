Protocol cases M2 to M8
=======================

The two message models found rows M1 to M8 of the design review (Honolulu-TME design review), and only
M1 had a directed testbench case. We added directed cases for M4, M5 and M8. Each one creates its race
on purpose with the controller model, the host driver and the APB driver, prints in a ``BENCH NOTE``
what shows that the race window was met, and fails when it was missed. The outcome is checked against
the plan (Honolulu-TME plan) and the interface note (Honolulu-TME interface).

The controller model also gained a pin check that runs in every bench run: a port must not show a
write beat before the controller has taken that beat's migration write request.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 6 16 40 38

   * - Row
     - Run and task
     - Race and window note on the RTL
     - Weaker rule and its failure
   * - M4
     - ``reset_core``, ``planned_reset``
     - The controllers take no write data over the last 8 drain pairs, so the commit comes while beats
       wait in the ports. Firmware polls ``STATUS``, saves the row, resets the core and restores the
       row. Both units must then hold the lines last copied from their old frames.
       ``planned reset after a commit: SWAP_COUNT 1 after 2 reads with write data held, 46 write
       beats owed to the controllers``
     - ``idle_bad``: the engine leaves swap active without waiting for its traffic to leave the
       ports. ``BENCH ERROR 20156.300 ns: planned reset after a commit: STATUS 00000008 shows idle
       while 47 write beats of the swap are still in the ports``, followed by lines 1012 and up with
       wrong content after the restore.
   * - M5
     - ``reset_core``, core reset in swap
     - One controller stops taking requests while a migration write is shown to it, and the core is
       reset 16 edges or more later. The next swap's drains are checked line by line.
       ``core reset in swap: port 6 has shown a migration write for 40 edges, 712 write beats taken``
     - ``early_beats_bad``: the port shows write beats without waiting for the request.
       ``BENCH ERROR 14046.569 ns: port 6 presents a write beat before the controller took its write
       request``
   * - M8
     - ``home``, ``table_race``
     - A candidate is made with the lead that kept a selection running into an epoch sweep. Firmware
       sets ``CTRL.pause`` while the selection waits there and writes an entry of its row. Paused,
       not idle and with no swap active, the engine is in a selection before and after the write.
       ``table race: STATUS 00000004 before and 00000004 after the table write of cycles 61569 to
       61633, PSLVERR 1, TBL_CMD 00000002``
     - ``table_write_bad``: ``STATUS.idle`` leaves out the selection. ``BENCH ERROR 58176.300 ns:
       table race: the window was missed or STATUS shows idle, STATUS 0000000c before and 0000000c
       after the write``, and the write is not refused.

Rows without a case
-------------------

M2, M3, M6 and M7 have no directed case. Their races are timed against events inside the top (the
landing registers and the fill buffer for M3, the record flags' load cycle for M6, the drain lookup for
M7, the end of a final batch for M2). We wrote cases that aimed at those events and counted them, and
they hit their windows on the RTL, but the sign-off design check refuses a bench that reaches inside the
design (``bench/inside``), so they were taken out. From the pins alone the bench can neither aim at
these cycles nor show that a window was met. A pin-level proxy may serve for M6 (a demand read that
reaches the controller right after the drain write of its own line), which we did not try.

The weaker rules of these rows are kept as patches, and the bench was run on each:

.. list-table::
   :header-rows: 1

   * - Row
     - Patch
     - Result
   * - M3
     - ``landing_bad``
     - ``reset_channel`` fails, caught by chance at an existing channel reset: ``port 5 holds read data
       after taking 6 beats of the chunk, not 7``
   * - M6
     - ``flag_bypass_bad``
     - ``copy`` fails, caught by the random accesses of its first swap: ``port 0: unit 7c2dc4 line 688
       sent to location 07c2dc4ac, which holds unit fc2580``
   * - M7
     - ``offer_mark_bad``
     - ``copy`` passes. An earlier version of the bench caught it in the same first swap, so only
       chance decides.
   * - M2
     - ``staging_reuse_bad``
     - ``copy`` passes

Weaker rules
------------

Each patch under ``tests/cases`` gives a copy of the RTL the weaker rule of its row. Where the RTL
states the rule in an assertion too, the patch removes that assertion (``a_flush_empty`` for M3,
``a_row_read`` for M2, the selection term of ``a_idle_exact`` for M8), so that the testbench is what
fails. The RTL itself was not changed. The runs use the simulator on a copy of the RTL for each patch:

.. code-block:: text

   make bench-cases-bad              # every patch, or CASE=idle_bad for one
   landing_bad +test=reset_channel: BENCH FAIL
   idle_bad +test=reset_core: BENCH FAIL
   early_beats_bad +test=reset_core: BENCH FAIL
   flag_bypass_bad +test=copy: BENCH FAIL
   offer_mark_bad +test=copy: no BENCH FAIL
   staging_reuse_bad +test=copy: no BENCH FAIL
   table_write_bad +test=home: BENCH FAIL

The target exits with an error while M7 and M2 are missed, and they stay listed as misses.

Bench runs
----------

Every run passes on the RTL with the new cases, in the simulator from unknown start values, and
``make bench`` gives SIGNOFF PARTIAL at both levels with lock, design and bench passed (2 min 34 s). In
its Verilator runs the three windows were met as well (``port 6 has shown a migration write for 40
edges``, ``48 write beats owed to the controllers``, ``STATUS 00000004 before and 00000004 after``).
The added simulated time, from the simulator's runs, is small:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (ns)
     - After (ns)
   * - ``home``
     - 57,956
     - 58,656
   * - ``reset_core``
     - 33,152
     - 37,442

While adding M5 we found that the core reset in mid-swap of ``reset_core`` waited on swap record 0,
which the traffic before it can already have taken with a swap of its own. It did so in the
simulator, and the reset then came right at the start of the new swap instead of after 400 drained
lines. The step now waits on the next record.
