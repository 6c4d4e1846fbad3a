Releases
========

Release 1.5
-----------

Release 1.5 builds both levels from the RTL of release 1.4 again, with the top's SRAM clock buffers fed
by ``SRAM_FEED_REACH`` (d82e0a2) and the own clock-tree check judging every sink of a tree (b787715).
Its figures come from one run of ``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of ada5440 with an empty build folder, and from the release bars that followed on that build.
What changed is in the run record SRAM clock pins on the core tree.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - synthesis, both levels to GDS and the port's views
     - 8
     - 4 minutes
     - port 11,694 cells, top 67,002; the port's layout that of release 1.4
   * - ``signoff run`` on ``channel_port``, ``--record``
     - 8
     - 16 minutes (its ir check ended at 938 s)
     - ``SIGNOFF PASS channel_port: 26 passed``
   * - ``signoff run`` on ``honolulu_tme``, ``--record``
     - 8
     - 52 minutes (its drc check ended at 3,091 s)
     - ``SIGNOFF PASS honolulu_tme: 28 passed``
   * - own checks, floorplan and scan checks, scan simulations, cut proofs, mutant proofs, protocol
       cases, port-pin bench and reset proofs, each with its bad case
     - 2 to 4
     - 10 minutes
     - every step passed
   * - whole ``make signoff``
     - 8
     - 82 minutes (18:10 to 19:33)
     - ``ALL SIGN-OFF STEPS PASSED``

The clone stood where no lock files lay beside it, so both runs gave ``N/A lock there is no
../shared/lock, so nothing was compared``; the release bars below compared the lock. The own
clock-tree check of the run:

.. code-block:: text

   ok   SS clk_core insertion to every clk_core sink: 566.1 ps at u_transport.stage5_request[625]$_DFFE_PP_/CLK, over 33774 sinks (33683 flops, 67 latches, 24 SRAM clock pins) (at most 600)
   ok   SS clk_core skew over every clk_core sink: 85.2 ps, 480.9 at scan_lockup_28_0/CLK to 566.1 (at most 100)
   ok   FF clk_core insertion to every clk_core sink: 380.8 ps at u_transport.stage5_request[399]$_DFFE_PP_/CLK, over 33774 sinks (33683 flops, 67 latches, 24 SRAM clock pins) (at most 600)
   ok   FF clk_core skew over every clk_core sink: 53.7 ps, 327.1 at scan_lockup_24_0/CLK to 380.8 (at most 100)

