Top mutant survivors
====================

The whole sign-off run of commit 827a66e caught 29 of the top's 30 mutants (18 of 20 in control logic)
and left three survivors:

.. code-block:: text

   survivor 28 (all): rtl/top/register_apb.sv:36: u_registers.u_apb.reset_n stuck at 1 in
     'if (!reset_n) begin', in the logic of u_registers.u_apb.access_write
   survivor 106 (control): rtl/top/tracker_sequencer.sv:66: u_tracker.u_sequencer.maintenance_row[1]
     stuck at 1 in 'end else if (fire) begin', in the logic of u_tracker.u_sequencer.maintenance_row
   survivor 111 (control): rtl/top/hotness_tracker.sv:169: '!load_estimate' stuck at 1 in
     'bloom_free && sample_valid && !load_estimate', in the logic of u_tracker.load_sample

Survivor 111 loads a sample together with an estimate that has waited its 256 cycles, so the sample is
kept and the estimate is lost and asked again later. The plan (Hotness tracker) says that such an
estimate takes the next slot and that the sample is dropped and counted, so ``SMP_DROP`` shows it. The
testbench now has that case in ``+test=home`` (``run_sweep_estimate`` in ``tb/tb_top.sv``): with
``EPOCH_LEN`` at 1 it finds the first cycle after an epoch sweep from the samples that sweeps drop, makes
a new slow unit a candidate shortly before a sweep, and times one sample for that first cycle. When
``REFUSE_COUNT`` shows that a selection waited through the sweep, ``SMP_DROP`` must rise by exactly 1,
and otherwise by 0. The sweep's end and the selection's length are not specified, so the bench measures
the first free cycle and tries five lead times.

The other two get no test. Both are proved equivalent by ``make prove-mutants`` (`Proof of survivor
106`_ and `Proof of survivor 28`_ below, with what each proof assumes). The reasoning was:

* 28 leaves ``access_write`` unreset. The register core copies it only after a request toggle, and
  after an APB reset the toggle changes only on the start of an access, which loads ``access_write`` at
  the same edge. The toggle's fall in the reset itself reaches the core while the core's synchronized
  APB reset is still low (``apb_presetn`` is held at least 40 ns), and the core then takes it as
  acknowledged without executing it. This is now proved for a pclk period of at least three core
  periods, with no bound on the length of ``apb_presetn`` after power-on.
* 106 sets bit 1 of the maintenance row when an epoch starts. The row reaches the SRAMs only while
  ``maintenance_enable`` is high, which it is not in the three drain cycles that follow, and the row is
  cleared in the cycle that raises the enable. This is now proved, with the assumptions below.

Results with the new check, each run with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - top bench (``--only lock,design,bench``)
     - PASS, 23 of 23; ``home`` reports ``REFUSE_COUNT +0 in the sweep, +1 after it, SMP_DROP +1``
   * - top coverage
     - PASS, lines 99.88% (1,688 of 1,690), branches 99.57% (696 of 699)
   * - top mutants
     - PASS, 29 of 30 caught, 19 of 20 in control logic; 111 caught by ``test=home``; 28 and 106 survive
   * - top gate simulation on the final netlists of 827a66e
     - PASS, 20 of 20
   * - port bench, coverage, mutants and gate simulation on the same build
     - PASS: bench 15 of 15, coverage, gate simulation 20 of 20, mutants 29 of 30 (survivor 15, below)

The whole sign-off runs of commit 6f57926, whose testbench drives three more protocol races
(``runs/protocol_cases.rst``), gave the same result: top 29 of 30 and 19 of 20 in control logic, with
survivors 28 and 106; port 29 of 30 and 20 of 20, with survivor 15; coverage as above. The release run
of commit 3c91ca7, whose controller model checks the write-data latency, gave top 29 of 30 and 19 of
20, with survivors 28 and 106, and port 30 of 30 and 20 of 20.

On a copy of the RTL with mutant 111 applied, ``home`` failed with seeds 1 to 8 on ``SMP_DROP rose by 0``,
where the RTL itself passed with each of them.

Survivor 15 of the port
-----------------------

The port's runs up to commit a6f48d1 left one survivor:

