Honolulu-TME interface
======================

Honolulu-TME sits between the CXL.mem transaction layer (the host side) and eight DDR5 sub-channel
controllers. It takes one host request per core cycle, sends it to the controller that holds the
request's line, and moves hot 64 KiB units into the DRAM tier behind the host's back. This note
gives every pin and register of the top ``honolulu_tme`` and of the partition ``channel_port``, the
protocols on them, and the outcome wherever two requests meet on one address or resource. The
internal design is in the plan (Honolulu-TME plan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Domain
   * - ``clk_core``
     - 0.941 ns (1.0625 GHz)
     - host interface, engine, port core sides
   * - ``clk_ch0`` to ``clk_ch7``
     - 1.25 ns (800 MHz)
     - controller N, asynchronous to every other clock
   * - ``pclk``
     - 10 ns
     - APB, asynchronous
   * - ``scan_clk``
     - 10 ns
     - scan shift only

Every reset is active low, asserts asynchronously and is released through a synchronizer in each
domain that it resets. A reset must stay asserted for at least its minimum length. A pin that offers or
accepts a transfer is low from the moment the reset of its domain asserts, so none is high at a clock
edge that comes one period or more after the assertion.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_core_n``
     - 10 ns (8 ``clk_ch`` cycles)
     - the engine, the remap table (cold reset), the core side of every port
   * - ``rst_chN_n``
     - 10 ns (8 ``clk_ch`` cycles)
     - the channel side of port N and controller N, which drops the requests and read data that it
       holds
   * - ``apb_presetn``
     - 40 ns (4 ``pclk`` cycles)
     - the APB side of the register block and the register values

Resets may overlap in any order. The lengths cover three cycles of the slowest clock that each reset
must clear plus the two-flop synchronizers on both sides of every crossing. These periods are the only
ones supported.

Top-level pins
--------------

Host request (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``
     - in
     - 1
     - request present
   * - ``host_req_ready``
     - out
     - 1
     - request taken at this edge when valid is also high; a register ANDed with a synchronized
       ``rst_core_n``
   * - ``host_req_addr``
     - in
     - 40
     - byte address; bits 39:16 are the unit, bits 15:6 the line
   * - ``host_req_tag``
     - in
     - 16
     - passed through unchanged
   * - ``host_req_op``
     - in
     - 8
     - passed through unchanged; bit 0 set means a write
   * - ``host_req_attr``
     - in
     - 32
     - passed through unchanged

A request is accepted at a rising edge of ``clk_core`` where ``host_req_valid`` and
``host_req_ready`` are both high. ``host_req_ready`` is low while the core is in reset and during the
init sweep that follows it (256 core cycles plus the synchronizer), and while the pipeline is stalled.
It falls when ``rst_core_n`` asserts, through a reset synchronizer and one gate, so no request is
accepted at a rising edge of ``clk_core`` that comes one period (0.941 ns) or more after ``rst_core_n``
falls.
Demand data never passes through the engine. The controller moves it against the tag.

Channel N (``clk_chN``)
~~~~~~~~~~~~~~~~~~~~~~~

Each group ``chN_*`` connects straight to the ``ch_*`` pins of port instance ``u_port[N]``. Ports 0
to 3 serve the DRAM tier and ports 4 to 7 the persistent-memory tier.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``chN_req_valid``
     - out
     - 1
     - request present
   * - ``chN_req_ready``
     - in
     - 1
     - controller takes the request
   * - ``chN_req_addr``
     - out
     - 37
     - channel address: frame bits 22:0, line bits 9:2, byte offset 5:0
   * - ``chN_req_tag``
     - out
     - 16
     - host tag, or 8 zero bits and the migration tag
   * - ``chN_req_op``
     - out
     - 8
     - host opcode, or 0x00 (migration read) and 0x01 (migration write)
   * - ``chN_req_attr``
     - out
     - 32
     - host attributes, or zero
   * - ``chN_req_mig``
     - out
     - 1
     - migration request
   * - ``chN_wd_valid``
     - out
     - 1
     - migration write-data beat present
   * - ``chN_wd_ready``
     - in
     - 1
     - controller takes the beat
   * - ``chN_wd_data``
     - out
     - 256
     - beat
   * - ``chN_rd_valid``
     - in
     - 1
     - migration read-data beat present
   * - ``chN_rd_ready``
     - out
     - 1
     - port takes the beat
   * - ``chN_rd_data``
     - in
     - 256
     - beat
   * - ``chN_rd_tag``
     - in
     - 8
     - tag of the migration read that the beat answers

Every ``chN_*`` input goes into a register. Every ``chN_*`` output comes from a register, and
``chN_req_valid``, ``chN_wd_valid`` and ``chN_rd_ready`` pass one AND gate after it whose other input
is the port's synchronized channel reset, so they are low from the moment ``rst_chN_n`` asserts. The
controller may use 500 ps of each 1.25 ns cycle on each side. All three streams use valid and ready, one transfer
per ``clk_chN`` cycle. The rules for the controller:

* Requests to one address are carried out in the order in which they were accepted on ``chN_req``.
* A migration write (``chN_req_mig`` = 1, op 0x01) owns exactly two beats on ``chN_wd``, beat 0 then
  beat 1 of the 64-byte line, and migration writes take their beats in the order of their requests.
  The port presents a write's beats only after the controller has accepted its request, so a
  controller never holds beats of a request that a flush removed. Once in the port, a beat reaches
  ``chN_wd`` within the bound of the port's write-data latency (below).
* A migration read (op 0x00) is answered by two beats on ``chN_rd``, beat 0 then beat 1, both with the
  read's tag and with no beat of another read between them. Idle cycles between the two are allowed. Migration reads are answered in the order in which they were accepted.
* A controller may hold read data for up to 8 migration reads (16 beats) while ``chN_rd_ready`` is low
  and must keep accepting requests and write data meanwhile. The engine never has more than 8 migration
  reads outstanding on one port.
* Demand requests carry the host's tag, opcode and attributes unchanged. Their data moves between the
  host and the controller outside this block.

The controller model of the testbench answers a read 40 ns after it accepts the request and otherwise
runs at one transfer per cycle in each direction. The swap figure is measured with it.

APB (``pclk``)
~~~~~~~~~~~~~~

An APB4 slave with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
``apb_pslverr``. Every access inserts wait states while it crosses to ``clk_core`` and back, three at
the periods of `Clocks and resets`_, and five or four for an access that starts in the first or second
``pclk`` cycle after ``apb_presetn`` rises. Every access except a ``TBL_CMD`` read also waits while a table
command runs. ``apb_pstrb`` is honoured per byte on writes and ``apb_pprot`` is ignored.
``apb_pslverr`` is set, with no effect on any register other than the refused bit of ``TBL_CMD``, for
an unmapped or unaligned address
(``apb_paddr[1:0]`` not zero), an access that the core side receives while it is in reset or in its
init sweep, and a refused table write. Writes to read-only registers are ignored without an error. ``apb_pslverr`` is low outside
the cycle in which ``apb_pready`` completes an access.

``apb_pready`` and ``apb_pslverr`` are registers ANDed with the synchronized ``apb_presetn``. Both fall
when ``apb_presetn`` asserts and are low at every rising edge of ``pclk`` that comes one period or more
after it, so an access in flight is abandoned and never completes.

The core side answers an access at one ``clk_core`` edge, with the registers as they stood before that
edge. During a core reset the outcome depends on that edge:

* an access answered at an edge before ``rst_core_n`` falls completes normally, also when
  ``apb_pready`` rises while the core is in reset. A read returns its value, and a write completes as
  done and is then undone by the reset, as every earlier write is;
* an access answered at the first ``clk_core`` edge after ``rst_core_n`` falls completes either
  normally or with ``apb_pslverr``, depending on when the reset passes its synchronizer;
* every other access that reaches the core side before the reset ends, one that waits for a running
  table command included, completes with ``apb_pslverr`` and ``apb_prdata`` zero and has no effect.

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - selects scan input at every scan flop and enables every clock gate
   * - ``scan_in``
     - in
     - 32
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - chain outputs, driven low until the chains are stitched

Registers
---------

Offsets are bytes from the APB base. Registers live in the core clock domain and are reset by
``rst_core_n``. An APB reset alone also returns the writable registers to their reset values. The
engine keeps running with them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544D4501
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 pause (no new swap starts), bit 1 sampling off
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 init sweep, which is never read as 1 because every access during the sweep ends with
       ``apb_pslverr``; bit 1 swap active; bit 2 epoch sweep; bit 3 idle (paused, no selection or swap in
       progress, and every migration request and write beat of the last swap has left the ports), which
       rises one core cycle after swap active falls
   * - 0x00C
     - ``EPOCH_LEN``
     - RW
     - 64
     - bits 15:0 epoch length in units of 1,024 core cycles, 0 turns epochs off. A new value applies to
       the epoch in progress: one that has already run that long ends at the next 1,024-cycle boundary,
       and 0 restarts the count
   * - 0x010
     - ``HOT_THRESH``
     - RW
     - 8
     - bits 3:0 Bloom estimate at which a unit gets an exact counter
   * - 0x014
     - ``SWAP_MIN``
     - RW
     - 16
     - bits 6:0 exact count that makes a unit a swap candidate
   * - 0x018
     - ``MIN_GAIN``
     - RW
     - 4
     - bits 6:0 margin by which the candidate must beat the unit it replaces
   * - 0x01C
     - ``SWAP_COUNT``
     - RO
     - 0
     - swaps committed
   * - 0x020
     - ``REFUSE_COUNT``
     - RO
     - 0
     - candidates set aside at selection step 4 (not enough gain, or no fast-tier candidate) and at
       step 6 (no room in the row); a candidate that already sits in a fast frame, or whose pair is not
       mutual, is set aside without being counted. It rises by at most 3 plus one every 256 core
       cycles, because selections that end without a swap are rationed (Honolulu-TME plan, Selection)
   * - 0x024
     - ``SMP_DROP``
     - RO
     - 0
     - samples dropped
   * - 0x028
     - ``SWAP_CYCLES``
     - RO
     - 0
     - bits 15:0 core cycles of the last swap, from its start to its commit write
   * - 0x02C
     - ``SWAP_MAX``
     - RC
     - 0
     - bits 15:0 the longest swap, in the units of ``SWAP_CYCLES``, committed since the last read that
       the core side took without an error or since the core reset (see Where requests meet); bits
       31:16 read 0
   * - 0x030
     - ``TBL_ADDR``
     - RW
     - 0
     - bits 11:0 set, bits 13:12 way
   * - 0x034
     - ``TBL_DATA``
     - RW
     - 0
     - remap entry, written by a table read, read by a table write
   * - 0x038
     - ``TBL_CMD``
     - RW
     - 0
     - write bit 0 to read the entry into ``TBL_DATA``, bit 1 to write ``TBL_DATA`` to the entry, and
       with both bits set the write is carried out; reads give bit 0 busy and bit 1 last table write
       refused, until the next table write that is carried out
   * - 0x040 + 4N
     - ``LOST_N``
     - RO
     - 0
     - bits 15:0 demand requests for port N lost to its resets

RC is read-only, cleared by the read: a read returns the value and clears the register, and a write
is ignored without an error, as for the other read-only registers. Only a read that the core side takes
without an error clears ``SWAP_MAX``: a read that ends with ``apb_pslverr`` leaves it, and a read that an
APB reset abandons after the core side took it has cleared it. The register takes a swap one core cycle after ``SWAP_COUNT`` and
``SWAP_CYCLES`` take it, and it holds at most 0xFFFF, where ``SWAP_CYCLES`` stops. ``SWAP_MAX`` is cleared
by the core reset only; an APB reset leaves it, as it leaves the other read-only registers.

Counters wrap. A remap entry has bit 31 valid, bits 30:19 the unit's tag, bits 18:7 its location tag,
bits 6:5 the way of its partner and bits 4:0 zero.

Table access from APB
~~~~~~~~~~~~~~~~~~~~~

The table is volatile: a core reset clears it. Firmware saves it before a planned reset and restores it
after, through ``TBL_ADDR``, ``TBL_DATA`` and ``TBL_CMD``, with this sequence:

1. set ``CTRL.pause`` and wait for ``STATUS.idle``;
2. read or write entries one at a time, polling ``TBL_CMD`` busy;
3. clear ``CTRL.pause``.

A table write is refused, and flagged, unless ``STATUS.idle`` is set, because the engine rewrites the
whole row that it read for selection at its commit. Entries must be written in mutual pairs (each unit's location
tag is the other's tag and each names the other's way); the hardware does not check this. Requests
already past the table read use the entry they read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host request and a copy read of the same line
     - Whichever passes the redirect stage first reaches the port first, and the controller keeps that
       order. A write that passes after the copy read marks the line dirty, and the line is copied again
       before the commit.
   * - Host request and the drain write of the same line
     - Before both drain writes of the line pass the redirect stage the request goes to the old frame,
       after them to the new one. They never pass in the same cycle because they need the same port.
   * - Host write to a dirty line during the final pass
     - Held at the redirect stage until that line's drain writes have passed. The engine recopies that
       line next, so the host sees back-pressure for about one recopy, or the drain of the batch in
       progress and one recopy when the line is read during a drain.
   * - Two commits to one set
     - Cannot happen. One swap is active at a time and the engine reads the row at swap start.
   * - Samples from two ports
     - The redirect stage marks every second demand request, so samples reach the tracker at most once
       every two cycles and none is lost to contention.
   * - APB table read while a swap commits
     - Serialized at the table port. The read returns the row before or after the commit, whichever
       reached the port first.
   * - APB table write while a swap is active
     - Refused and flagged in ``TBL_CMD`` and ``apb_pslverr``.
   * - Core reset alone
     - Cold reset. The table is cleared, every unit is back in its home frame, a swap in progress is
       abandoned, every port's FIFOs are flushed, and the channel side of each port settles what its
       controller still owes (read beats are discarded, write beats are completed with zero data) before
       it accepts new work, so nothing from before the reset reaches a new swap. A request that a port
       presents when the flush starts stays presented until the controller takes it; a write's beats
       are then zero data and a read's beats are discarded. From the first ``clk_core`` edge after
       ``rst_core_n`` asserts, no port offers ``core_ready``, a credit, a read beat or a sample.
   * - Channel reset alone
     - That sub-channel's contents are lost. ``rst_chN_n`` resets the channel side of port N and
       controller N, which drops the requests and read data that it holds. The port discards its
       FIFOs, ``LOST_N`` counts the demand
       requests discarded, the engine keeps its map, and a swap in progress waits for the port and then
       goes on. Copy reads lost to the reset count as returned, so the lines of the reset sub-channel are
       drained with stale staging data. From the first ``clk_chN`` edge after ``rst_chN_n`` asserts,
       port N presents no request or beat and takes no read beat, and a demand request that the
       controller had not taken by then is counted in ``LOST_N``.
   * - APB reset alone
     - The writable registers return to their reset values, the read-only registers keep theirs, and the
       engine runs on. An access in flight is abandoned.
   * - ``SWAP_MAX`` read in the core cycle of a swap's commit
     - No swap's time is lost. The core side takes the read at one ``clk_core`` edge and returns the
       register as it stood before that edge. Every swap that is not in the value returned is in the
       register after the read (from the next core cycle at the latest, since the register takes a
       swap one cycle after ``SWAP_CYCLES``), and the next read returns it if it is still the longest.
   * - Two swaps between two ``SWAP_MAX`` reads
     - The second read returns the longer of the two, whichever came first, where both committed at
       least two core cycles before the core side took the read. A swap that committed in that cycle or
       the one before is returned by the next read, as in the row above.
   * - APB reset alone while a ``SWAP_MAX`` read is in flight
     - The read is abandoned, as every access in flight is. If the core side took the read before the
       APB reset reached it, the register was cleared by the read and the value that the read carried
       is lost; if not, the register keeps its value and every swap in it. Which of the two happens
       for a reset asserted in the ``pclk`` cycle before the read's setup phase is sampled depends on the
       reset's synchronizers and is not visible at the pins. The register is not reset, and it takes the
       swaps that commit during and after the APB reset.
   * - Core reset alone and ``SWAP_MAX``
     - The register is cleared to 0. A read completes as the APB section gives for accesses during a
       core reset: one answered before ``rst_core_n`` falls returns the value from before the reset, also
       while the core is in reset, and one answered later, until the init sweep ends, completes with
       ``apb_pslverr``. The first read after the sweep returns only swaps committed after the reset.
   * - Access in the first cycle after a reset ends
     - Not accepted until the block behind the pin has left reset: ``host_req_ready`` rises after the init
       sweep, ``chN_req_valid`` and ``chN_rd_ready`` rise after the port's flush handshake, and APB
       completes with ``apb_pslverr`` until the core has left reset. An APB access that starts in the
       first cycle after ``apb_presetn`` rises completes normally.

Channel port pins
-----------------

The partition ``channel_port`` has the ``ch_*`` pins of the channel table above (without the number),
``clk_ch`` and ``rst_ch_n``, and toward the top these ``core_*`` pins on ``clk_core``. Inputs go into
registers and outputs come from registers on both sides. The pins that offer or accept a transfer
(``ch_req_valid``, ``ch_wd_valid``, ``ch_rd_ready``, ``core_req_credit``, ``core_wd_credit``,
``core_rd_valid``, ``core_ready`` and ``core_smp_valid``) pass one AND gate after their register, with
the synchronized reset of their own domain, so each is low from the moment ``rst_ch_n`` or
``rst_core_n`` asserts.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core clock and the raw core reset
   * - ``core_req_valid``
     - in
     - 1
     - request, sent only against a request credit
   * - ``core_req_addr``, ``core_req_tag``, ``core_req_op``, ``core_req_attr``, ``core_req_mig``
     - in
     - 37, 16, 8, 32, 1
     - request fields as on ``ch_req``
   * - ``core_req_smp``
     - in
     - 1
     - the request is marked for sampling
   * - ``core_req_unit``
     - in
     - 24
     - host unit of the request, for the sampler only
   * - ``core_req_credit``
     - out
     - 1
     - one request entry freed
   * - ``core_wd_valid``, ``core_wd_data``
     - in
     - 1, 256
     - write-data beat, sent only against a write-data credit; ``core_wd_data`` is shared by the four
       ports of a leg and holds the port's beat only in the cycle of its ``core_wd_valid``
   * - ``core_wd_credit``
     - out
     - 1
     - one write-data entry freed
   * - ``core_rd_valid``, ``core_rd_data``, ``core_rd_tag``
     - out
     - 1, 256, 8
     - read-data beat, sent only against a landing credit
   * - ``core_rd_credit``
     - in
     - 1
     - the top emptied its landing register for this port
   * - ``core_ready``
     - out
     - 1
     - both sides out of reset and flushed together
   * - ``core_smp_valid``, ``core_smp_unit``
     - out
     - 1, 24
     - one marked request was written into the request FIFO
   * - ``core_lost``
     - out
     - 16
     - demand requests discarded by flushes since the core reset
   * - ``scan_clk``
     - in
     - 1
     - shift clock of both root muxes, at the top the core root's output
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain ends, ``scan_out`` low until stitched

After ``core_ready`` rises the top holds 12 request credits, ``FIFO_DEPTH`` write-data credits and
the port holds one landing credit. A credit pulse returns one entry. A migration write request is sent
only while the top holds two write-data credits for its beats, which it takes with the request. While
``core_ready`` is low the
top counts no credits and the port returns none. A request or beat that the top sent against its last
credits can meet the first cycles of a flush, and the port then drops it. ``core_req_valid`` never
depends on ``core_ready``, so no path runs from the port through the top and back. The port
reports a sample one cycle after it registers a marked request, with the host's unit rather than the
frame, so that a unit's traffic is counted for the unit wherever it lives.

``core_lost`` adds, at each flush, the demand requests that the core side had written and not yet
seen taken, and the demand requests that arrive while the core side is flushed. Because the read pointer reaches the core side through a two-flop synchronizer, up to two
requests taken just before the flush can be counted too.

Write-data latency
~~~~~~~~~~~~~~~~~~

A beat enters the port at the ``clk_core`` edge at which ``core_wd_valid`` is high. It is stored in its
FIFO entry at that edge, and the write pointer that makes it visible moves one edge later. The Gray
code of the pointer then passes the two synchronizer stages on ``clk_ch``, and the output register
loads the beat at the next edge:

.. list-table::
   :header-rows: 1

   * - Step
     - Register
     - Delay
   * - 1
     - FIFO entry, then the Gray write pointer
     - 1 ``clk_core`` cycle (0.941 ns)
   * - 2
     - first synchronizer stage, at the first ``clk_ch`` edge after the pointer moves
     - 0 to 1 ``clk_ch`` cycle, with the phase between the clocks
   * - 3
     - second synchronizer stage
     - 1 ``clk_ch`` cycle
   * - 4
     - output register (``ch_wd_valid``, ``ch_wd_data``)
     - 1 ``clk_ch`` cycle
   * - 5
     - transfer with ``ch_wd_ready`` high
     - 1 ``clk_ch`` cycle

A beat is therefore presented between 0.941 + 2 x 1.25 = 3.44 ns and 0.941 + 3 x 1.25 = 4.69 ns after its
entry, and is taken at most 0.941 + 4 x 1.25 = 5.94 ns after it. The bound is 4.75 ``clk_ch`` cycles: the
beat is taken at the latest at the fifth rising ``clk_ch`` edge after the edge that wrote it. It assumes
``ch_wd_ready`` held high, the periods of `Clocks and resets`_ and any phase between the two clocks.
Requests cross the request FIFO in the same steps.

A beat that has to wait is presented at the first edge at which the port may present it, with the output
register empty or its beat taken at that edge and the beat's write request accepted at an earlier
edge. Beats that a flush meets are not bound, since their filler may follow at any time.

The entry is not visible at the top's pins, and the controller's acceptance of the write request does
not fix it. The engine queues up to four drain pairs and holds the staging reads of an early drain until
the fill ends, so in ``+test=copy`` beat 0 of a write entered its port 3 to 14 ``clk_core`` cycles after
the write request did, as a probe module outside the testbench counted it. What the top does fix is the order
of a drain pair's beats (Honolulu-TME plan, section Copy). They enter the pair's two ports, N and N ^ 4,
on four consecutive ``clk_core`` edges: beat 0 of the write whose migration tag has bit 4 set, beat 0 of
the other write, then the two beat 1s in the same order. The controller model counts from these slots.
With V the rising
edge that presented a beat and k its slot (0 to 3), the latest entry of slot 0 that all four beats allow
is

.. code-block:: text

   S = min over the pair's beats of (V - k x 0.941 ns) - 3.44 ns

and every beat that the port could have presented one edge earlier must meet
V + 1.25 ns - S - k x 0.941 ns <= 5.94 ns. The model reports the left side in ``clk_ch`` cycles against
4.75. It leaves out writes accepted during a reset or in the 20 edges after a core reset, the requests
held over a core reset and everything on the scan clock, and it checks a pair once both writes have been
seen.
