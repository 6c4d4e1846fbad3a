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

Rows M2 and M7
--------------

The races of M2 (the end of a final batch) and M7 (the drain lookup) are timed against registers
inside the swap engine, so we state each rule as a property of the units involved and prove it with
SymbiYosys, once on ``rtl/`` and once on a copy with the row's patch. The checkers, unit wrappers and
configurations are in ``scripts/proofs/protocol``. The wrappers join the units as ``swap_engine`` does,
and the RTL is read unchanged but without its own assertions (``read_slang --ignore-assertions``), since
the patch of M2 deletes ``a_row_read``. Internal registers that a property needs are brought out as
ports of the wrapper with ``expose``. Each proof runs through ``m2_m7_prove.sh``, which exits 0 on a
pass, 1 on a counterexample or a counterexample to induction, and 2 on a time-out or any other outcome.

.. code-block:: text

   make prove-case-m2    # four runs side by side, 25 s to 31 s
   make prove-case-m7    # three runs side by side, 1 min 32 s to 1 min 49 s

A target prints one line for each run and fails unless every run gives its expected exit code. Both
targets come from ``scripts/proofs/protocol/protocol_m2_m7.mk``. Until the Makefile includes it, they
run with ``make -f Makefile -f scripts/proofs/protocol/protocol_m2_m7.mk``.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Row
     - Assertion
     - Statement
   * - M2
     - ``a_row_free``
     - In the final pass the copy opens the fill of staging buffer 0 (``fill_enable_next`` high with
       ``fill_buffer_next`` low) only while the write queue holds no drain pair of that buffer, and
       ``done`` rises only with the queue empty.
   * - M2
     - ``a_chunk_end``, ``a_queue_ring``, ``a_final_pass``, ``a_chunk_pass``
     - Helpers for the induction, proved with the rule. The final pass begins with the queue, the probe,
       the drain slot and the drain offer empty of chunk drain pairs. The queue is a ring of valid
       entries from its head that the slot and the offer never overfill. The final pass queues only
       pairs of buffer 0 and holds no drain pair while a batch fills. In the chunk pass every pair in
       flight belongs to a chunk not yet counted drained.
   * - M7
     - ``a_probe_clean``
     - A probed line held as clean is clean in the dirty map, so a mark made in the probe's load cycle
       is taken into the decision.
   * - M7
     - ``a_slot_clean``, ``a_offer_clean``
     - The drain slot and the drain offer never hold a dirty line of the chunk pass.

Assumptions
~~~~~~~~~~~

Both checkers hold the reset low at the first edge and high after it, tie ``check_reset_n`` low and
leave every other input of the units free, apart from these rules of the redirect stage:

* An offer is accepted only while it is valid.
* A demand mark and the accepted drain pair of the same line never come in one cycle.
* No line is marked once the final pass has begun.
* A write is held in the final pass only for a dirty line (M2).

Read returns, write-data credits and the beats read out of staging (``read_valid``, ``read_port``) are
free inputs, and so are ``start``, the frames and ``port_ready``. For M7 the write queue's outputs are
free as well. Pins that only the units' own assertions read (the staging write of the write path and
``fill_valid`` of the copy) are tied low, and so is the staging read data. The M2 lead-in run below
also keeps every port ready after its lead-in.

Runs
~~~~

