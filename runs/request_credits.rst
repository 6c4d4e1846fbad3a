Request credits
===============

With all host demand on the slow tier and swaps back to back, the release 1.3 RTL accepted 985 to 986
host requests per 1,000 cycles, against the 990 of the specification (``bench_host_accept_per_kcycle``).
The loss was the back stall for request credits (Honolulu-TME plan, Request pipeline). Each of ports 4
to 7 carries 0.25 demand requests a cycle under this load, and the copy traffic of back-to-back swaps
adds about 0.11. With 8 credits and a credit round trip of 12 to 13 cycles a port ran out of credits
often enough that the demand in stage 4 held the whole pipeline about 12 times per 1,000 cycles. With
the engine paused the same traffic lost about 4.

Fix
---

The request FIFO of every port holds 12 entries, and the transport stage 12 request credits a port
(bbb79a0). The channel takes one request per ``clk_ch`` cycle, 0.75 a core cycle, which needs 10
credits over the round trip. The two more absorb the bursts of random lines.

The four entries added 391 registers, and the trial layout of the port placed at 64.2% of its fixed core
against the 58% of the requirements (run trial-port-req12, floorplan check ``MISS utilization 64.2% of
4066 um2 (58% +- 3)``). The die may not grow past 4,347 um2, so the write-data and read-data FIFOs went
from 6 to 5 entries (639135d), which gives back 520 registers. The port then placed at 58.5%, routed
with no violation, and met the flow's setup check by 19.8 ps and hold by 8.1 ps (trial-port-req12-fifo5);
the top built on its views met them by 29.0 ps and 11.1 ps (trial-top-req12-fifo5).

Test
----

The workload run gained a slow-tier part after its mixed window (b6cf0fc): a core reset, ``EPOCH_LEN``
0, ``HOT_THRESH`` 2, ``SWAP_MIN`` 4, ``MIN_GAIN`` 0, 64 slow-tier units one to a set, one request a cycle
(30% writes) to random lines of the units still in the slow tier and not in a swap, controllers that
take every request and beat at once and answer reads after 40 ns. It counts acceptance over 20,000
cycles paused and over 60,000 cycles with swaps back to back, and either window below 990 is an error.
The run's FIGURE ``host_accept_per_kcycle`` is now the lowest of its three windows. 3175d38 moved the
bench's port sizes to the new depths.

.. list-table:: ``+test=workload`` in the simulator
   :header-rows: 1

   * - RTL
     - Seeds
     - Mixed
     - Paused
     - Swapping (swaps)
     - Verdict
   * - release 1.3 (8 request entries, data FIFOs of 6)
     - 1 to 4
     - 998 to 999
     - 996 to 997
     - 985 to 986 (11)
     - BENCH FAIL, on the swapping window only
   * - 639135d (12 and 5)
     - 1 to 3
     - 999
     - 1,000
     - 999, 59,974 of 60,000 (13)
     - BENCH PASS

The 26 requests lost while swapping match two a swap, the selection read and the commit write of each
of the 13 swaps.

Probes
------

These ran with bench edits that were not committed, on the same traffic or with all demand sent to
lines of port 4 alone (seed 1, or seeds 1 and 2):

.. list-table::
   :header-rows: 1

   * - Request entries, data entries
     - Spread slow-tier load, paused and swapping
     - Swap without demand (cycles)
     - One port, requests a core cycle
     - Swap with that port saturated (cycles)
   * - 8, 6
     - 995 to 996, 987 to 988
     - 4,447
     - 0.602
     - 35,204 and 35,232
   * - 10, 6
     - 999 to 1,000, 999
     - not run
     - not run
     - not run
   * - 12, 6
     - 1,000, 1,000
     - 4,447
     - 0.752
     - 35,068 and 35,066
   * - 10, 5
     - 999 to 1,000, 999
     - 4,447
     - not run
     - not run
   * - 12, 5
     - 1,000, 1,000
     - 4,447
     - not run
     - not run
   * - 12, 4
     - not run
     - 4,447
     - not run
     - not run

With 12 entries a port alone runs at its channel's rate (0.941 / 1.25 = 0.753), and the data FIFOs'
depth does not set the swap time between 4 and 6 entries.

Not covered
-----------

* Demand on the fast tier alone cannot keep swaps going, since no slow-tier unit then gets hot. A probe
  that was not committed sent nine tenths of the demand to 64 fast-tier units at home and one tenth to
  64 slow-tier units, with the settings of the workload run's slow-tier part (seeds 1 and 2): 998 paused
  and 991 with swaps back to back (12 swaps) on the release 1.3 RTL, 1,000 and 999 (13 swaps) on
  a5f63a8's RTL. No committed run measures it.
* The workload run's slow-tier part runs at seed 1 in sign-off; seeds 2 to 4 ran by hand.
* Controllers that stall requests or answer later than 40 ns lengthen the credit round trip, and no run
  measures acceptance with them under this load.