.. code-block:: text

   survivor 15 (all): rtl/port/gray_pointer.sv:25: u_write_data_fifo.u_write_pointer.shifted_next[0]
     stuck at 0 (Yosys's $add, pin Y, bit 0 of 4)

The write-data FIFO holds 6 beats, so its Gray write pointer counts 0 to 11. With bit 0 of the shifted
index held at 0, an odd index is published as the Gray code of the index below it. The beats are stored
in the right slots, but the channel side sees the write index rounded down to even, so beat 0 of a write
stays hidden until beat 1 is written two core cycles later. Data, order and the swap's cycle count stay
as they were, and the interface gave no write-data latency that the delay could break, so no test caught
it. Sign-off's mutation is in the module, so all eight ports carry it.

The interface now gives that latency (Honolulu-TME interface, section Write-data latency): a beat is
taken at most 0.941 + 4 x 1.25 = 5.94 ns, 4.75 ``clk_ch`` cycles, after the ``clk_core`` edge that wrote
it, with ``ch_wd_ready`` high. The entry is inside the top, so the controller model counts from the
order of a drain pair's four beats, which the top writes into ports N and N ^ 4 on consecutive core
edges. Every run of the bench checks every drain pair it sees, and a late beat gives a line such as

.. code-block:: text

   BENCH ERROR 1058.771 ns: port 4 write beat 0 of line 8: 4.98 clk_ch cycles after its latest entry, allowed 4.75

``tests/cases/mutant_15/gray_pointer.patch`` applies the mutation to the write pointer of the write-data
FIFO alone, through a parameter that only the patched copy has. The runs in the simulator use the
recipe of ``make bench-cases-bad`` (seed 1) on a copy of ``rtl/`` in ``build/cases/mutant_15``, and on
the RTL itself. Sign-off's mutant run (``signoff run signoff/channel_port.toml -D build=build -j 4
--only mutants``) had its own output folder each time.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, commit a6f48d1
     - After, commit 2ac4bbd
   * - 10 bench runs on the RTL, simulator
     - not run
     - BENCH PASS in each, 3,012 to 21,542 beats checked a run, longest 4.53 cycles
   * - 10 bench runs with the patch, simulator
     - not run
     - BENCH FAIL in each, first at 4.98 cycles against 4.75
   * - ``make bench``
     - not run
     - SIGNOFF PARTIAL at both levels, lock, design and bench passed (15 of 15, 23 of 23), 2 min 30 s
   * - ``make bench-4state``
     - not run
     - BENCH PASS in all 10 runs, 18 s
   * - port mutants
     - 29 of 30 caught, 20 of 20 in control logic, survivor 15, 3 min 41 s
     - 30 of 30 caught, 20 of 20 in control logic, 15 caught by ``test=swap``, 3 min 13 s
   * - top mutants
     - not run
     - PASS, 29 of 30 and 19 of 20 in control logic, survivors 28 and 106 as above, 11 min 1 s

Mutant 103 (control) is proved equivalent in both runs and replaced, as before. In the sign-off runs on
Verilator the longest latency was also 4.53 cycles in each run. With the patch, the beats were taken
5.94 to 7.82 ns after their entry, where the RTL gave 4.69 to 5.94 ns, as a probe module outside the
testbench counted them in ``swap`` and ``copy`` (simulator, seed 1).

What the check does not cover:

* The bench starts the channel clock of port N 0.149 N ns after that of port 0, so the phase between
  ports N and N ^ 4 is fixed. The RTL stays 0.22 cycles under the bound in every run, and with the patch
  only beat 0 of ports 4 to 7 was flagged (the first 40 errors of each run). Other phases were not run.
  By reasoning, the RTL can come up to the bound at some of them, and fewer of the mutant's beats cross it.
* The slots come from the top's order of a drain pair's beats (Honolulu-TME plan, section Copy). A
  change of that order breaks the check.
* A beat that waited for ``ch_wd_ready``, for an earlier beat or for its request to be taken only serves
  as a reference for the rest of its pair. Writes taken during a reset,
  in the 20 edges after a core reset or on the scan clock are left out, and so is a pair that lost one
  of its writes to a reset.
* Gate-level simulation and coverage were not run with the new check.

Proof of survivor 106
---------------------