Every ``clk_chN`` tree passed at SS and FF, at most 238.2 ps and 13.6 ps at SS. Hold buffers: port
770 (2.53% of its cell area), top 4,279 (2.93%), against 10%. The clock-tree bad case failed as it
must: ``MISS SS clk_core insertion to every clk_core sink: 1266.1 ps``.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` then ran on 9708cb9 on the same build, the top's with 8
threads beside the port's with 3, each with its own ``--out``, and ``.ci/run`` beside them on 4 more
from the second minute. The port's took 34 minutes and the top's 49, its drc check ending at 2,942 s.
9708cb9 holds the sources of ada5440 and the new ``runs/signoff.csv``. The lines that they printed,
without their notes:

.. code-block:: text

   signoff 1.6d: channel_port (block, asap7); logs in /var/cache/tme/rel_build/signoff/release-channel_port
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  lvs          7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 117 s
   PASS  routing      6 of 6 items passed, 135 s
   PASS  rtl          5 of 5 items passed, 136 s
   PASS  equiv        5 of 5 items passed, 390 s
   PASS  crossings    8 of 8 items passed, 760 s
   PASS  coverage     3 of 3 items passed, 836 s
   PASS  electrical   13 of 13 items passed, 1015 s
   PASS  parasitics   3 of 3 items passed, 1015 s
   PASS  corners      11 of 11 items passed, 1015 s
   PASS  slack        36 of 36 items passed, 1016 s
   PASS  bench        16 of 16 items passed, 1044 s
   PASS  power        5 of 5 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  clocks       13 of 13 items passed, 1421 s
   PASS  constrained  19 of 19 items passed, 1421 s
   PASS  exceptions   3 of 3 items passed, 1421 s
   PASS  sdc          22 of 22 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  gatesim      22 of 22 items passed, 2010 s
   PASS  mutants      2 of 2 items passed, 2046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS channel_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: honolulu_tme (block, asap7); logs in /var/cache/tme/rel_build/signoff/release-honolulu_tme
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 110 s
   PASS  bench        25 of 25 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  electrical   13 of 13 items passed, 667 s
   PASS  slack        42 of 42 items passed, 670 s
   PASS  corners      11 of 11 items passed, 671 s
   PASS  macros       19 of 19 items passed, 682 s
   PASS  power        13 of 13 items passed, 694 s
   PASS  routing      6 of 6 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1057 s
   PASS  gatesim      24 of 24 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 2741 s
   PASS  clocks       13 of 13 items passed, 2910 s
   PASS  exceptions   3 of 3 items passed, 2911 s
   PASS  constrained  19 of 19 items passed, 2918 s
   PASS  sdc          30 of 30 items passed, 2922 s
   PASS  drc          3 of 3 items passed, 2942 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant checks of both bars drew the survivors of the release run: none at the port, 2 and 107 at
the top.

Release 1.4
-----------

Release 1.4 builds both levels from the RTL again, with each port's request FIFO at 12 entries and its
data FIFOs at 5. Its figures come from one run of ``make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of a5f63a8 with an empty build folder, and from the release
bars that followed on that build. What changed is in the run record Request credits.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - synthesis, both levels to GDS and the port's views
     - 8
     - 7 minutes (the top's GDS after 7)
     - port 11,694 cells, top 67,716
   * - ``signoff run`` on ``channel_port``, ``--record``
     - 8
     - 24 minutes
     - ``SIGNOFF PASS channel_port: 27 passed``
   * - ``signoff run`` on ``honolulu_tme``, ``--record``
     - 8
     - 58 minutes (its drc check ended at 3,460 s)
     - ``SIGNOFF PASS honolulu_tme: 29 passed``
   * - own checks, floorplan and scan checks, scan simulations, cut proofs, mutant proofs, protocol
       cases, port-pin bench and reset proofs, each with its bad case
     - 4
     - 14 minutes
     - every step passed
   * - whole ``make signoff``
     - 8
     - 104 minutes (1:43:46)
     - ``ALL SIGN-OFF STEPS PASSED``

``.ci/run`` ran beside the sign-off runs, on e5d426d (the same sources with the records), with an empty
``HOME`` and 4 threads, and exited with 0 after 46 minutes.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` then ran on 120e646 on the same build, the top's with 8
threads beside the port's with 3, each with its own ``--out``. Both started when the top's sign-off run
had ended, so for their first 14 minutes the make's own steps ran beside them on 4 more threads, and
``.ci/run`` on 4 more from the eighth minute, which oversubscribed the 15 cores. The port's took 43
minutes. 120e646 holds the bench of a5f63a8 and the new ``runs/signoff.csv``. The lines that they
printed, without their notes:

