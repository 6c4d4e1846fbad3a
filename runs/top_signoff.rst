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
