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
survivors 28 and 106; port 29 of 30 and 20 of 20, with survivor 15; coverage as above.

On a copy of the RTL with mutant 111 applied, ``home`` failed with seeds 1 to 8 on ``SMP_DROP rose by 0``,
where the RTL itself passed with each of them.

The port's run left its earlier survivor:

.. code-block:: text

   survivor 15 (all): rtl/port/gray_pointer.sv:25: u_write_data_fifo.u_write_pointer.shifted_next[0]
     stuck at 0 (Yosys's $add, pin Y, bit 0 of 4)

It is not equivalent, but no test can catch it from what the specification sets. The write-data FIFO
holds 6 beats, so its Gray write pointer counts 0 to 11. With bit 0 of the shifted index held at 0, an
odd index is published as the Gray code of the index below it: beats are stored in the right slots,
but the channel side sees the write index rounded down to even, so a beat that leaves the pointer odd
stays hidden until the next beat is written. Migration writes bring a port its two beats two core
cycles apart and a flush clears both pointers, so the FIFO never stalls. On a copy of the RTL with the
mutant in all eight ports, run in the simulator outside sign-off, ``swap`` carried the same 512 beats a
port with the same data and order and the same 4,447 cycles; beat 0 reached ``chN_wd`` about 7.2 ns
after its core-side write against 5.3 ns on average. In ``reset_core`` one port sent two zero filler
beats where the RTL sent beat 0's data and one filler, which the reset rules allow.

Honolulu-TME interface (Channel N) orders the beats and sends them only after their
request, but gives no latency for write data, and the plan's latency budget ends at the port FIFO. A
bound on the time from a beat's core-side write to ``chN_wd`` would have to be set in the interface
first; it is not, so survivor 15 has no test.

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
* A tick is half a ``clk_core`` period, and ``pclk`` holds each level for at least 3 ticks, or longer, at
  any phase to ``clk_core``: a ``pclk`` period of at least three ``clk_core`` periods (2.8 ns against
  0.941 ns; ``pclk`` is 10 ns). The APB and status inputs may change at any tick.
* A synchronizer's flip-flop takes the value that its input has at the edge (no metastability, as in
  any model of these proofs).

With ``pclk`` allowed to hold a level for 2 ticks, a period of two ``clk_core`` periods, part 2 fails with
a counterexample: the APB side starts an access, a one-tick ``apb_presetn`` pulse resets it a ``pclk``
period later, and the core side takes the request after the reset has cleared the access words, before
its own view of the APB reset has fallen. Whether the mutant then shows at an output was not settled:
bounded searches (``abc bmc3``) of both blocks side by side with ``pclk`` at 1 and 2 ticks a level found no
difference within 39 and 52 ticks, in 25 minutes each.

``make prove-mutants-bad`` runs these parts on cases that must fail, besides those of survivor 106:

* An APB side that takes every access as a write (``tests/cases/mutant_write_all/register_apb.patch``):
  part 1 fails in 1 s with a counterexample, a read started after the reset that leaves
  ``access_write`` at 0 in the original and 1 in the mutant while the window is closed. Parts 2 and 3 pass,
  as part 2 runs on the original and part 3 on the core side, which the change leaves as it is.
* Part 2 with ``pclk`` at 2 ticks a level (``register_window_fast.conf``) fails in about 2 s with the
  counterexample above.

Each make target takes about 20 seconds in all.