.. code-block:: text

   signoff 1.6d: channel_port (block, asap7); logs in /var/cache/rel14/build/signoff/release-channel_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 61 s
   PASS  equiv        5 of 5 items passed, 131 s
   PASS  crossings    8 of 8 items passed, 282 s
   PASS  grid         7 of 7 items passed, 542 s
   PASS  rtl          5 of 5 items passed, 542 s
   PASS  routing      6 of 6 items passed, 743 s
   PASS  coverage     3 of 3 items passed, 1028 s
   PASS  bench        16 of 16 items passed, 1137 s
   PASS  electrical   13 of 13 items passed, 1151 s
   PASS  parasitics   3 of 3 items passed, 1151 s
   PASS  corners      11 of 11 items passed, 1151 s
   PASS  slack        36 of 36 items passed, 1152 s
   PASS  clocks       13 of 13 items passed, 1529 s
   PASS  constrained  19 of 19 items passed, 1529 s
   PASS  exceptions   3 of 3 items passed, 1529 s
   PASS  sdc          22 of 22 items passed, 1530 s
   PASS  power        5 of 5 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  gatesim      22 of 22 items passed, 2500 s
   PASS  mutants      2 of 2 items passed, 2552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_host_accept_per_kcycle=999 bench_workload_mixed_end_ns=27076 bench_swap_cycles=4447 synth_cells=9393 die_area_um2=4346 core_area_um2=4065.8 cell_area_um2=2461.4 wire_length_um=94716 power_mw=2.396 period_ns=0.941 setup_slack_ns=0.022065 hold_slack_ns=0.007953 timed_endpoints=17447 exceptions=20 excepted_endpoints=5718 max_delays_ns=2.191
   SIGNOFF PASS channel_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: honolulu_tme (block, asap7); logs in /var/cache/rel14/build/signoff/release-honolulu_tme
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 305 s
   PASS  electrical   13 of 13 items passed, 306 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  corners      11 of 11 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  crossings    9 of 9 items passed, 477 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  bench        25 of 25 items passed, 653 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  rtl          6 of 6 items passed, 797 s
   PASS  power        13 of 13 items passed, 1171 s
   PASS  routing      6 of 6 items passed, 1433 s
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  macros       19 of 19 items passed, 1563 s
   PASS  ir           2 of 2 items passed, 1734 s
   PASS  clocks       13 of 13 items passed, 3112 s
   PASS  exceptions   3 of 3 items passed, 3112 s
   PASS  constrained  19 of 19 items passed, 3120 s
   PASS  sdc          30 of 30 items passed, 3121 s
   PASS  mutants      2 of 2 items passed, 3131 s
   PASS  drc          3 of 3 items passed, 3476 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_host_accept_per_kcycle=999 bench_workload_mixed_end_ns=27076 bench_swap_cycles=4447 synth_cells=42425 die_area_um2=1.936e+05 core_area_um2=1.916e+05 cell_area_um2=9217.9 wire_length_um=1.5306e+06 power_mw=195.23 period_ns=0.941 setup_slack_ns=0.022236 hold_slack_ns=0.010961 timed_endpoints=58225 exceptions=25 excepted_endpoints=6209 max_delays_ns=12.191
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's took 58 minutes, its drc check ending at 3,476 s. The mutant checks of both bars drew the
survivors of the release run (port 11; top 1, 2, 98 and 107), since they ran the bench of a5f63a8.

Release 1.3
-----------

Release 1.3 builds both levels from the RTL again. Its figures come from one run of
``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of b832d9f with an empty build
folder, and from the steps and release bars that followed on that build. What changed is in the run
records Reset assertion at the transfer pins and in the handshakes, and Selection budget.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - synthesis, both levels to GDS and the port's views
     - 8
     - 7 minutes (the port's GDS after 1.5, the top's after 7)
     - port 11,414 cells, top 69,715
   * - ``signoff run`` on ``channel_port``, ``--record``
     - 8
     - 20 minutes
     - ``SIGNOFF PASS channel_port: 27 passed``
   * - ``signoff run`` on ``honolulu_tme``, ``--record``
     - 8
     - 64 minutes (its drc check ended at 3,845 s)
     - ``SIGNOFF PASS honolulu_tme: 29 passed``
   * - own checks, floorplan and scan checks, scan simulations, cut proofs, mutant proofs, protocol
       cases, port-pin bench and reset proofs, each with its bad case
     - 4
     - 17 minutes
     - every step passed but ``own-checks``, whose four-state run on the routed netlists failed its start
       check
   * - whole ``make signoff``
     - 8
     - 107 minutes (6,441 s)
     - ``FAILED: own-checks``

The four-state run failed on its own start check: it requires some control output to be unknown before
the first clock edge, to show that the run starts from unknown flops, and the control outputs are now
gated by their synchronized resets, which the netlist's reset flops clear at once. The bench counts the
scan outputs too since a802ae6, and ``make own-checks`` and the two four-state bad cases passed on the
same build at that commit: the RTL run found 3 of 27 control outputs and no scan output unknown before
the first edge, the netlist run none of the control outputs and 32 of 32 scan outputs. The steps that
``own-checks`` holds after the four-state run, latency and clock-pin slew, had not run in the make and
ran then (worst latency 6 core cycles over 152 single requests).

While the release bars ran, ``make views`` was started on the same build from a second clone whose
files were newer than the build, so make took synthesis to be out of date. It synthesized the port and
ran its flow and its views again, and the top's flow up to global routing, before it was stopped in the
top's detailed routing. The port's DEF, netlist, LEF and timing views and the top's synthesis came out
with the hashes that the sign-off runs had recorded; the top's routed database, DEF and GDS were not
touched. The port's GDS was merged again, with a new hash, and the port's release bar, which was running
then, judged that file. The hand-off views and the pin table were not written for this release.

