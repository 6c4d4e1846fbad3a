Reset assertion at the transfer pins and in the handshakes
===========================================================

Two faults of the release 1.2 RTL shared one cause. Every reset asserts asynchronously through its
synchronizer, whose output falls between clock edges, and the flops behind it have synchronous resets.

* The pins that offer or accept a transfer were registers, so each stayed high up to the first edge
  after its reset asserted, and a transfer could be taken at that edge from logic already in reset
  (design review row F1).
* The synchronized core reset reached the D pins of the register block's handshake flops at different
  times within the cycle. At one edge the acknowledge toggle could take the reset while the response
  kept the previous answer, and the APB side then completed a waiting read with stale data and no
  ``apb_pslverr`` (row F2). A zero-delay simulation cannot show this.

Fix
---

* Each transfer pin is its register ANDed with its domain's synchronized reset: ``host_req_ready`` (with
  a reset synchronizer of its own, so that the gate stays within the host budget), ``apb_pready`` and
  ``apb_pslverr`` at the top, and ``ch_req_valid``, ``ch_wd_valid``, ``ch_rd_ready``, ``core_ready``,
  ``core_req_credit``, ``core_wd_credit``, ``core_rd_valid`` and ``core_smp_valid`` in the port. The
  port's FIFOs release an entry only on a transfer at the gated pins.
* The handshake flops of each side of the register block take their reset from one clocked copy of the
  synchronized reset (``reset_sync`` with ``CLOCKED_COPY``), and an access answered at the edge at which
  the copy samples the reset is answered again with an error one core cycle later. In each port side
  the flush handshake's ``in_reset`` register resets every flop that the other side watches, except the
  flush request, which stays on the synchronized reset so that the far side starts its flush at once.
* The port output that a gate now drives alone gets a buffer in the flow (``port_buffers.tcl``), since
  sign-off's electrical check failed on ``core_ready``, ``core_req_credit`` and ``core_wd_credit`` in a
  trial layout without it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 RTL (600694f)
     - Release 1.3 RTL
   * - ``+test=reset_assert``: each reset at 50 ps, 300 ps, mid-cycle and 20 ps before an edge
     - BENCH FAIL: every pin that was high at an assertion was still high at the next edge
       (``host_req_ready`` at 8 of 8, ``apb_pready`` at 4 of 4, each ``chN_*`` pin at 1 to 4)
     - BENCH PASS (port bench list)
   * - ``make bench-port-pins``: the same run with the ports' core-side pins watched
     - not run on this RTL
     - BENCH PASS; its bad case (``core_ready`` ungated) fails on ``u_port[0].core_ready``
   * - ``make prove-reset-one-edge``
     - fails on the core side's toggle, access flag and response and every APB-side flop
     - 24 handshake flops take each reset at one edge; the bad case ``reset_edge_bad`` fails
   * - ``make prove-reset-arrival-bounded``, 60 ticks
     - fails: an ``ID`` read completes with 0 and no ``apb_pslverr`` (53 ticks)
     - passes in 115 s (313 state bits in 22 flops read the reset directly); ``reset_edge_bad`` fails
       in 87 s

The release 1.2 column comes from the release 1.3 testbench run on the RTL of commit 600694f, and from
the proofs' first runs on that RTL. The release 1.3 column comes from the release run of b832d9f. The
unbounded proof was run once, on the RTL of 77514c5, which is the release's.

Not checked
-----------

* ``make prove-reset-arrival`` (unbounded) did not decide within its 40 minutes on the mended RTL, so
  only the bounded check stands, 60 ticks from power-up (30 core cycles). The proof holds
  ``apb_presetn`` released after power-up, so APB resets are not covered by it.
* The port's crossings rest on a written argument (Honolulu-TME plan, Resets), not on a proof. The
  channel side's read pointers still advance on a transfer at the gated pins, so the synchronized reset
  reaches them without a register between. Each advance changes one Gray bit and none follows until the
  flush clears the pointers, which the argument relies on.
* ``in_reset`` and the register block's clocked copy each sample a signal that falls at any time. Each
  is one flop with most of a cycle to settle, as the flops that sampled the reset directly before were.
* The testbench runs the port at ``FIFO_DEPTH`` 6 only.