The M2 proof by induction ends on the patch with a counterexample to induction, which shows that the
weaker rule breaks the invariant but not that a reset reaches the state. A real trace needs a whole
chunk pass first, about 4,160 edges, far deeper than a bounded search of these units gets in minutes.
The lead-in run therefore starts from a reachable state. For its first 4,200 edges a fixed environment
in ``m2_row_free.sv`` runs one swap with lines 3 and 66 marked dirty. It takes every offer at once,
returns each read once the fill of its buffer is open, and returns each write-data credit two edges
after its beat. Yosys's ``sim`` runs those edges from the reset, starts the registers that the reset
leaves unset at 0, checks every assertion at each edge and writes the end state as the initial state
of the search. An assertion that fails in the lead-in fails the run. The final pass began at edge
4,160 of that run, and ``a_lead_final`` fails if it has not begun by the handover. The search then
covers 20 edges with every input free. On the patch it fails at edge
8, in the refill that follows the first batch, so 20 edges reach past the window.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Run
     - Method
     - ``rtl/``
     - Patch
     - Time (rtl/, patch)
   * - ``m2_row_free``
     - k-induction of depth 2, smtbmc with Yices
     - pass
     - counterexample to induction at ``a_final_pass``
     - 5 s, 5 s
   * - ``m2_row_lead``
     - bounded, 20 edges after the lead-in, ABC's ``bmc3``
     - pass
     - counterexample at edge 8, ``a_row_free`` and ``a_final_pass``
     - 25 s, 24 s
   * - ``m7_offer_clean``
     - ABC's ``pdr`` from the reset
     - pass
     - counterexample at edge 3, ``a_probe_clean``
     - 66 s, 10 s
   * - ``m7_offer_deep``
     - bounded, 100 edges from the reset, ``a_offer_clean`` alone, ABC's ``bmc3``
     - not run
     - counterexample at edge 69, ``a_offer_clean``
     - 94 s on the patch

The times are from one run of both targets, with four and three runs side by side. We ran each
target four or five times, in the times given above, and PDR took between 66 s and 94 s on ``rtl/``. Lines from the logs:

.. code-block:: text

   m2_row_free, rtl/:     engine_0.induction: Temporal induction successful.
   m2_row_lead, patch:    Output 1 of miter "model/design_aiger" was asserted in frame 8.
   m7_offer_clean, rtl/:  engine_0: Property proved.  Time =    79.34 sec
   m7_offer_clean, patch: Output 0 of miter "model/design_aiger" was asserted in frame 3.
   m7_offer_deep, patch:  Output 0 of miter "model/design_aiger" was asserted in frame 69.

In the M7 trace on the patch the swap starts at edge 1, and at edge 2 the probe loads line 0 in the
cycle that a demand write marks it. The probe then holds line 0 as clean while the map has it dirty.
In the deep trace the same stale probe becomes a drain offer of a dirty line at edge 69, once the 64
reads of the first chunk have been accepted. In the M2 trace on the patch the batch of lines 3 and 66
is read, filled and drained, and the pass goes back to filling with both drain pairs still in the
queue.

.. list-table::
   :header-rows: 1

   * - Row
     - Patch
     - Bench before
     - Proofs now
   * - M2
     - ``staging_reuse_bad``
     - ``copy`` passes
     - both M2 runs fail on the patch and pass on ``rtl/``
   * - M7
     - ``offer_mark_bad``
     - ``copy`` passes, or fails only by chance
     - both M7 runs fail on the patch, and ``m7_offer_clean`` passes on ``rtl/``

We saw both targets fail on bad inputs too. With the patch of M2 given to the M7 runs, ``m7-bad`` passed
and the target reported ``NOT AS EXPECTED``, and ``m7-deep-bad`` found no counterexample in its 900 s
limit and was reported undecided, which also fails the target.

Limits
~~~~~~

* The landing and staging are not in the M2 proof. The property is on the copy's fill enable and the
  write queue, so it is stricter than ``a_row_read``, which compares rows, and it says nothing of the
  staging writes themselves.
* The third part of the M2 rule, that the next swap's first fill waits for the last drain beat, is kept
  by the engine (``a_start_drained``) and is not proved here. With ``start`` free, a new swap may begin
  with pairs still queued, which the proof allows.
* The real counterexample for M2 comes from one lead-in, one swap with two dirty lines and every port
  ready, and its run on ``rtl/`` covers only 20 edges from that one state. The unbounded claim on
  ``rtl/`` rests on the induction.
* M7's marks are free on any line in any cycle before the final pass, which is wider than the redirect
  stage. ``a_probe_clean`` reads the probe register that the patch changes, and only the bounded deep
  run shows the failure at the offer. That run was not made on ``rtl/``, where the PDR proof covers
  the same assertion.
* The bench still passes on both patches, and ``make bench-cases-bad`` still lists them as misses until
  the two targets are part of it.

The bench alone on the weaker rules
-----------------------------------