A first release build, on 37d944c, was stopped after the port's sign-off failed structure and
equivalence: a port output that a gate drives alone got a buffer whose input net kept the port's name,
so the written netlist joined the buffer's input and output. b832d9f renames that net. A port run of
the trial before it had failed only electrical, on the same three outputs without a buffer.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` then ran on 893353b on the same build, the port's with 4
threads (32 minutes) beside the top's with 8 (68 minutes, 4,059 s to its drc check), each with its own
``--out``, while the last own steps of the make were still going. 893353b holds the check for survivor
98 in ``+test=reset_channel``, which the bars' bench, coverage, gate simulation and mutants ran. The
lines that they printed, without their notes:

.. code-block:: text

   signoff 1.6d: channel_port (block, asap7); logs in /var/cache/rel13/build/signoff/release-channel_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 103 s
   PASS  equiv        5 of 5 items passed, 119 s
   PASS  parasitics   3 of 3 items passed, 498 s
   PASS  electrical   13 of 13 items passed, 498 s
   PASS  slack        36 of 36 items passed, 498 s
   PASS  corners      11 of 11 items passed, 498 s
   PASS  routing      6 of 6 items passed, 751 s
   PASS  power        5 of 5 items passed, 999 s
   PASS  bench        16 of 16 items passed, 1073 s
   PASS  exceptions   3 of 3 items passed, 1131 s
   PASS  constrained  19 of 19 items passed, 1131 s
   PASS  clocks       13 of 13 items passed, 1131 s
   PASS  sdc          22 of 22 items passed, 1132 s
   PASS  coverage     3 of 3 items passed, 1132 s
   PASS  ir           2 of 2 items passed, 1175 s
   PASS  rtl          5 of 5 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1713 s
   PASS  gatesim      22 of 22 items passed, 1885 s
   PASS  mutants      2 of 2 items passed, 1946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_host_accept_per_kcycle=999 bench_swap_cycles=4447 synth_cells=9256 die_area_um2=4346 core_area_um2=4065.8 cell_area_um2=2501.4 wire_length_um=94108 power_mw=2.3449 period_ns=0.941 setup_slack_ns=0.024136 hold_slack_ns=0.006717 timed_endpoints=18087 exceptions=20 excepted_endpoints=5587 max_delays_ns=2.191
   SIGNOFF PASS channel_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: honolulu_tme (block, asap7); logs in /var/cache/rel13/build/signoff/release-honolulu_tme
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  crossings    9 of 9 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  bench        25 of 25 items passed, 487 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 544 s
   PASS  parasitics   3 of 3 items passed, 598 s
   PASS  electrical   13 of 13 items passed, 598 s
   PASS  slack        42 of 42 items passed, 604 s
   PASS  corners      11 of 11 items passed, 607 s
   PASS  macros       19 of 19 items passed, 659 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  power        13 of 13 items passed, 1220 s
   PASS  gatesim      24 of 24 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 1817 s
   PASS  routing      6 of 6 items passed, 2014 s
   PASS  exceptions   3 of 3 items passed, 3352 s
   PASS  clocks       13 of 13 items passed, 3352 s
   PASS  constrained  19 of 19 items passed, 3361 s
   PASS  sdc          30 of 30 items passed, 3364 s
   PASS  mutants      2 of 2 items passed, 3499 s
   PASS  drc          3 of 3 items passed, 4059 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_host_accept_per_kcycle=999 bench_swap_cycles=4447 synth_cells=42917 die_area_um2=1.936e+05 core_area_um2=1.916e+05 cell_area_um2=9252.1 wire_length_um=1.5866e+06 power_mw=195.34 period_ns=0.941 setup_slack_ns=0.032488 hold_slack_ns=0.010802 timed_endpoints=58229 exceptions=25 excepted_endpoints=6213 max_delays_ns=12.191
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2
-----------

Release 1.2 is commit 7dd7fc6. Its figures come from one run of
``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder,
followed by the release bars of the sign-off command on the port and on the ECO'd top on that build.
What changed against release 1.1 is in the run record SWAP_MAX by ECO on the routed top.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - ``signoff run`` on ``channel_port``, ``--record``
     - 8
     - about 20 minutes
     - ``SIGNOFF PASS channel_port: 27 passed``
   * - ``signoff run`` on ``honolulu_tme_eco``, ``--record``
     - 8
     - about 70 minutes (its drc check ended at 4,169 s)
     - ``SIGNOFF PASS honolulu_tme_eco: 30 passed``
   * - whole ``make signoff``: synthesis, both levels to GDS and the port views, the patched copy and its
       synthesis, the equivalence sweep and the ECO stage on the routed top, both sign-off runs, own
       checks, floorplan and scan checks, scan simulations, cut proofs, mutant proofs and protocol
       cases on the ECO'd top, each with its bad case
     - 8 (synthesis and own steps 4)
     - 115 minutes (6,910 s)
     - ``ALL SIGN-OFF STEPS PASSED``

The port's and the frozen top's DEFs were byte for byte those of release 1.1. At the ECO'd top the
checks that had nothing to judge were antenna, rebuilt, faults and record; frozen and goals judged the
ECO. No step failed, and none was left out. The first release build, on commit efa8392, stopped at the
equivalence sweep (run record SWAP_MAX by ECO on the routed top) and was started anew on 7dd7fc6.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` then ran on the port (19 minutes) and on the ECO'd top
(81 minutes, 4,845 s), each with its own ``--out`` and 8 threads, on the same build; the port's ran while the last
own steps of the make were still going. The lines that they printed, without their notes:

