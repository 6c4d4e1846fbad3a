SWAP_MAX by ECO on the routed top
=================================

Release 1.2 adds the read-only register ``SWAP_MAX`` (0x02C) to the routed top of release 1.1 without
rebuilding it. The RTL, model and testbench changes are patches in ``eco/``, the make applies them to a
copy in the build folder, and the ECO stage (``flow/scripts/eco_stage.tcl``) edits the frozen top's
final database. The layout has no spare cells, so this is an all-layer ECO: new cells are placed in
free sites and every touched net is routed again on any layer. The port is not touched. The figures
below are from the release run of commit 7dd7fc6 (``make signoff`` in a fresh clone, runs
eco-top-1 and signoff-top-eco-1), which gave the same edits as the trials before it.

Release 1.3 builds the top from the RTL again, with ``SWAP_MAX`` in ``rtl/``, so the ECO stage, its
patches and its configuration are no longer in the tree. The files named below are those of commit
7dd7fc6.

Changed registers
-----------------

Synthesis of the patched RTL restructures gates all over the top, not only in the register block: a
first matching of the two netlists by structure alone (same cell, inputs driven alike) found 7,849
registers whose cones differ, though their logic does not. Two tries failed before the one that
stands:

* Both netlists were run side by side on 16,384 drawn cases of every register output and input. No
  register differed, because a read of 0x02C needs twelve address bits at one value, and the draws
  met it too rarely to show.
* The equivalence checker, pairing registers by name, stopped at the first point that differed and
  could not pair the new registers.

The stage that stands holds the 17 new registers at their reset value in a copy of the new netlist and
lets the checker sweep every compare point against the frozen netlist (its job file was in ``tools/``). The
sweep decided every point and found one that differs, ``response_error`` (0x02C is now mapped). The 16
low ``response_data`` bits read the new register, which the script finds in their cones. So 17
registers change and 17 are added. The first release build stopped here, because the script also read
the report's later diagnosis, which counted 552 undecided points on a loaded machine while the sweep
itself had decided all; the script now reads the sweep's own count, and still refuses a sweep with a
point left open.

Edits
-----

The changed registers take their whole fan-in cones from the new netlist down to nets that the routed
database already drives (registers, ports, block pins and gates that synthesis and repair both kept),
matched by structure: 308 gates. The old cones, 235 gates that nothing read after the rewiring, were
removed. Each new cell started at the mean of its placed neighbours and was legalized with every start
cell locked; 16 cells moved over 12 rows, the furthest by 13.3 um. The new registers are SDFHx1 scan
flops on the ``clk_core`` leaves of their nearest neighbours in the register block (leaves 136, 137,
138 and 143), and take 17 places in the chain behind ``u_registers.u_core.min_gain[3]``.

Paths read before repair, SS corner, estimated wires on the new nets
(``reports/eco_paths_before_repair.txt``):

.. code-block:: text

   u_registers.u_core.response_data[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1373.58 1591.14 -217.56 (VIOLATED)
   u_registers.u_core.response_data[8]$_DFFE_PP_/D  (SDFHx1_ASAP7_75t_R) 1373.59 1581.06 -207.47 (VIOLATED)
   u_registers.u_core.swap_max[2]$_SDFFE_PP0P_/D    (SDFHx1_ASAP7_75t_R) 1362.50 1371.47   -8.97 (VIOLATED)
   hold: u_registers.u_core.swap_max[9]$_SDFFE_PP0P_/D                    300.79  329.76   28.97 (MET)

The worst path runs from ``held_address[8]`` through the new read decode to ``response_data[10]``: the
cone's cells come unsized from synthesis and sit up to 13 um from their logic. The picture of the
placement (``runs/honolulu_tme_eco.png``) shows the new cells gathered around the register block, just
south-west of the notch's inner corner, with strings of them north into the west leg and south toward
the ports, along the paths to the status registers that the read logic reads.

Repair was held to the change: every start cell and every net that no new cell touches was set
``dont_touch``, and the flow's margins were kept (30 ps setup, 10 ps hold). It resized 181 new cells
and added 21 slew buffers and 39 timing buffers; no hold buffer was needed. Then 758 nets lost their
wires and were routed again incrementally, in 19 s with no violation left. Fill came back in the 205,913
start sites that stayed free, and 1,010 new fill cells took the rest.

Sign-off
--------

``signoff/honolulu_tme_eco.toml`` includes the locked limits, keeps ports, pins, pin order, outline,
placement and clock tree of release 1.1's routed top, and excepts the 235 removed cells and the 17 new
registers in the tree (``signoff/honolulu_tme_eco_frozen.toml``, written by ``make eco-frozen-list``). Its
goals were set from the cones before the release run: at most 406 cells added (325 in the cones and a
quarter more for repair) and none moved. A trial ECO on release 1.1's build had already given 383.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-top-11)
     - ECO'd top (signoff-top-eco-1)
   * - cells added, removed, resized, moved
     - none (the start)
     - 383, 235, 0, 0
   * - nets rerouted (sign-off's count)
     - none (the start)
     - 1,031
   * - cells, cell area
     - 68,409, 9,091.0 um2
     - 68,557, 9,109.0 um2
   * - setup slack (sign-off)
     - +55.8 ps
     - +55.9 ps
   * - hold slack (sign-off)
     - +12.0 ps
     - +12.0 ps
   * - flat setup at SS, hold at FF
     - +36.3, +7.5 ps
     - +36.8, +7.5 ps
   * - earliest ``core_*`` arrival at FF, any copy
     - 32.8 ps
     - 32.9 ps
   * - worst setup and hold into the changed and new registers (the timer alone on sign-off's
       netlist and parasitics)
     - not timed apart
     - +106.9 ps at SS (``u_engine.swap_cycles[1]`` to ``swap_max[3]``), +29.0 ps at FF
   * - top's hold buffers
     - 3,998 (254.7 um2)
     - 3,998 (254.7 um2)
   * - power at SS
     - 194.55 mW
     - 194.58 mW

Not checked or open
-------------------

* The floorplan check reads the frozen top's placed DEF, since the ECO writes none; sign-off's
  placement check judged the new cells.
* The testbench does not reach ``SWAP_MAX``'s saturation at 0xFFFF (about 62 us of one swap), and the
  read-against-commit case that finds a register keeping its old maximum is aimed at the sign-off clock
  period only.
* Whether an APB reset in the pclk cycle after a read's setup phase abandons the read before or after
  the core side took it is not visible at the pins (Honolulu-TME interface, Where requests meet), so the
  bench accepts both, and a mutant that lets a read clear the register under the APB reset survives it.