``make prove-mutants`` proves survivor 106 equivalent to the RTL at the outputs of the hotness tracker
and at the pins of its six SRAMs, with SymbiYosys and Yosys's ``read_slang``, in about 5 seconds (each
of its three proofs takes 0 to 2 s). The mutant is ``tests/cases/mutant_106/tracker_sequencer.patch``,
applied to a copy of ``rtl/`` in ``build/proofs/mutants``; the scripts are in ``scripts/proofs/mutants``.

The team's equivalence checker came first, on ``hotness_tracker``, the smallest unit in which the claim
holds (the sequencer's own outputs differ). Its job and the verdicts are in ``tools/``. In modes ``reset``
(core reset for one cycle), ``replace`` and ``reset`` with registers chosen after the reset, it answered
``INCONCLUSIVE (exit 2)`` each time, after 199 to 558 s, naming bit 1 of the register
``u_sequencer.maintenance_row`` as the one point that differs: "runs made paired registers differ, but
no port showed it". It pairs registers, and the mutant changes that register in cycles in which nothing
reads it, so it cannot prove the mutant equal; hence the open tools.

The proof has three parts, each between the original and the mutated unit with the same inputs:

1. The sequencer (``tracker_sequencer``, ``sequencer_miter.sv``), each copy starting from a state of its
   own, with the reset low at the first edge and free after it: from that edge on, every output but
   ``maintenance_row`` is equal, and ``maintenance_row`` is equal whenever ``maintenance_enable`` is high.
   It is proved by k-induction of depth 1 with helper invariants, themselves proved with it: the
   registers are equal but for the row in the three drain cycles; the SRAMs are enabled exactly in the
   clear and in the sweep after the drain; and the prescaler stays below 3 + 2 x row + write during a
   sweep (below 3 - drain in the drain), so no epoch can start before the sweep ends.
2. One step of the tracker around its sequencer (``step_miter.tcl``): ``hotness_tracker`` with its SRAM
   macros and its sequencer cut out, their pins made ports, and every flip-flop turned into an input (its
   output) and an output (its next state). From any state that both copies share, one edge gives the same
   tracker outputs, the same pins at every SRAM (chip enable, write enable, address, write data, clock),
   the same inputs to the sequencer and the same next state, (a) when both copies get the same sequencer
   outputs (``tracker_rows_equal.conf``), and (b) when ``maintenance_enable`` is low and each copy has a
   row of its own (``tracker_enable_low.conf``). The design has no state there, so the first step is the
   whole proof. This is the check that every reader uses the row only under ``maintenance_enable``, with
   no list of readers to trust: it compares every output and every next state of the tracker.
3. Together: (a) and (b) cover every pair of sequencer outputs that part 1 allows. So if both trackers
   have the same registers at an edge, they have the same registers after it and the same outputs and
   SRAM pins at it; the SRAMs, given the same pins at every edge, hold the same rows and give the same
   read data, which is why the step proof may give both the same free read data. By induction over the
   edges the outputs are equal in every cycle.

What it assumes:

* Both designs power up with the same contents in every register, as the mutant is the original with
  one change. Part 1 alone allows each sequencer its own start; the whole proof needs the same start
  for the rest of the tracker, whose unreset pipeline registers (``stage0_unit`` and the like) start
  unknown.
* ``core_reset_n`` is low at the first edge; after it, it and every other input are free (``EPOCH_LEN``
  may change at any edge).
* An SRAM macro given the same pins at every edge gives the same read data, whatever data that is.
* The tracker and its SRAMs run on ``clk_core`` alone.

What was tried and not kept: the same claim for the whole tracker with the sequencer inside, from a
start of its own for each copy. With helper invariants for the unreset registers (each equal while the
valid bit that guards it is set), SymbiYosys's k-induction in Yices gave no answer in 25 minutes at
depth 1 nor in 20 at depth 3, and ``abc pdr`` had not converged when it was stopped, after 28 minutes
without these invariants and 2 with them. The three parts above need the same start but take seconds.

``make prove-mutants-bad`` runs the same proofs on mutants that are not equivalent, and each must fail:

* Survivor 111 (``tests/cases/mutant_111/hotness_tracker.patch``): the sequencer proof passes (111 does
  not touch it) and both step proofs fail, in 2 to 3 s, with a counterexample: an estimate waiting its
  256 cycles and a sample in the merge register, after the clear and outside a sweep. The mutant admits
  the sample as well as the estimate (the next ``stage0_sample`` is 1 against 0) and does not count it as
  dropped (the next ``drop_add`` is 7 against 8), the case that ``test=home`` checks.
* A sequencer that sets bit 1 of the row as the sweep moves to the next row, while the SRAMs read it
  (``tests/cases/mutant_sweep_row/tracker_sequencer.patch``): the sequencer proof fails in 1 s with a
  counterexample to induction. A trace from the reset would be some 1,300 cycles long (the clear, then
  an epoch of at least 1,024 cycles), which the proof does not search.

Proof of survivor 28
--------------------

``make prove-mutants`` also proves survivor 28 equivalent at the outputs of ``register_block`` (the APB
side, the configuration outputs and the table port), in about 15 seconds: 7 to 13 s for the window
below, about 1 s for each of the other two parts. The mutant is ``tests/cases/mutant_28/register_apb.patch``,
which moves ``access_write`` into a block of its own that loads it at every start, in the reset too, as
the mutation does.

The team's equivalence checker came first, on ``register_block``, the smallest unit with both sides of
the handshake. Its job and the verdicts are in ``tools/``. In modes ``reset`` (both resets for four
cycles), ``replace`` and ``reset`` with races held it answered ``NOT-EQUIVALENT (exit 1)`` in about 12 s,
"the designs differ at apb_prdata[0] in frame 36", with ``access_write`` as the register that differs.
Its job sets no relation between ``pclk`` and ``clk_core``, and its trace has the two designs part at
``request_toggle``, which the mutant does not change. Replayed in RTL simulation the trace keeps the
outputs equal to its end, although the core side takes an access while the two ``access_write`` differ,
with ``pclk`` about as fast as ``clk_core``. It is no verdict for the clocks that the block has, hence
the open tools, with a relation between the clocks.

The proof has three parts:

1. The APB side (``register_apb``, ``register_apb_miter.sv``), each copy starting from a state of its own,
   with the reset low at the first ``pclk`` edge: from that edge on, every output but ``access_write`` is
   equal, and ``access_write`` is equal while the window is closed. The window opens at each reset edge
   and closes at the next start taken outside a reset. k-induction of depth 4.
2. The window (``register_window.sv``), on the original ``register_block`` alone, with both clocks in
   Yosys's multiclock mode, where each step is a tick at which any input may change: at every
   ``clk_core`` edge at which the core side takes a new access (``access_valid`` rises: no access held,
   ``request_sync`` unlike the acknowledge toggle, neither reset), the window is closed. This is the
   reasoning's "after an APB reset the toggle changes only on the start of an access", through the
   synchronizers. ``abc pdr`` finds the invariant.
3. The core side (``register_core``, ``register_core_miter.sv``): two copies with the same inputs but
   ``access_write``, which each takes from its own APB side and which is equal at every edge at which an
   access is taken, with both resets low at the first edge: from that edge on every output is equal.
   k-induction of depth 4, with the invariant that the registers are equal but the held access words,
   which no reset sets and which are equal while an access is held.

Together: the designs differ only in ``access_write``, which only the core side reads. Parts 2 and 1 give
that it is equal whenever the core side takes an access; part 3 then keeps the core side's outputs
equal, so the APB side gets the same inputs in both and part 1 keeps its other outputs equal; the
synchronizers and the table port are the same logic with the same inputs. Every path between the parts
passes through a register, so by induction over the ticks the outputs are equal at every tick.

What it assumes:

* Both designs power up with the same contents in every register; each part alone allows each copy its
  own start.
* ``apb_presetn`` and ``core_reset_n`` are low from power-up until ``pclk`` has risen twice and
  ``clk_core`` three times after that. After that both are free: ``apb_presetn`` may be low for a single
  tick, where the reasoning took at least 40 ns.
* A tick is half a ``clk_core`` period, and ``pclk`` holds each level for at least 2 ticks, or longer, at
  any phase to ``clk_core``: a ``pclk`` period of at least two ``clk_core`` periods (1.9 ns against
  0.941 ns; ``pclk`` is 10 ns). The APB and status inputs may change at any tick. Up to release 1.2 the
  bound was three periods; since release 1.3 the APB side takes its reset from a clocked copy of its
  synchronizer, one ``pclk`` edge later, which closes the window sooner.
* A synchronizer's flip-flop takes the value that its input has at the edge (no metastability, as in
  any model of these proofs).

