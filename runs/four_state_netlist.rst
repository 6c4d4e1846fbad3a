Four-state reset on the routed netlists
=======================================

The RTL check of control outputs after reset (``make own-four-state``) cannot see what synthesis and
scan insertion add: flops whose reset is folded into their data logic or dropped, scan flops, which have
no asynchronous reset in ASAP7, the clock gates' latches and the lockup latches. We ran the same bench
on the gate netlists to cover these.

Set-up
------

``make own-four-state-netlist`` runs the control test of ``scripts/signoff/top_bench.sv`` on the top's
sign-off netlist with the port's sign-off netlist in every ``u_port``. The netlists were those of the
full build of commit 5195509, given as ``TOP_NETLIST`` and ``PORT_NETLIST`` (that build's
``signoff/honolulu_tme/layout/final.v`` and ``signoff/channel_port/layout/final.v``). The RTL has not
changed since that commit.

* The standard cells are the platform's Verilog models, through the list that the scan simulation
  builds (the RVT files and LVT and SLVT copies of them).
* The SRAMs are the bench's fakeram models from ``tb/models``.
* The simulator runs in four states without the cells' specify blocks, so no cell timing is applied.
* ``scan_en``, ``test_mode`` and ``scan_clk`` are tied low by the bench, as in the RTL run.
* Every flop, latch and SRAM word starts unknown. The bench's own line confirms it for the outputs.

The bench is unchanged apart from its probes of RTL-internal signals for the latency test, which are
left out on a netlist. The verdict is the RTL check's: a ``MISS`` line for any control output that is
unknown at a core edge after the release of its own reset, and ``BENCH PASS`` as the last line.

Result
------

The netlist run passed:

.. code-block:: text

   ok   27 of 27 control outputs unknown before the first clock edge (four-state start)
   ok   no control output unknown after reset
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL (``own-four-state``)
     - Netlists (``own-four-state-netlist``)
   * - Control outputs unknown at the start
     - 27 of 27
     - 27 of 27
   * - Unknown samples after reset
     - 0
     - 0
   * - Core cycles checked after the last reset release
     - 2,907
     - 2,907
   * - Wall time of the make target
     - 1.2 s (both runs)
     - 5.7 and 6.8 s (two runs)

To see that the netlists really carried the traffic, a copy of the bench with counters (not kept) was
run once on both. Each saw the 64 host requests accepted and the same 94 core edges with a
``chN_req_valid`` high, spread alike over the eight ports. The netlist's APB outputs became known at
5.2 ns and the RTL's at 15.5 ns, both long before ``apb_presetn`` is released at 200 ns.

Since no control output stayed unknown, there was no X to trace. For scale, the registers that started
unknown were:

.. list-table::
   :header-rows: 1

   * - Cells
     - Top
     - Port (each)
   * - Scan flops whose synthesis name carries a synchronous reset
     - 3,001
     - 0
   * - Scan flops whose synthesis name carries none
     - 8,048
     - 4,981
   * - Reset synchronizer flops (asynchronous reset)
     - 4
     - 4
   * - Clock gates
     - 19
     - 21
   * - Lockup latches
     - 40
     - 8

The port's flops carry no reset in their names because synthesis folded the resets into the logic in
front of D (``ch_req_valid``, reset in the RTL, is the flop ``u_channel_side.ch_req_valid$_DFFE_PP_``).
Whatever stayed unknown inside the design, none of it reached a control output after reset, so no X
pessimism of a cell model showed there either.

Bad case
--------

``make own-four-state-netlist-bad`` copies the top netlist with
``tests/cases/four_state_netlist_bad/hold_register.py``, which ties the D pin of the ``host_req_ready``
flop (``u_front_end.host_req_ready``) to its own QN. The netlist's synchronous reset is merged into the
cells in front of D and cannot be cut alone, so the edit cuts the reset together with the function, and
the flop toggles from its unknown start value. The target requires that the bench does not pass and
reports that output. It failed as required, in 4.9 and 5.3 s on two runs:

.. code-block:: text

   MISS host_req_ready is unknown at 50.397 ns, after the release of its reset
   ...
   MISS host_req_ready never rose after reset

Not checked
-----------

* Only the control test ran. The reset-in-operation tests (``reset_core``, ``reset_channel``,
  ``reset_sweep``) and the latency test were not run on the netlists.
* Outputs are sampled at the core clock's rising edges only, so an unknown between two edges, or on a
  channel-clock output between core edges, is not seen.
* No cell timing was applied (no SDF, no specify blocks), so glitches, races and timing-check
  violations at reset release are outside this run.
* ``test_mode`` and ``scan_en`` were held low throughout; a return from scan to functional mode was not
  simulated.
* Unknowns inside the design and on payload outputs (addresses, tags, data, ``apb_prdata``) are not
  counted.
* The platform's own fakeram models were not used, only the bench's.

In make signoff
---------------

Both targets then ran as own steps of ``make signoff`` in a fresh clone of commit 6f57926, on the
netlists that its sign-off runs exported from the new layouts, and gave the same lines: the check
passed with 27 of 27 outputs unknown at the start and none after reset, and the bad case failed on
``host_req_ready``.
