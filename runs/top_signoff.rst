Top sign-off
============

The top was routed with the routed port's views and GDS and signed off whole, in ``func`` and
``shift`` at SS and FF, four times. Each run was made in a build folder of its own (``BUILD``) with the
port's results copied in, so that the port's signed-off layout stayed as it was. The flow takes about
six minutes on 8 threads, and a whole sign-off run of the top about 45 minutes.

Findings and fixes
------------------

The first whole run (flow of commit 849f5c4 with the scan_in budget of ee1a3ec) passed slack,
electrical, crossings and structure, and failed on these:

.. code-block:: text

   ERROR equiv   [[inserted]] ports: u_port*/scan_in* matches no port of the final netlist
   FAIL  slack   hold/func/FF: -0.003263 ns, u_engine.u_staging.write_data[230]$_DFF_P_/QN to
                 u_engine.u_staging.u_buffer1.u_macro/wd_in[230]; 2 of 31261 endpoints miss
   FAIL  ir      drop/VDD: 2.2031 % (at most 2), 15.4 mV at u_remap.u_table.g_bank[9].u_bank.u_macro

* The ports' ``scan_in`` pins are rewired by the stitching and differ from the synthesized netlist,
  where they are tied low. They are now held at 0 for the comparison (``hold`` of ``[[inserted]]``),
  and equivalence and the RTL check pass.
* The flow's repair after global routing saw that hold path about 11 ps better than sign-off's
  extraction. A stage after detailed routing (``flow/scripts/route_eco.tcl``) extracts the routed
  wires, repairs hold 18 ps deep and routes again only the nets whose cells are new or have moved
  (420 hold buffers, about 1,000 nets, no DRC violation). Slack then passed at every corner and mode.
* The east end of the south leg lay 13 um from the last VDD strap on M7. The M7 straps now stand at
  10.8 um and the SRAMs' own M5 straps at 2.7 um, and the drop check passed in the next run.
* The stage's hold buffers left three pins at 365 ps of slew (limit 320 ps). A design repair after the
  hold repair left two at 326 ps, and one with a 15% margin followed.

Earlier, the gate simulation of the final netlist failed every run on a testbench check that
``scan_out`` stays low in functional mode, which only the RTL meets; only an unknown value is now an
error. The crossings check found the APB acknowledge synchronizer's first stage feeding a lockup;
no scan segment now ends on a synchronizer flop before a lockup.

Final run
---------

The fourth whole run (``signoff run --record`` on the layout of commit ebfb90c, 8 threads for the
flow) reported:

.. code-block:: text

   PASS  lock, size, structure (latches that are listed: 20), placement, design, coverage, bench,
         grid, crossings, macros, parasitics
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners, equiv (6 of 6), rtl (6 of 6), gatesim (20 of 20), power (13 of 13), lvs, ir (2 of 2),
         routing (6 of 6), mutants (2 of 2), drc (3 of 3)

   PASS  exceptions   3 of 3 items passed, 3386 s
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          28 of 30 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
   FAIL  levels       0 of 1 items passed
         fail channel_port: no run of its own has judged this GDS
   PASS  goals        2 of 2 items passed
   figures: setup_slack_ns=0.007269 hold_slack_ns=0.008973 cell_area_um2=9392.4 power_mw=180.42
   SIGNOFF FAIL honolulu_tme (not signed off): 27 passed; failed: sdc, levels

The configuration gave the scan ports a budget in shift only, so the functional mode had none. It now
states 0 ns each way in functional mode, as the SDC sets. The levels check found no port run on the
port's GDS as this build folder holds it, because the run used a copy of the port's results; in one
build, ``make signoff`` runs the port first. Neither fix has been run, and both stand in
``signoff/pending``. The run's figures were written to ``runs/signoff.csv`` by ``--record``.

On the same layout ``make own-checks`` gave clk_core insertion 580.0 ps and skew 60.7 ps at SS over
all 32,612 core flops of the hierarchy, hold buffers at 6.9% of the top's cell area, 5.5% SLVT cells,
and one miss: flat setup of -48.2 ps at SS on the ports' channel inputs (see the README). The scan
shift simulation of the routed top passed all 16 chains, and the shift-cut proof passed on its 11,049
scan flops.

Fresh build with re-referenced port views
-----------------------------------------

The port's timing views now count the ``clk_ch`` arcs from the mean register arrival
(``runs/view_reference.rst``). On a fresh build of commit 16f4caa, ``make signoff`` ran the port and
the top (4 threads each). The port failed one check and the two that follow from it:

.. code-block:: text

   FAIL  power   fail period/scan_clk: the workload test=workload runs scan_clk at 0.941 ns, and the
                 mode func signs it off at 10 ns; pass the bench that period in power.workload
   ERROR ir      the workload's power is not known
   FAIL  record  1 recorded figures were not measured: power_mw

The top feeds each port's ``scan_clk`` pin from its core clock root, so in functional mode the pin runs
at the core period; the port's functional constraints now say so (commit 16802a1). The top's run was
stopped during drc, after every other check but levels and record had passed except one:

.. code-block:: text

   OPEN  sdc     fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns
                 against the mean clock arrival at SS (max above 0)

The scan pins now have 10% of the core period outside the block each way in functional mode (commit
067494f); with no outside delay their paths had had 150 ps (scan_in) and 345 ps (scan_out) of setup
slack at SS.

Both levels were built again from commit 067494f (route-port-2 and route-top-8 in ``runs/runs.csv``).
The port's whole run (``build/signoff/channel_port``, 4 threads) signed off:

.. code-block:: text

   SIGNOFF PASS channel_port
   figures: setup_slack_ns=0.015176 hold_slack_ns=0.005053 cell_area_um2=2611.0 power_mw=2.9493
            ir_drop_pct=0.112 utilisation_pct=64.7 drc_violations=0 router_violations=0

The top's whole run with ``--record`` (8 threads, 67 minutes) passed every check but two, which
failed only because their rows in ``signoff/pending`` no longer matched a failure:

.. code-block:: text

   FAIL  sdc     30 of 31 items passed
                 fail pending/*: nothing fails under the pending row honolulu_tme:sdc: remove the row
   FAIL  levels  1 of 2 items passed
                 fail pending/*: nothing fails under the pending row honolulu_tme:levels: remove the row
   figures: setup_slack_ns=0.035335 hold_slack_ns=0.004599 cell_area_um2=9256 power_mw=204.78
   SIGNOFF FAIL honolulu_tme (not signed off): 27 passed; failed: sdc, levels

The rows were removed and the top's run repeated on the same layout (below). The top's power now
counts each port at the 2.949 mW of the port's own run, where the earlier run counted the ports at
nothing, so it rose from 180.4 to 204.8 mW; it rests on the SRAMs' stated power and is an estimate.

The repeated run (8 threads, 58 minutes, same layout, the two rows removed) reported:

.. code-block:: text

   PASS  sdc          30 of 30 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail channel_port: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed
         fail power_mw: 181.18, recorded as 204.78 (within 4.1)
   figures: setup_slack_ns=0.035335 hold_slack_ns=0.004599 cell_area_um2=9256 power_mw=181.18
   SIGNOFF FAIL honolulu_tme (not signed off): 28 passed; failed: levels, record

Between the two top runs, the own checks, scan simulations and proofs of ``make signoff`` had asked the
flow for the final layouts again, and the flow had merged the port's GDS anew, with a new date in it,
after the port's run had judged it. Without a port run on that GDS, the ports counted at no power,
which moved the power figure. The steps after the sign-off runs now leave the finished stages alone
(commit 7ae8c51). Both runs have not been repeated since, and the two checks stand in
``signoff/pending``.

Both runs were then repeated on the layouts as they stood, the port first (8 threads each), with the
levels and record rows removed:

.. code-block:: text

   SIGNOFF PASS channel_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  power        13 of 13 items passed
         note: each channel_port counts with the 2.949 mW of its own run
   PASS  sdc          30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=0.035335 hold_slack_ns=0.004599 cell_area_um2=9256 power_mw=204.78
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top signs off on the layout built from commit 067494f (``build/signoff/honolulu_tme``). The own
checks of ``make signoff`` had passed on the same layout before these runs; the whole of ``make
signoff`` has not been run in one go since commit 7ae8c51.

Whole run from a fresh clone, 32 scan chains
--------------------------------------------

With the top's chains at 32 (``runs/scan_chains.rst``), ``make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 827a66e with an empty build folder: synthesis,
both levels to GDS, the sign-off command on the port and then the top, and every own step after them,
in one go of 87 minutes. It ended with ``ALL SIGN-OFF STEPS PASSED``:

.. code-block:: text

   SIGNOFF PASS channel_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: cell_area_um2=2611 power_mw=2.9493 setup_slack_ns=0.015176 hold_slack_ns=0.005053

   PASS  slack        42 of 42 items passed
   PASS  sdc          30 of 30 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 388 of the die's 1936 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: cell_area_um2=9098.6 power_mw=204.8 setup_slack_ns=0.054733 hold_slack_ns=0.004692
   SIGNOFF PASS honolulu_tme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port's layout came out as in route-port-2, with the same slack. The top's setup slack rose from
35.3 to 54.7 ps and its cell area fell from 9,256 to 9,099 um2. The own steps on these layouts: flat
timing func SS setup +41.6 ps and FF hold +4.6 ps, shift SS hold +35.0 ps and FF hold +4.6 ps;
``clk_core`` 525.7 ps insertion and 60.5 ps skew at SS, 350.8 ps and 38.6 ps at FF; ``clk_chN`` at
most 241.2 ps and 8.3 ps at SS; hold buffers 8.5% of the port's cell area and 2.4% of the top's; SLVT
1.2% and 6.2%; the port at 58.0% placed and channels of 11.99 to 12.00 um; 27 of 27 control outputs
known after reset; 6 cycles of latency; the scan shift simulations of both levels, the chain length
bound, and the shift-mode and functional-mode proofs passed, and every bad case failed as it must.
The scan shift simulation with a cut top chain was run afterwards on the same build, from commit
f603a69, and failed on chain 5 alone.

Sign-off's exceptions check still lists the functional hold cut from the lockups and the shift cuts
at the trees and the ports' pins as exceptions inside one clock that it does not prove; the project's
proofs for them (``scripts/proofs``) ran in this run and passed.

Repeated whole run on the final tree
------------------------------------

``make signoff SIGNOFF_THREADS=8`` ran again in a fresh clone of commit 5195509, which holds the
testbench check for mutant 111, without ``--record``. It took 97 minutes and ended with ``ALL SIGN-OFF
STEPS PASSED``, with the same figures as the run above; the record check compared them with
``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS channel_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS honolulu_tme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Whole run with the unloaded repeaters removed
---------------------------------------------

Placement repair had left three repeaters of the top without a load, one of which (``rebuffer21362``)
reached the GDS. The flow now removes them before detailed placement (commit 53c1656), the own checks
fail on any cell of either level without a load, the floorplan and scan check of both placed levels
runs in ``make signoff``, and the testbench drives three more protocol races
(``runs/protocol_cases.rst``). ``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 6f57926 with an empty build folder and ended after 103 minutes with ``ALL SIGN-OFF STEPS
PASSED``:

.. code-block:: text

   SIGNOFF PASS channel_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: cell_area_um2=2611 power_mw=2.9493 setup_slack_ns=0.015176 hold_slack_ns=0.005053

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 28 (all): rtl/top/register_apb.sv:36: u_registers.u_apb.reset_n stuck at 1 ...
         note: survivor 106 (control): rtl/top/tracker_sequencer.sv:66: ... maintenance_row[1] stuck at 1 ...
   PASS  drc          3 of 3 items passed
         note: the deck ran on 388 of the die's 1936 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: cell_area_um2=9046.6 power_mw=204.85 setup_slack_ns=0.053002 hold_slack_ns=0.00642
   SIGNOFF PASS honolulu_tme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port's flow did not change, and its layout and figures are those of the runs above. At the top
the first global route ended at 479 tracks of overflow, where 5195509 had 596, all on edges with free
tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5195509
     - 6f57926
   * - Sign-off setup slack (ps)
     - +54.7
     - +53.0
   * - Sign-off hold slack (ps)
     - +4.7
     - +6.4
   * - Cell area (um2)
     - 9,099
     - 9,047
   * - Cells, fill and taps left out
     - 68,984
     - 68,541
   * - Hold buffers
     - 3,449
     - 3,351
   * - Cells without a load
     - 1
     - 0
   * - Flat timing, func SS setup and FF hold (ps)
     - +41.6, +4.6
     - +34.7, +6.7
   * - ``clk_core`` insertion and skew at SS (ps)
     - 525.7, 60.5
     - 507.0, 54.4
   * - ``clk_core`` insertion and skew at FF (ps)
     - 350.8, 38.6
     - 346.0, 47.3

The worst flat setup path at SS is now ``scan_in[11]`` into a port's scan input in functional mode,
where the scan pins carry the 10% budget that the functional constraints give them. The other own
checks gave ``clk_chN`` at most 242.3 ps and 8.3 ps at SS, SLVT 1.2% and 6.5%, the port at 58.0%
placed, channels of 11.99 to 12.00 um, 27 of 27 control outputs known after reset in the RTL and on
the final netlists, 6 cycles of latency, and the floorplan and scan check of the placed top with 32 of
32 chains and 0 missed. The scan shift simulations, chain length bound and cut proofs passed, and every
bad case failed as it must.