With ``pclk`` allowed to hold a level for 1 tick, a period of one ``clk_core`` period, part 2 fails with
a counterexample: the APB side starts an access, a one-tick ``apb_presetn`` pulse resets it a ``pclk``
period later, and the core side takes the request after the reset has cleared the access words, before
its own view of the APB reset has fallen. Whether the mutant then shows at an output was not settled:
bounded searches (``abc bmc3``) of both blocks of release 1.2 side by side with ``pclk`` at 1 and 2 ticks a
level found no difference within 39 and 52 ticks, in 25 minutes each.

``make prove-mutants-bad`` runs these parts on cases that must fail, besides those of survivor 106:

* An APB side that takes every access as a write (``tests/cases/mutant_write_all/register_apb.patch``):
  part 1 fails in 1 s with a counterexample, a read started after the reset that leaves
  ``access_write`` at 0 in the original and 1 in the mutant while the window is closed. Parts 2 and 3 pass,
  as part 2 runs on the original and part 3 on the core side, which the change leaves as it is.
* Part 2 with ``pclk`` at 1 tick a level (``register_window_fast.conf``) fails in about 2 s with the
  counterexample above.

Each make target takes about 20 seconds in all.

Survivors of release 1.3
------------------------

The release run of b832d9f drew the mutants anew, since the new RTL adds expressions, and left these:

.. code-block:: text

   top  survivor 1 (all): rtl/port/flush_handshake.sv:61: bit 0 of a constant inverted in
     'if (in_reset) begin', in the logic of u_port[2].u_core_handshake.acknowledge
   top  survivor 98 (control): rtl/port/flush_handshake.sv:23: '!reset_n' stuck at 0, in the logic of
     u_port[4].u_core_handshake.in_reset
   top  survivor 107 (control): rtl/top/tracker_sequencer.sv:66: u_tracker.u_sequencer.maintenance_row[1]
     stuck at 1 in 'end else if (fire) begin'
   port survivor 11 (all): rtl/port/core_side.sv:160: u_core_side.write_slot[3] stuck at 1 in
     'request_write && write_slot[slot]', in the logic of u_core_side.demand_flags

* 107 is survivor 106 of the earlier draws, the same change on the same line, and ``make prove-mutants``
  proves it by the same patch (`Proof of survivor 106`_). Survivor 28 of the earlier draws is not drawn
  as a survivor any more.
* 98 keeps port 4's core side out of its ``in_reset`` register, so its lost count and the other flops
  reset from that register keep their values over a core reset, while the flush still runs from the
  request. ``+test=reset_channel`` now reads every ``LOST_N`` after the core reset that follows its
  channel resets, after checking that each port lost a request to them, and requires 0 (6a04bff). On a
  copy of the RTL with the mutant applied by hand to that instance, the run failed with ``LOST_4 reads 1
  after the init sweep, not 0``, and a sign-off mutants run of the top on that commit listed 98 as caught
  by ``test=reset_channel``.
* 1 holds port 2's core-side acknowledge at 1 instead of 0 while the core side is in reset. The channel
  side reads it only when both resets overlap and the channel reset is released first, and then leaves
  its flush sooner: in a unit simulation of the port with release gaps of 3.3 ns or more,
  ``ch_rd_ready`` rose 10.8 to 12.8 ns after ``rst_core_n`` rose, against 15.4 to 17.5 ns on the RTL. No
  transfer, credit or register changes. The interface gives no bound on that time, so no test was
  written, and the mutant is not equivalent, so no proof was either. It stays a survivor.
* 11 lets slot 3 of the port's demand flags take the type of every request written, not only of the one
  in slot 3, which can change the count of demand requests that a flush adds to ``core_lost``. It was not
  analysed further and has no test.

The release bars ran on 893353b, which holds the new check, and left survivors 1 and 107 at the top (29
of 30 caught, 19 of 20 in control logic) and 11 in the port (29 of 30, 20 of 20).

Survivors of release 1.4
------------------------

The release run of a5f63a8 drew the mutants anew (the port's index widths changed with the request
FIFO of 12 entries) and passed both mutant checks with these survivors:

.. code-block:: text

   top  survivor 1 (all): rtl/port/core_side.sv:156: u_port[2].u_core_side.request_write_index[0]
     inverted in 'request_write_index == FIRST_INDEX', in the logic of u_port[2].u_core_side.write_slot
   top  survivor 2 (all): rtl/port/flush_handshake.sv:61: bit 0 of a constant inverted in
     'if (in_reset) begin', in the logic of u_port[2].u_core_handshake.acknowledge
   top  survivor 98 (control): rtl/port/flush_handshake.sv:23: '!reset_n' stuck at 0, in the logic of
     u_port[4].u_core_handshake.in_reset
   top  survivor 107 (control): rtl/top/tracker_sequencer.sv:66: u_tracker.u_sequencer.maintenance_row[1]
     stuck at 1 in 'end else if (fire) begin'
   port survivor 11 (all): rtl/port/core_side.sv:160: u_core_side.write_slot[3] stuck at 1 in
     'request_write && write_slot[slot]', in the logic of u_core_side.demand_flags

* 1 and 11 corrupt the demand flags of the port's request FIFO, so a flush counts the wrong number of
  demand requests into ``LOST_N``. The bench compared ``LOST_N`` only within a slack of a full FIFO
  plus two, because up to two requests that the controller took just before a flush may be counted.
* 98 is the survivor of release 1.3 again. The check of 6a04bff reads ``LOST_N`` after a core reset and
  requires 0, after checking that each port lost a request to its channel reset. A port's losses can all
  be demand requests that the top dropped while the port was not ready, which the top's count holds and
  the core reset clears, and then the kept count of the port's core side is 0 as well. Which of the
  sign-off run's draws left port 4 so was not traced.
* 2 is survivor 1 of release 1.3, and 107 is survivor 106 of the earlier draws (``make prove-mutants``
  proves it, and passed in the release run).

8c8ae60 makes ``+test=reset_channel`` exact where the interface allows it. Before the two resets in
mid-swap and before each port's reset in traffic, the controller holds ``ch_req_ready`` low for 24
channel cycles, so the core side has seen every release when the flush starts, and ``LOST_N`` must then
rise by exactly the demand requests that the host had accepted for that port and that never reached its
controller. Each port's reset in traffic also follows a demand read sent as the controller stops, which
waits in the port's FIFO, so the core side itself always counts a loss. On copies of the RTL with each
mutant applied by hand to its instance, the run failed at seeds 1 and 2:

.. code-block:: text

   98:  lost count over a core reset: LOST_4 reads 10 after the init sweep, not 0
   1:   channel reset in swap: LOST_2 rose by 6, the bench counts exactly 8 demand requests lost
   11:  channel reset in traffic: LOST_0 rose by 16, the bench counts exactly 6 demand requests lost

The mutant checks of ``.ci/run`` on 8c8ae60 (same draw) then caught 1 and 98 at the top by
``test=reset_channel`` and 11 in the port by the same run: top 29 of 30 and 19 of 20 in control logic
(survivors 2 and 107), port 30 of 30 and 20 of 20. Survivor 2 keeps the reasoning of release 1.3 and
has no test. The release bars ran on 120e646, with the bench of a5f63a8, and judged the survivors of
the release run.

Faults outside the draw
-----------------------

Two one-line faults, neither in sign-off's draw, were reported to pass every test of CI at commit
e034748. Each now has a test, and a patch in ``tests/cases`` on which that test must fail, in CI and in
``make signoff``.