.. code-block:: text

   signoff 1.6d: channel_port (block, asap7); logs in /var/cache/rel12/build/signoff/release-channel_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 68 s
   PASS  slack        36 of 36 items passed, 68 s
   PASS  corners      11 of 11 items passed, 68 s
   PASS  equiv        5 of 5 items passed, 141 s
   PASS  crossings    8 of 8 items passed, 220 s
   PASS  routing      6 of 6 items passed, 302 s
   PASS  clocks       13 of 13 items passed, 356 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 356 s
   PASS  sdc          22 of 22 items passed, 357 s
   PASS  rtl          5 of 5 items passed, 412 s
   PASS  bench        15 of 15 items passed, 537 s
   PASS  coverage     3 of 3 items passed, 571 s
   PASS  drc          3 of 3 items passed, 603 s
   PASS  power        5 of 5 items passed, 799 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 1123 s
   PASS  gatesim      20 of 20 items passed, 1156 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_host_accept_per_kcycle=999 bench_swap_cycles=4447 synth_cells=9250 die_area_um2=4346 core_area_um2=4065.8 cell_area_um2=2499.3 wire_length_um=93786 power_mw=2.3261 period_ns=0.941 setup_slack_ns=0.025745 hold_slack_ns=0.007501 timed_endpoints=18079 exceptions=20 excepted_endpoints=5587 max_delays_ns=2.191
   SIGNOFF PASS channel_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: honolulu_tme_eco (block, asap7); logs in /var/cache/rel12/build/signoff/release-honolulu_tme_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  crossings    9 of 9 items passed, 290 s
   PASS  design       14 of 14 items passed, 302 s
   PASS  frozen       7 of 7 items passed, 394 s
   PASS  grid         7 of 7 items passed, 442 s
   PASS  bench        24 of 24 items passed, 447 s
   PASS  parasitics   3 of 3 items passed, 514 s
   PASS  electrical   13 of 13 items passed, 516 s
   PASS  slack        42 of 42 items passed, 523 s
   PASS  corners      11 of 11 items passed, 528 s
   PASS  coverage     3 of 3 items passed, 531 s
   PASS  equiv        6 of 6 items passed, 846 s
   PASS  rtl          6 of 6 items passed, 940 s
   PASS  lvs          7 of 7 items passed, 968 s
   PASS  power        13 of 13 items passed, 1282 s
   PASS  macros       19 of 19 items passed, 1299 s
   PASS  routing      6 of 6 items passed, 1753 s
   PASS  ir           2 of 2 items passed, 1778 s
   PASS  gatesim      22 of 22 items passed, 2194 s
   PASS  mutants      2 of 2 items passed, 3734 s
   PASS  clocks       13 of 13 items passed, 4537 s
   PASS  exceptions   3 of 3 items passed, 4537 s
   PASS  constrained  19 of 19 items passed, 4552 s
   PASS  sdc          30 of 30 items passed, 4554 s
   PASS  drc          3 of 3 items passed, 4829 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_host_accept_per_kcycle=999 bench_swap_cycles=4447 synth_cells=42719 die_area_um2=1.936e+05 core_area_um2=1.916e+05 cell_area_um2=9109 wire_length_um=1.5571e+06 power_mw=194.58 period_ns=0.941 setup_slack_ns=0.055871 hold_slack_ns=0.011985 timed_endpoints=58167 exceptions=25 excepted_endpoints=6201 max_delays_ns=12.191
   SIGNOFF PASS honolulu_tme_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1