The races of M2, M3, M6 and M7 are timed against events inside the top (the end of a final batch for
M2, the landing registers and the fill buffer for M3, the record flags' load cycle for M6, the drain
lookup for M7). Cases that aimed at those events hit their windows on the RTL, but the sign-off design
check refuses a bench that reaches inside the design (``bench/inside``), and from the pins alone the
bench can neither aim at these cycles nor show that a window was met. Each of the four rows is therefore
proved on its units (Rows M2 and M7, Rows M3 and M6). The bench alone gives on their patches:

.. list-table::
   :header-rows: 1

   * - Row
     - Patch
     - Result of the bench alone
   * - M2
     - ``staging_reuse_bad``
     - ``copy`` passes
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

Rows M3 and M6
--------------

The bench caught both weaker rules only by chance. ``reset_channel`` failed on ``landing_bad`` at an
existing channel reset (``port 5 holds read data after taking 6 beats of the chunk, not 7``), and
``copy`` failed on ``flag_bypass_bad`` in the random accesses of its first swap (``port 0: unit 7c2dc4
line 688 sent to location 07c2dc4ac, which holds unit fc2580``). Both runs stay in
``make bench-cases-bad``.

We therefore state each rule as a property of the unit that holds it, in a checker module that
instantiates the unit, and prove it with SymbiYosys. Each proof runs on a copy of ``rtl/`` and on a
copy with the row's patch. The unit is read with its own assertions left out, because the patches delete
some of them, so only the checker's assertions count. A time-out, an error or an unknown answer exits
with 2 and is never a pass. The scripts are in ``scripts/proofs/protocol``:

.. code-block:: text

   make prove-case-m3       # m3-rtl must pass, m3-landing_bad and m3-landing_bad-credit must fail
   make prove-case-m6       # m6-rtl must pass, m6-flag_bypass_bad and m6-flag_bypass_bad-frame must fail
   make prove-cases-m3-m6   # both, 3 min 5 s on commit c69bb79, each proof on one thread

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 25 25

   * - Row
     - Unit and checker
     - Method
     - RTL
     - Patch
   * - M3
     - ``swap_landing`` with eight port models (``m3_landing_check.sv``)
     - PDR (``abc pdr``), unbounded, in multiclock mode
     - PASS in 128 s
     - counterexample in 4 s, and without the beat-number check in 5 s
   * - M6
     - ``remap_stage`` with a free table and a record model (``m6_redirect_check.sv``)
     - k-induction of depth 6 (smtbmc with z3)
     - PASS in 42 s
     - counterexample in 2 s, and on the frame check alone (BMC, depth 8) in 2 s

M3 landing register at a channel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The property holds at every cycle after reset, for every port:

* a beat is written to staging only while its port's ``port_ready`` is high, and only if it was sent
  in the port's current ready period;
* it is the next beat of that period in the order sent, so no beat was lost or overwritten;
* its staging row carries its beat number, 0 for the first beat after ``core_ready`` rises;
* the port never holds more than its one landing credit.

The port models follow Honolulu-TME interface, section Channel port pins, with the timing of the
port's core side. A port reloads its credit while flushed, raises ``core_ready`` one cycle after the
flush ends and may send a beat in that cycle. A credit pulse counts only if ``core_ready`` was high in
the cycle before it arrives. Each beat carries its port, its number within the ready period and the
period's number, both two bits wide, in the low bits of ``core_rd_data``.

What the proof assumes:

* the reset is low at the first rising edge only, and the ports start flushed;
* every flush lasts at least two cycles. With one cycle the port itself counts a credit pulse from
  before the flush, which the first run showed, and the port's handshake over two-flop synchronizers
  takes much longer;
* ``port_ready`` is ``core_ready`` delayed by one register, as in the transport stage;
* flushes, waiting read data, tags and the engine's fill enable and buffer are otherwise free at
  every cycle, and change only at rising edges of the clock;
* the clock gates are the kit's cell as the testbench models it, in Yosys's multiclock mode.

On the RTL:

.. code-block:: text

   PROTOCOL PROOF PASSED: rtl/, swap_landing (m3_landing.conf): across any pattern of channel resets,
   every beat reaches staging from its own ready period, in order and under its beat number, and no
   port holds two landing credits, in 128 s

