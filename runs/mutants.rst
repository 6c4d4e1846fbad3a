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

The other two are equivalent by the reasoning below, which no proof has checked, and get no test:

* 28 leaves ``access_write`` unreset. The register core copies it only after a request toggle, and
  after an APB reset the toggle changes only on the start of an access, which loads ``access_write`` at
  the same edge. The toggle's fall in the reset itself reaches the core while the core's synchronized
  APB reset is still low (``apb_presetn`` is held at least 40 ns), and the core then takes it as
  acknowledged without executing it.
* 106 sets bit 1 of the maintenance row when an epoch starts. The row reaches the SRAMs only while
  ``maintenance_enable`` is high, which it is not in the three drain cycles that follow, and the row is
  cleared in the cycle that raises the enable.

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