.. code-block:: text

   rtl/top/transport.sv:194, demand-issue branch of the credit logic
     old: ok_mig_next[n] = (credit_spent[n] >= MIG_CREDITS) | (aged_kept[n] & (credit_spent[n] != 4'd0));
     new: ok_mig_next[n] = (credit_spent[n] >= MIG_CREDITS) | (aged_kept[n] | (credit_spent[n] != 4'd0));
   rtl/top/tracker_sample_merge.sv:35, reset branch
     old: clash_count <= '0;
     new: ;

Credit of an aged pair
~~~~~~~~~~~~~~~~~~~~~~

An aged migration pair takes a port's next credit, which needs a credit to be there. The fault lets
the pair go in the cycle after a demand request took the port's last credit. The port's 4-bit count
then wraps to 15, the top sends about 15 requests more than the port's 12-entry FIFO holds, and
requests reach the controller twice, out of order or not at all. The condition needs the pair to be
aged, the demand to take the last credit, and the pair's other port to have a credit in the next
cycle, which no run of the testbench reached: all twelve passed with the fault at seeds 1 to 8.

``+test=stall`` now has a phase for it (``aged_pair_trials`` in ``tb/tb_top.sv``). During the run's
swap it picks one lane and runs 24 trials on the lane's two ports:

* both controllers stop taking requests, 32 host reads alternate between the two ports, and the
  stream stops on a read to the port that led while the swap's pair of that lane ages (160 cycles);
* each controller takes one request, timed from the clock edges so that one core edge lies between
  the two, so the read at the head spends the leading port's first credit while the pair still waits
  for the other port;
* the other port is released first and the leading port 40 cycles later, so that more reads reach
  the leading port while its FIFO is still full. A single request sent past the credits is absorbed
  by the port's output register, and a first draft that released both ports together passed with the
  fault.

Every read must reach its controller within 2,000 cycles of its trial, and the swap must last through
the 24 trials. The scoreboard's own checks usually fail first.

.. list-table::
   :header-rows: 1

   * - Run of ``+test=stall``
     - RTL
     - With ``tests/cases/mutant_aged_credit/transport.patch``
   * - Simulator, seeds 1 to 8
     - BENCH PASS in each
     - BENCH FAIL in each
   * - Simulator, seeds 9 to 40
     - BENCH PASS in each
     - BENCH FAIL in each, with the RTL's assertions removed
   * - Verilator, seeds 1 to 8
     - BENCH PASS in each
     - BENCH FAIL in each with the assertions removed; with them, ``a_credit_held`` stops each run
   * - Simulated length
     - 18.6 us, against 10.1 us before the phase
     -

The first error at seed 1 is ``BENCH ERROR 2578.622 ns: port 3: request 1827 arrived after request
1845``. ``make bench-faults-bad`` runs the patched copy at seed 1 and requires ``BENCH FAIL``. The
seeds 9 to 40 and the Verilator runs used the bench before its last edit, which added only the check
that the swap lasts through the trials.

The catch is not certain in each trial. A probe inside the top (not kept) showed 11 to 17 of the 24
trials reaching the fault's condition at seeds 1 to 12, and the first corrupted trial came within
trials 0 to 4 at every one of the 40 seeds. The rest miss because a port kept a spare credit after
the fill or no offer of the swap waited in that lane, which the ports do not show. The edge timing
takes equal credit-return latency on both ports. The fault's other effect, a pair that is not aged
taking one of the two credits kept for demand, changes only timing and has no test.

Reset of the clash count
~~~~~~~~~~~~~~~~~~~~~~~~

``clash_count`` holds the samples of a cycle in which more than one port sampled, and is zero in every
state reached from reset: the redirect stage marks at most every second demand request, it sends one
demand request a cycle, and every port reports its sample with the same latency, so two ports never
sample in one cycle. This rests on that reasoning, and no proof was run. Without its reset the
register keeps its power-up value through the reset, and the tracker adds it to ``SMP_DROP`` at the
first edge after the reset, so a chip would read 0 to 15 dropped samples after power-on. A run from
zeros reads 0.

The control test of the four-state bench (``scripts/signoff/top_bench.sv``) now reads all 23
registers over APB after the first reset, before any traffic, and requires each reset value with no
unknown bit and no ``apb_pslverr``. ``make own-four-state-registers-bad`` runs it on a copy with
``tests/cases/mutant_clash_reset/tracker_sample_merge.patch`` and requires the ``SMP_DROP`` line.

.. list-table::
   :header-rows: 1

   * - Run of the control test
     - Result
   * - RTL (``own-four-state``)
     - ``ok   23 of 23 registers read their reset values after the first reset``, BENCH PASS
   * - Routed netlists of a layout built from the RTL of e034748 (``own-four-state-netlist``)
     - 23 of 23, BENCH PASS
   * - RTL with the patch (``own-four-state-registers-bad``)
     - ``MISS SMP_DROP (0x024) reads 0000000x with apb_pslverr 0 after reset, reset value 00000000``,
       BENCH FAIL

``make signoff`` in a fresh clone of b218d0e passed at both levels with the new tests, and so did
``.ci/run`` on the same commit. The mutant checks of both runs caught port 30 of 30 and 20 of 20 and
top 29 of 30 and 19 of 20, with survivors 2 and 107 as before, and top coverage stayed at 99.88% of
lines and 99.58% of branches.