On ``landing_bad`` PDR stops at whichever check it reaches first. In the run of c69bb79 that was the
beat-number check, and in an earlier run the credit check. A port flushed after one beat of a read has
``arrival_beat`` left at 1, so the first beat after the flush is written to staging as beat 1. The
credit failure is the race of the row. A beat waiting in the landing register when ``core_ready`` falls
stays there through the flush, is taken once ``port_ready`` rises again, and its credit pulse reaches
the port on top of the reloaded credit, so the port holds two credits. The run without the beat-number
check (``m3_landing_credit.conf``) must find that race, and failed on the credit check. A bounded run of
depth 40 outside the target, with the credit check also taken out, failed the ready-period check at
step 15.

.. code-block:: text

   m3-landing_bad, exit 1 as expected: PROTOCOL PROOF FAILED: ... counterexample at
     m3_landing_check.sv:190.9-190.47, ... in 4 s
   m3-landing_bad-credit, exit 1 as expected: PROTOCOL PROOF FAILED: ... counterexample at
     m3_landing_check.sv:194.9-194.36, ... in 5 s

Not covered: the real port (the models stand in for it), flushes of one cycle, a core reset after the
first cycle, the data bits above bit 6, and what the engine does with ``read_done``. The two-bit counts
in the beats would miss a beat stuck for four ready periods or four beats behind, which the counts of
the landing and leg registers cannot reach on the RTL.

M6 record flags loaded at E3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One line (``watched``) is chosen freely at the start and kept. While a swap record is active, every
demand for X or Y on that line that leaves stage 4 must go to the old frame until the drain pointer
has passed the line and the line is clean, and to the other unit's frame after. The check reads the
stage 4 register, where ``demand_port`` and the address give the frame and the line, against the
record and the pointers of the cycle in which the demand left stage 4.

The model of the engine follows the copy sequencer and the dirty map:

* the record is loaded one cycle before it is active and stays stable while active, X and Y differ
  and sit on different tiers, and it may retire at any time;
* an accepted read or drain pair sets its pointer to its line plus one, the end of the last chunk
  moves the drain pointer to 1024 and starts the final pass, and a record start clears both;
* offers come only while the record is active, and a pair's ports are the line's lane on both tiers.
  Reads go in line order and may skip lines, so that a short trace reaches any line. A drain takes a
  line at or above the drain pointer and below the read pointer. The watched line is drained only
  while clean and passed over only while dirty, and final offers come only in the final pass, for the
  watched line only while it is dirty;
* the watched line's dirty bit is set by a mark before the final pass and cleared by its final drain
  pair, and every other line stays clean. A dirty line elsewhere only changes which requests are held,
  and the free credits can hold them at any time;
* the remap table is replaced by free outputs (``m6_table_free.sv``) that never send a commit marker;
* the front end, ready levels, credits, aged ports, the waiting estimate and a core reset after the
  first cycle are free.

The induction uses invariants that are proved with it. No commit marker is in the pipeline, the
drain pointer is 1024 in the final pass and not above the read pointer before it, and the flags of the
head and the spare agree with the record for the watched line (the dirty bit and the unit match
exactly, the drain flag exactly while the line is clean). The stage 2 dirty bit of the watched line
is exact as well. These invariants read the stage 3 queue and the stage 2 registers through ports
that Yosys's ``expose`` adds to the unit. The base case of depth 6 reaches the race of the patch, which
needs 5 cycles from reset: the record start, a read pair, the drain pair of the line while a request
for it is in stage 2, the issue and the stage 4 register.

.. code-block:: text

   PROTOCOL PROOF PASSED: rtl/, remap_stage (m6_redirect.conf): while a record is active and no
   commit marker has come, every demand for X or Y goes to the old frame until its line is below the
   drain pointer and clean, and to the other frame after, in 42 s

On ``flag_bypass_bad`` the invariant on the head's flags fails first. With the invariants taken out,
a bounded run of depth 8 (``m6_redirect_frame.conf``) fails the frame check. A demand for Y on the
watched line is in stage 2 in the cycle that the drain pair of its line is accepted, loads a drain flag
of 0, and leaves stage 4 in the next cycle for Y's old frame although the line has moved.