-----------

Release 1.1 is commit 6bf3656. Its figures come from one run of
``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder,
followed by the release bars of the sign-off command at each level on that build. What changed against
release 1.0 is in the run record Core-side hold budget.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - ``signoff run`` on ``channel_port``, ``--record``
     - 8
     - 16 minutes
     - ``SIGNOFF PASS channel_port: 27 passed``
   * - ``signoff run`` on ``honolulu_tme``, ``--record``
     - 8
     - 65 minutes
     - ``SIGNOFF PASS honolulu_tme: 29 passed``
   * - whole ``make signoff``: synthesis, both levels to GDS and the port views, both sign-off runs, own
       checks, floorplan and scan checks, scan simulations, cut proofs, mutant proofs and protocol
       cases, each with its bad case
     - 8 (synthesis and own steps 4)
     - 101 minutes (6,053 s)
     - ``ALL SIGN-OFF STEPS PASSED``

The checks that had nothing to judge were, at the port, frozen, macros, antenna, rebuilt, levels,
faults and record, and at the top frozen, antenna, rebuilt, faults and record, for the reasons given
under Release 1.0. No step failed, and none was left out. The new own check of the ports' ``core_*``
promise passed at SS and FF and its bad case failed as it must.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` then ran on the port (1,086 s) and on the top (4,153 s),
each with its own ``--out`` and 8 threads, on the same build. Both passed, the record check comparing
every main figure with the ``runs/signoff.csv`` that the run had written. The lines that they
printed, without their notes:

.. code-block:: text

   signoff 1.6d: channel_port (block, asap7); logs in build/signoff/release-channel_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        5 of 5 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  electrical   13 of 13 items passed, 71 s
   PASS  slack        36 of 36 items passed, 73 s
   PASS  corners      11 of 11 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 134 s
   PASS  routing      6 of 6 items passed, 182 s
   PASS  rtl          5 of 5 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 474 s
   PASS  constrained  19 of 19 items passed, 482 s
   PASS  clocks       13 of 13 items passed, 482 s
   PASS  exceptions   3 of 3 items passed, 482 s
   PASS  sdc          22 of 22 items passed, 483 s
   PASS  bench        15 of 15 items passed, 583 s
   PASS  power        5 of 5 items passed, 676 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  gatesim      20 of 20 items passed, 1045 s
   PASS  mutants      2 of 2 items passed, 1081 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   
   signoff 1.6d: honolulu_tme (block, asap7); logs in build/signoff/release-honolulu_tme
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  crossings    9 of 9 items passed, 160 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  bench        23 of 23 items passed, 399 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  slack        42 of 42 items passed, 449 s
   PASS  corners      11 of 11 items passed, 458 s
   PASS  rtl          6 of 6 items passed, 573 s
   PASS  lvs          7 of 7 items passed, 796 s
   PASS  power        13 of 13 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1559 s
   PASS  macros       19 of 19 items passed, 1663 s
   PASS  gatesim      20 of 20 items passed, 1740 s
   PASS  ir           2 of 2 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 3397 s
   PASS  clocks       13 of 13 items passed, 3867 s
   PASS  exceptions   3 of 3 items passed, 3867 s
   PASS  constrained  19 of 19 items passed, 3881 s
   PASS  sdc          30 of 30 items passed, 3883 s
   PASS  drc          3 of 3 items passed, 4141 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the run
~~~~~~~~~~~~~

* ``make views`` wrote the hand-off views of both levels in 44 s without rerunning a stage of the flow.
  The port's views carry the ``core_*`` hold floor (121.4 ps at FF, 143.7 ps typical, 184.1 ps at SS).
* ``make pin-table`` and ``make clock-insertion`` gave the pin and insertion tables of the integration
  notes. The pin table is the same as release 1.0's.
* ``make images final-images`` drew the layout pictures in ``runs/``.
* ``.ci/run`` in a fresh clone of commit 6bf3656, with an empty ``HOME``, passed in 2,363 s, while the
  release run was going on.

Release 1.0
-----------

Release 1.0 is commit 3c91ca7. Its figures come from one run of
``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder,
followed by the release bars of the sign-off command at each level on that build.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - synthesis of both levels
     - 4
     - under a minute
     - netlists of 9,250 and 42,538 cells
   * - flow of both levels to GDS, port views
     - 8
     - 7 minutes
     - port 12,057 cells, top 69,735
   * - ``signoff run`` on ``channel_port``, ``--record``
     - 8
     - 14 minutes
     - ``SIGNOFF PASS channel_port: 27 passed``
   * - ``signoff run`` on ``honolulu_tme``, ``--record``
     - 8
     - 61 minutes
     - ``SIGNOFF PASS honolulu_tme: 29 passed``
   * - own checks, floorplan and scan checks, scan simulations, cut proofs, mutant proofs, protocol
       cases, each with its bad case
     - 4
     - 11 minutes
     - every step passed
   * - whole ``make signoff``
     -
     - 93 minutes (5,601 s)
     - ``ALL SIGN-OFF STEPS PASSED``

The checks that had nothing to judge were, at the port, frozen, macros, antenna, rebuilt, levels,
faults and record, and at the top frozen, antenna, rebuilt, faults and record. Their reasons, as the
reports give them: the configuration freezes nothing, the kit has no antenna rules, no ``[[rebuilt]]``
view and no ``[[fault]]`` is listed, the port holds no macro or hardened block, and under ``--record``
the 15 main figures of each level were written to ``runs/signoff.csv``, not compared. No step failed,
and none was left out.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` then ran on the port (14 minutes) and on the top (54
minutes), each with its own ``--out`` and 8 threads, on the same build. Both passed, the record check
now comparing every main figure with the ``runs/signoff.csv`` that the run had written. The lines that
they printed, without their notes:

.. code-block:: text

   signoff 1.6d: channel_port (block, asap7); logs in build/signoff/release-channel_port
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  equiv        5 of 5 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  electrical   13 of 13 items passed, 62 s
   PASS  slack        36 of 36 items passed, 63 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  routing      6 of 6 items passed, 229 s
   PASS  constrained  19 of 19 items passed, 267 s
   PASS  clocks       13 of 13 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  sdc          22 of 22 items passed, 268 s
   PASS  rtl          5 of 5 items passed, 385 s
   PASS  crossings    8 of 8 items passed, 409 s
   PASS  bench        15 of 15 items passed, 421 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  power        5 of 5 items passed, 598 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  gatesim      20 of 20 items passed, 858 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   
   signoff 1.6d: honolulu_tme (block, asap7); logs in build/signoff/release-honolulu_tme
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  crossings    9 of 9 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  bench        23 of 23 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 285 s
   PASS  slack        42 of 42 items passed, 287 s
   PASS  corners      11 of 11 items passed, 287 s
   PASS  macros       19 of 19 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  power        13 of 13 items passed, 750 s
   PASS  rtl          6 of 6 items passed, 1198 s
   PASS  equiv        6 of 6 items passed, 1269 s
   PASS  gatesim      20 of 20 items passed, 1279 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  routing      6 of 6 items passed, 1414 s
   PASS  mutants      2 of 2 items passed, 2659 s
   PASS  clocks       13 of 13 items passed, 2919 s
   PASS  exceptions   3 of 3 items passed, 2919 s
   PASS  constrained  19 of 19 items passed, 2926 s
   PASS  sdc          30 of 30 items passed, 2928 s
   PASS  drc          3 of 3 items passed, 3235 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the run
~~~~~~~~~~~~~

* ``make views`` wrote the hand-off views of both levels in 42 s without rerunning a stage of the flow
  (the GDS files kept the flow's dates). The top's LEF is closed over the L on M1 to M7 only.
* ``make pin-table``, ``make pin-table-bad`` and ``make clock-insertion`` gave the pin and insertion
  tables of the integration notes. The pin table is the same as the one drawn from the 6f57926 layout.
* ``make images final-images`` drew the layout pictures in ``runs/``.
* ``.ci/run`` in a fresh clone of commit 1552f65, which adds one change to the integration notes, with
  an empty ``HOME`` and 4 threads, passed in 2,251 s.