.. code-block:: text

   m6-flag_bypass_bad, exit 1 as expected: PROTOCOL PROOF FAILED: ... counterexample at
     m6_redirect_check.sv:350.7-350.33, ... in 3 s
   m6-flag_bypass_bad-frame, exit 1 as expected: PROTOCOL PROOF FAILED: ... counterexample at
     m6_redirect_check.sv:323.7-323.69, ... in 2 s

Before the invariants we tried ``abc pdr`` on the same checker, which had no answer after 5 to 15
minutes on the RTL or on the patch. Not covered: the commit and the requests behind its marker, which
read the table's new row; the table itself; the dirty bits of lines other than the watched one; the
read flag and the dirty marks as such, which only enter through the watched line's dirty bit (M7 is the
row of the marks); and the real engine, whose offers the model allows more freely than it makes them.

Weaker rules
------------

Each patch under ``tests/cases`` gives a copy of the RTL the weaker rule of its row. Where the RTL
states the rule in an assertion too, the patch removes that assertion (``a_flush_empty`` for M3,
``a_row_read`` for M2, the selection term of ``a_idle_exact`` for M8), so that the testbench is what
fails. The RTL itself was not changed. The runs use the simulator on a copy of the RTL for each patch:

.. code-block:: text

   make bench-cases-bad              # every case, or CASE=idle_bad for one
   early_beats_bad +test=reset_core: BENCH FAIL
   flag_bypass_bad +test=copy: BENCH FAIL
   idle_bad +test=reset_core: BENCH FAIL
   landing_bad +test=reset_channel: BENCH FAIL
   table_write_bad +test=home: BENCH FAIL
   flag_bypass_bad: prove-case-m6        (passes on rtl/, fails on the patch)
   landing_bad: prove-case-m3
   offer_mark_bad: prove-case-m7
   staging_reuse_bad: prove-case-m2
   PROTOCOL CASES CAUGHT

The target fails if a bench run passes on its patch, or if a proof fails on the RTL or passes on its
patch. It runs in ``make signoff`` and in CI.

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

reset_channel at other seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the bench with seed 1. We ran ``reset_channel`` with seeds 1 to 10 in the simulator,
with the design's file list and the options of the protocol-case runs, and every other run with seeds
1 to 4. Seeds 2 and 6 of ``reset_channel`` failed, and everything else passed:

.. code-block:: text

   seed 2: BENCH ERROR 21858.689 ns: flushed requests on port 6: the host took the slow reads at
           21858.689 ns, not at 21854.925 ns as planned
           BENCH ERROR 50001.000 ns: watchdog: test reset_channel still running after 50000 ns
   seed 6: BENCH ERROR 21498.286 ns: flushed requests on port 4: the host took the slow reads at
           21498.286 ns, not at 21495.463 ns as planned

The fault was in the bench. The trial that times two slow reads into the first cycles of a
channel-reset flush plans every host request to be taken at consecutive core edges, and it sent its
filler reads to random lines of a fast-tier unit, which spreads them over ports 0 to 3 at random. With
seed 2, port 3 drew 8 of 10 consecutive filler reads. A request credit comes back about 11 core edges
after its request is issued, so port 3 ran out of its 8 credits, and the demand in stage 4 took the
back stall (Honolulu-TME plan, section Request pipeline). ``host_req_ready`` was low for four cycles,
which is the 3.764 ns of the message. Seed 6 gave the same on port 1 for three cycles. The RTL followed
the plan, and the failure comes before the reset pulse, so the channel-reset rules (Honolulu-TME
interface, section Where requests meet) were never reached. We looked at these cycles with a probe
that was not committed.

A missed plan also made the trial wait a negative delay, which never ends, so the watchdog followed.

The fix is in the bench alone. The filler reads now take ports 0 to 3 in turn, so each fast port sees
a request every fourth cycle and its credits cannot run out. When the plan is still missed, the trial
skips the delay and the run ends with the one error. On the unchanged filler with only that second
change, seeds 2 and 6 fail with the planned-edge error alone.

.. list-table::
   :header-rows: 1

   * - Runs and seeds
     - Before
     - After
   * - ``reset_channel``, seeds 1 to 10
     - 8 pass, seeds 2 and 6 fail
     - 10 pass
   * - ``reset_channel``, seeds 11 to 30
     - not run
     - 20 pass
   * - the other nine runs, seeds 1 to 4
     - 36 pass
     - 36 pass
   * - the other nine runs, seeds 5 to 10
     - not run
     - 54 pass

After the fix, ``make bench-4state`` passed all ten runs at seed 1, and ``signoff run --only
lock,design,bench`` passed 23 of 23 bench items at the top (66 s) and 15 of 15 at the port (70 s).
The five bench patches of ``make bench-cases-bad`` still fail their runs (``PROTOCOL CASES CAUGHT:
landing_bad idle_bad early_beats_bad flag_bypass_bad table_write_bad``). The proofs of M2 and M7 do
not use the bench and were not run again. To see that the trial still catches what it was written
for, we gave a copy of the RTL a sampler that ignores the flush. ``reset_channel`` then failed at
seeds 1 to 6 with ``flushed requests: register 020 reads 00000001, expected 00000000``. The mutant
runs of both levels and coverage were not run again.

Row F1 (release 1.3)
--------------------

Row F1 of the review (a transfer pin still high at the first edge after its reset asserts) has a bench
case of its own: ``pin_reset_bad`` takes the reset gate off ``ch_req_valid`` in the port, and
``+test=reset_assert`` must fail on it. In the release run of b832d9f it failed with ``BENCH ERROR
8433.800 ns: ch0_req_valid high at clk_ch0 edge 1 after rst_ch0_n fell at 8432.600 ns (50 ps after a
clk_ch0 edge)``, and ``make bench-cases-bad`` printed ``PROTOCOL CASES CAUGHT: early_beats_bad
flag_bypass_bad idle_bad landing_bad offer_mark_bad pin_reset_bad staging_reuse_bad table_write_bad``.
The ports' core-side pins, which the sign-off bench may not reach, have ``make bench-port-pins`` and its
bad case ``core_pin_reset_bad`` (an ungated ``core_ready``), which failed on ``u_port[0].core_ready``.

Row M6 at the drain front (release 1.4)
---------------------------------------

With the request FIFO at 12 entries and the data FIFOs at 5, ``+test=copy`` passed on
``flag_bypass_bad`` at seed 1, so ``make bench-cases-bad`` reported the case as missed. Its random
accesses had caught the patch by chance (seeds 2 and 5 of 1 to 5 on the new RTL). The copy run now
spends 1,600 cycles of its first swap sending one demand read a cycle to lines of both units that the
copy has read and not yet drained, two to five lines above the highest drain seen at the channel pins
(a5f63a8). The scoreboard's owner check is the judge, as before.

.. list-table:: ``+test=copy`` in the simulator
   :header-rows: 1

   * - Seed
     - RTL
     - ``flag_bypass_bad``, bench before
     - ``flag_bypass_bad``, bench after
   * - 1
     - PASS
     - PASS
     - FAIL, ``port 7: unit f0721e line 127 sent to location 3f0721e1f, which holds unit 707a5a``
   * - 2
     - PASS
     - FAIL
     - FAIL, ``port 7: unit 82fa5f line 119 sent to location 382fa5f1d, which holds unit 02f21b``
   * - 3
     - PASS
     - PASS
     - FAIL, ``port 0: unit 12c1b2 line 116 sent to location 012c1b21d, which holds unit 92c9f6``
   * - 4
     - PASS
     - PASS
     - FAIL, ``port 6: unit b61918 line 122 sent to location 33619181e, which holds unit 36115c``
   * - 5
     - PASS
     - FAIL
     - FAIL, ``port 7: unit d43955 line 123 sent to location 3d439551e, which holds unit 543111``

The first error comes within about 50 ns of the start of the new part at every seed. ``make
bench-cases-bad`` then printed ``PROTOCOL CASES CAUGHT: early_beats_bad flag_bypass_bad idle_bad
landing_bad offer_mark_bad pin_reset_bad staging_reuse_bad table_write_bad``. The distance of the
lines from the drain seen was chosen from how often the patch failed, not from a measurement inside the
design. The new part does not catch ``offer_mark_bad`` (row M7): the copy run failed on it at seeds 1 to
3 in its random accesses after the new part, and passed at 4 and 5, so that case still rests on its
proof (``make prove-case-m7``).
