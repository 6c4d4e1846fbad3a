Honolulu-TME plan
=================

Honolulu-TME is the tiering and migration engine of a CXL memory-expansion controller. It remaps every
CXL.mem request from the host onto one of eight DDR5-6400 sub-channels, where ports 0 to 3 form the
DRAM tier and ports 4 to 7 the persistent-memory tier, and it swaps hot 64 KiB units of the slow tier
with cold units of the fast tier while host traffic goes on. It is built in ASAP7 at 1.0625 GHz as
eight copies of the hardened partition ``channel_port`` and the top ``honolulu_tme`` with 24 SRAMs.
Pins, registers and protocols are in the interface note (Honolulu-TME interface).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Memories
     - Job
   * - front end
     - top
     - none
     - input skid register, unit number and set hash
   * - remap stage
     - top
     - 16 x fakeram_256x128
     - 4-way lookup, frame select, in-flight compare and redirect, table port
   * - transport
     - top
     - none
     - per-port request registers at each leg of the L, request credits
   * - hotness tracker
     - top
     - 4 x fakeram7_256x256, 2 x fakeram_256x64
     - counting Bloom filter, exact counters, candidate, epoch halving
   * - swap engine
     - top
     - 2 x fakeram7_256x256
     - pair selection, ping-pong copy, dirty-line recopy, commit
   * - register block
     - top
     - none
     - APB4 slave on ``pclk``, handshake to ``clk_core``
   * - channel port (x8)
     - ``channel_port``
     - none
     - request, write-data and read-data crossings, sampler

Addresses and the remap table
-----------------------------

The host address splits into the unit ``u = addr[39:16]`` (24 bits), the line ``j = addr[15:6]`` and
the byte offset ``addr[5:0]``. A frame is a 64 KiB place in memory, numbered like units. Frame bit 23
is the tier (0 is DRAM), so a unit at home in frame ``u`` lives in tier ``u[23]``.

The 1,024 lines of a frame are interleaved over the four ports of its tier by line bits 1:0, so line
``j`` of frame ``F`` is on port ``{F[23], j[1:0]}`` at channel address
``{F[22:0], j[9:2], addr[5:0]}``. Every unit's traffic, demand and migration alike, spreads over four
ports, and each port carries a quarter of every swap (16 KiB read and 16 KiB written).

The table has 4,096 sets of four ways. The set of unit ``u`` is ``s = u[11:0] ^ H(u[23:12])`` with
``H(t) = t ^ rotl(t, 3) ^ rotl(t, 7)`` over 12 bits, so the tag ``u[23:12]`` and the set give back the
unit. Bank is ``s[3:0]`` and row ``s[11:4]``, and one 128-bit row of a fakeram_256x128 holds the four
32-bit ways (way ``w`` in bits ``32w+31:32w``). 4,096 x 4 x 32 bits fill the 16 macros exactly.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:19
     - tag, ``u[23:12]``
   * - 18:7
     - location tag ``t``: the unit lives in the home frame of unit ``{t, s ^ H(t)}``
   * - 6:5
     - way of the partner entry in the same row
   * - 4:0
     - zero

A unit without an entry is in its home frame. Entries exist only in mutual pairs: when units X and Y
have swapped, X's entry holds Y's tag as its location and Y's holds X's, in one row, each naming the
other's way. Because the two units share a set, a swap moves units only within their set group, and a
set holds at most two swapped pairs.

Request pipeline
----------------

The budget from acceptance to the port FIFO write is 7 core cycles. The pipeline uses 6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - E0
     - accept
     - request and its set registered at the pins (two-entry skid register, registered
       ``host_req_ready``)
   * - E1
     - address
     - bank and row, SRAM address and chip enable; the SRAM's input register is the stage register
   * - E2
     - read
     - SRAM access (218 ps typical, 240 ps with the 10% derate), bank select and read register in each
       group of banks, dirty-bit lookup
   * - E3
     - match
     - join of the three groups, 4-way tag compare, location select, inverse hash to the frame, record flags
   * - E4
     - redirect
     - in-flight compare and old/new select, sampling mark, dirty mark, migration join, credit check
   * - E5
     - transport
     - one request register per port, placed at its leg of the L
   * - E6
     - port
     - the port stores the request from its pins into a request FIFO entry; the write pointer that
       publishes it to the channel side moves one cycle later

The remap banks stand up to 300 um apart, ten along the south-leg edge of the notch and six along its
west-leg edge. They form three groups of banks that stand close together (0 to 3 and 4 to 9 on the
south-leg edge, 10 to 15 on the west-leg edge), because one register cannot reach across the 200 um of
the south-leg row in a cycle, so E2 has no 16:1 multiplexer. Each bank's read data is gated by its own
bit of a registered one-hot select and ORed with the others of its group, and each group has its own
read register. E3 begins with an OR of the three group registers, since a group that was not read holds
zero. The table port's read result is taken the same way, into a second set of group registers.

The in-flight compare and the old/new select complete in E4 alone. The record flags of each waiting
request (unit X or Y, line below the read pointer, below the drain pointer, dirty) are registered and
kept up to date from the events of each cycle, so E4 compares no pointer and reads no map. The events
are the record's start and retirement, a read pair passing E4, a drain pair passing or being withdrawn,
a dirty mark and a dirty clear. A request that loads its flags at E3 takes the events of that same
cycle too, or a read issued beside a drain pair of its line would go to the old frame after the data
had moved. Two stalls
exist:

* a front stall holds the first two stages for one cycle whenever the table port is used for something
  other than a lookup (init, commit, APB, selection read), which inserts a bubble;
* a back stall holds stages E0 to E4 when the demand request in E4 has no request credit for its port,
  or when it is a write to a still-dirty line during the final pass (below).

The back stall is taken by a two-entry queue at E4. The head is decided in E4 and the spare entry takes
the one request that arrives in the first blocked cycle, so stages E0 to E2 hold one cycle later, on the
spare's valid register. The hold fan-out, the SRAM address mux and the table grant therefore all start
from registers. Because a fakeram's output is unknown after a cycle with its chip enable low, the SRAM
reads the held address again while the front is held.

The table port grants in the order init, commit, APB, selection read. It grants nothing while the front
is held or while the host request at the head has already waited a cycle, so a host request loses at
most one cycle to the table port and stays within its 7-cycle budget. The engine and the register
block sit far from the banks, so their requests are registered at the table, and the access to serve
next is chosen one cycle ahead into a register of its own. The order applies to that choice, so an
access that has been chosen is not overtaken by a later request. The slot, its set and the SRAM address
therefore all start from registers near the banks, and an access is granted at the earliest two
cycles after its request rises. A requester holds its request until the grant. An access whose
request an APB reset withdraws is dropped, unless it is granted in the same cycle.

The host loses one request for each front stall and for each back stall that reaches the front. At
full load these are the sources, per 1,000 core cycles:

.. list-table::
   :header-rows: 1

   * - Source
     - Requests lost
     - Bound
   * - selections that end without a swap
     - 4.1 at most
     - three, then one per 256 cycles (Selection)
   * - selection read and commit write of a swap
     - 0.5 at most
     - two per swap, and a swap lasts at least 4,352 cycles
   * - back stalls for request credits
     - under 1
     - measured with random lines of 64 slow-tier units on ports 4 to 7, paused and with swaps back to
       back (workload run)
   * - APB table accesses
     - one per access
     - at the firmware's pace, none in normal operation

Selection alone therefore leaves the host at least 995 requests per 1,000 cycles. Credit back stalls
depend on the traffic. With the demand spread over the four ports of one tier, each of them carries
0.25 demand requests a cycle, and back-to-back swaps add about 0.11 copy requests a cycle to each port
of both tiers. The request FIFO depth below keeps the stalls under one per 1,000 cycles at that load.

Each group of banks also has its own registers for the write data and the init sweep. A write loads
its data into all three when it is chosen, and the write-data registers hold zero during the init
sweep.

Per cycle the redirect stage sends at most one demand request and one migration pair (two requests to
different ports, one per tier), each to its port's transport register. Demand goes first at every
shared resource except the commit write, with one bound: a migration pair that has waited 64 cycles
for a port takes that port's next credit, and the demand for that port waits a cycle. Without the
bound, demand that saturates one port would stop every swap, because every swap needs every port. With
it, a swap takes about 35,000 core cycles while demand saturates one of its ports. One port carries
about 0.75 requests a core cycle when all demand goes to it, which is the rate of its channel clock.

Each port's request FIFO holds 12 entries. The transport stage counts one credit per free entry, returned
by the port as a pulse. A credit can be spent again 12 to 13 core cycles after its request left stage
4, once the port's FIFO write, both pointer crossings and the registers at the transport stage are
behind it. A port with 8 credits therefore carries at most about 0.6 requests a core cycle, and the
channel's 0.75 needs 10. With 10 the random bursts of the spread load above still stall the host about
once per 1,000 cycles, and with 12 less than once (run record Request credits). Migration needs three
credits and demand one, so two entries stay for demand.
The ports are too far from the credit logic for their outputs to reach it in the same cycle, so each
port's ready level and credit pulses are registered first, and its credits follow ``core_ready`` one
cycle later. A migration pair is therefore sent only while the registered ready level of both its
ports is high as well, as a demand request is.
A request for a port that is not ready is dropped and counted in ``LOST_N``, so a port in reset never
stops the host stream.

The redirect stage marks every second demand request that it sends. The port that carries a marked
request reports the host's unit as a sample when it writes the FIFO, so samples reach the tracker at
most once every two cycles, and a unit's accesses are counted for the unit rather than for the frame
it occupies.

While the tracker has a Bloom estimate waiting, the redirect stage leaves out the next mark, once for
each estimate, and marks the following demand request instead. The gap reaches the tracker a few
cycles later as a cycle in which no sample needs the Bloom SRAMs, and the estimate is served in it. A
mark left out is a sample not taken, not a sample dropped, and ``SMP_DROP`` does not count it.

Swap engine
-----------

Selection
~~~~~~~~~

The engine starts a swap when it is idle, ``CTRL.pause`` is clear, no epoch sweep is running and the
tracker offers a candidate A, the hottest unit seen in the slow tier whose exact count reaches
``SWAP_MIN``.

1. The engine reads A's row through the table port.
2. If A has an entry, it is a displaced fast-tier unit, and the engine swaps A and its partner home.
3. Otherwise the fast-tier candidates are four units of the set at home in the DRAM tier (tags
   ``{0, A.tag[10:0] ^ {i, 9'b0}}`` for i = 0 to 3) and every displaced unit of the set that sits in a
   DRAM frame. Each gets a Bloom estimate, and B is the coldest.
4. If B's estimate plus ``MIN_GAIN`` is not below A's count, A is set aside.
5. If B is displaced, the engine swaps B and its partner home. Selection runs again later.
6. If the row has fewer than two free ways, the engine swaps the coldest displaced pair home if that
   pair is colder than A, and otherwise sets A aside.
7. Otherwise it swaps A and B.

A unit set aside stays out of selection until the next epoch (the tracker keeps the last eight).
``REFUSE_COUNT`` counts the units set aside at steps 4 and 6, and not one that already sits in a fast
frame or whose pair is not mutual. Only mutual pairs ever enter the table, so a unit swapped twice is
always taken home with its partner before anything else moves, and no two units can come to share a
frame.

Every selection reads A's row through the table port, which costs the host one request (Request
pipeline). A swap covers its read with at least 4,352 cycles of copy, but a selection that ends without
a swap covers nothing, and with more than eight hot units that cannot be swapped the units set aside
leave the tracker's list as fast as new ones enter it and are offered again at once. The engine
therefore keeps a budget of three selections that may end without a swap:

* a selection that sets A aside for any reason, or that is abandoned for ``CTRL.pause`` or an epoch
  sweep, spends one;
* the budget gains one every 256 core cycles up to three, and is full after the core reset;
* no selection starts while the budget is empty.

While the budget lasts, a candidate is taken at once. Once set-asides have used it up, a candidate that
could be swapped waits for the next refill, at most 256 cycles, which is under 6% of a swap.

Copy
~~~~

A swap exchanges units X (in frame FX) and Y (in FY) of one set, in different tiers. It moves the 1,024
lines in 16 chunks of 64 through two staging SRAMs (fakeram7_256x256). Staging row
``{unit, j[5:0], beat}`` holds one 256-bit beat, so one SRAM holds one chunk of both units.

In phase k (0 to 16) the engine fills chunk k into SRAM ``k mod 2`` and drains chunk k-1 from the other.
Each SRAM takes one access a cycle and a chunk is 256 beats, so a phase lasts at least 256 cycles and a
swap at least 17 x 256 = 4,352 cycles. The first chunk's read latency and the commit come on top.
With the testbench's controllers (40 ns read latency, about 55 core cycles through the port and back)
this gives about 4,450 cycles, against the goal of 4,515.

* A copy read pair reads line j of X at FX and of Y at FY in one cycle. The migration tag is
  ``{2'b00, k mod 2, unit, j[5:2]}``, and the port number supplies ``j[1:0]``.
* Reads for chunk k may start at the beginning of phase k-1. At most 8 reads are outstanding per port,
  which is what a controller may hold, so no request waits behind read data that has nowhere to go. Read
  data for chunk k enters staging only in phase k and waits in the port and the controller before that.
* Each port's read data enters a landing register at the top against one credit. In each leg of the L
  a round-robin arbiter moves one landing register a cycle into a leg register placed at that leg, and
  the two leg registers write staging one a cycle, in turn when both are full. A landing register is
  free again once its beat has reached the leg register. The arbiters compare with the fill state
  (whether the buffer may be written, and which one) registered at each leg from the engine's state of
  the next cycle. That copy is exact while the chunks are copied and one cycle late when the pass
  changes, which can only hold a beat back for a cycle or leave open a buffer that has no beat to
  take. The leg register adds one cycle to the end of each chunk's fill.
* A drain pair writes X's line j into FY and Y's line j into FX in one cycle. Its four data beats follow
  from staging, one a cycle, against write-data credits: X's beat 0 to Y's port, Y's beat 0 to X's port,
  then both beat 1s. Each accepted pair takes two write-data credits on both ports. The ports'
  write-data credit pulses are registered before they are counted, as the request credits are.
* The beats reach the ports through one write-data register per leg of the L, placed at its leg, which
  drives the ``core_wd_data`` pins of the leg's four ports (0 to 3 south, 4 to 7 west). A port takes the
  beat only in the cycle of its own ``core_wd_valid``, and each leg gets at most one beat a cycle.
* Drain pairs of chunk k are offered once every read pair of chunk k has passed the redirect stage and
  at most two reads of the chunk are outstanding. Their staging reads wait until the fill of chunk k ends.
  Every read of the chunk is then ahead of those writes in every port, so nothing that the fill needs
  waits behind them. Drain pairs go before read pairs, and an offer that is not accepted may change, so a
  drain offer whose line is marked dirty is withdrawn. The offer registers are loaded from the dirty
  map's next value, which includes a mark made in the same cycle.
* A staging row is never written while one of its drain beats is unread. A final batch, the commit and
  the next swap's first fill wait for the last drain beat of the buffer, and the staging write asserts
  the rule.
* ``SWAP_CYCLES`` counts from the first cycle of the swap record to the cycle of the commit write.

Redirect and dirty lines
~~~~~~~~~~~~~~~~~~~~~~~~

While a swap is active, a demand request for X (or Y) goes to the old frame FX (FY) until both drain
writes of its line have passed the redirect stage, and to the new frame FY (FX) after. The drain writes
and the request then sit in order in the same port's FIFO.

The copy window of line j opens when its read pair passes the redirect stage and closes when its drain
pair passes. A demand write to X or Y inside the window sets ``dirty[j]`` in a 1,024-bit map. A dirty
line is left out of its chunk's drain and keeps its old frame, so
``moved(j) = (j < drain_pointer) and not dirty[j]``.

After the last chunk, with no read outstanding, the final pass recopies the dirty lines as pairs in
batches through staging SRAM 0, clearing ``dirty[j]`` as each drain pair passes. A scan of the dirty map
gives up to seven lines a batch, in slots 0 to 6. A batch is drained once all its reads have returned,
and the lines of the next batch are read while it drains, into the slots whose drain pairs have been
taken. Their data waits in the landing registers and the ports until that batch fills staging. A
recopy read carries the migration tag ``{2'b00, 0, unit, 0, slot}``, and the slot takes the place of
``j[5:2]`` in the staging row.

During the final pass a demand write to a line that is still dirty is held at the redirect stage until
that line's drain has passed. The redirect stage names the held line to the engine, which reads it next
into slot 7, either at once into the batch being gathered, which it then closes, or during a drain for
the next batch. The held line is drained first in its batch, and a batch that already holds it is
closed. The host therefore waits about one recopy, or the drain of the batch in progress and one
recopy when the line is read during a drain. No write can make a line dirty again in the final pass,
and every batch clears at least one line, so the final pass always ends, after at most one batch (about
one read latency and its drain) per dirty line.

Commit
~~~~~~

The commit writes the row read at swap start, with both entries changed, in one table-port write. The
in-flight record stays active until the bubble of the commit write has left the redirect stage, so
every lookup that read the old row is still redirected. After it, the table gives the new frames
directly.

Resets during a swap
~~~~~~~~~~~~~~~~~~~~

A core reset is a cold reset. The table is cleared in the init sweep, the swap is abandoned and every unit
is home. The data of every unit that was displaced or in a swap is lost with the map, so firmware saves
the map only after ``STATUS.idle``. The engine keeps ``STATUS`` swap active after the commit until every
migration request and write beat of the swap has left the ports (all request and write-data credits are
back), because a reset that flushed the last drain writes would otherwise leave both units with the
other's lines.

A channel reset of port N zeroes its credits. Reads outstanding on N count as returned, and the landing
register of port N is emptied without a credit pulse and its beat count restarts, so the port's
reloaded credit never meets a full register. The engine waits for the port, and the swap then goes on.
The map stays consistent. The reset sub-channel loses its contents, as it would without a swap, and the
swap also loses the lines whose copy read on N had not returned, even where they now live on the other
tier's port.

The longest swap
~~~~~~~~~~~~~~~~

``SWAP_MAX`` (Honolulu-TME interface, Registers) sits in the core side of the register block with one
more flop:

* ``commit_parity`` holds ``SWAP_COUNT``'s lowest bit of the cycle before. That bit steps at the edge at
  which ``SWAP_CYCLES`` takes a swap's time, so a change of it marks the commit one cycle later with the
  time already in ``SWAP_CYCLES``. The register block therefore needs no new port.
* ``swap_max[15:0]`` takes ``SWAP_CYCLES`` at a marked commit where that is longer. A read that the core
  side takes without an error returns the register and leaves in it only the swap marked at that edge,
  so no swap's time is lost to a read. Only the core reset clears it.

Hotness tracker
---------------

Each Bloom SRAM serves one of the four hashes and holds 64 four-bit counters in a 256-bit row, which
gives 4 x 16K = 64K counters. Hash i of unit u is the low 14 bits of ``u ^ rotl(u, a) ^ rotl(u, b)``
over 24 bits, with (a, b) = (2, 12), (4, 12), (9, 10) and (9, 11). Each index bit is one three-input XOR,
any two hashes together are one-to-one on the unit, and the row is ``index[13:6]``. A sample is a read,
a saturating increment and a write one cycle later in all four SRAMs, so each SRAM takes one sample every two cycles, which is the sample rate. The estimate
of a unit is the smallest of its four counters.

A unit whose estimate reaches ``HOT_THRESH`` gets an exact counter: 256 sets of four 32-bit ways (valid,
24-bit unit, 7-bit count) over the two fakeram_256x64, indexed by bits 7:0 of hash 0, updated with the same read-then-write pattern. A
new entry takes the invalid or lowest way. Samples from ports 4 to 7 are slow-tier accesses, and the
tracker keeps the unit with the highest exact count among them as the candidate. The two units of a
swap in progress are never the candidate. After the commit a unit moved into the slow tier can be, and
is then swapped home.

Every ``EPOCH_LEN`` x 1,024 cycles a sweep halves every counter, two cycles a row (512 cycles). Samples
that meet the sweep are dropped and counted, and selection waits for it. The engine's Bloom estimates
use cycles in which no sample needs the SRAMs. At one sample every two cycles there is no such cycle,
so an estimate that is not served at once has the redirect stage leave out one mark (see Request
pipeline) and is served in the idle cycle that this gives, a few cycles later. An estimate that has
still waited 256 cycles, as one can after an epoch sweep, takes the next slot, and that sample is
dropped and counted.

Clocking
--------

``clk_core`` has one tree from its pin at the inner corner of the notch, through the scan mux at its
root, to the top's flops, the 24 SRAMs and the ``clk_core`` pins of the eight ports, with 600 ps of
insertion to every sink in the hierarchy and 100 ps of skew. SRAM clock pins hang on the register
tree, each behind a buffer of its own at the level of the register leaves' drivers. Each ``clk_chN`` enters at its port's channel edge and goes through a scan mux inside the port to a
local tree (350 ps, 80 ps). ``pclk`` serves the register block.

The 600 ps and 350 ps are upper bounds on insertion, and the skews are upper bounds on the spread of
arrivals at the sinks of one clock, both at SS and FF. A tree's sinks are every flop and latch that it
clocks and every SRAM clock pin on it; a clock gate passes the tree on to its registers. Inside the port both trees run on M4 and M5
(``MIN_CLK_ROUTING_LAYER``), where the tree builder gives the upper levels its non-default rule of
double spacing. Each tree is about 180 ps deep in the port, so the top delivers ``clk_core`` to the
ports' pins with the insertion that their timing views give, and the rest of the 600 ps stays for the
top's own tree. The root muxes are never copied by the tree builder, because the shift constraints find
each tree by its mux.

The channel budgets count from the mean ``clk_chN`` arrival at the registers that each channel meets,
and all of those stand inside the port. The port's timing views therefore count their ``clk_ch`` arcs
from the mean arrival at the port's registers, not from its clock pin, so that the top, which has no
``clk_chN`` register, times the channel pins against the same point. Their ``clk_core`` arcs keep the
port's tree, against which the top balances its own.

Resets
------

Every domain synchronizes its own reset (two flops with asynchronous clear, kept out of the scan chains)
and every other flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. A
reset that reaches a running domain from another one is carried as a level through a plain two-flop
synchronizer, so that it enters the running domain on a clock edge.

A synchronized reset falls between clock edges and reaches the flops of its domain at different times,
so two of them can take it one edge apart. Two rules keep that from showing at the pins or across a
crossing:

* A pin that offers or accepts a transfer is its register ANDed with a synchronized reset of its
  domain, so it is low from the assertion and not from the next edge. ``host_req_ready`` has a
  synchronizer of its own that loads only that gate, which keeps the pin within the 425 ps host budget.
  The port's FIFOs release an entry only on a transfer at the gated pins, so a request that the reset
  withheld from the controller is counted as lost.
* The flops of a handshake that another domain watches take their reset from one register that
  samples the synchronized reset, so that all of them take it at the same edge. In the register block
  this is a clocked copy in the synchronizer (``reset_sync`` with ``CLOCKED_COPY`` set), which resets the
  acknowledge toggle, the access flag and the response on the core side and every flop of the APB side.
  The core side takes the APB reset level from the APB side's copy, so it is in the APB reset before
  the request toggle that the reset clears can reach it. In each port side the flush handshake's
  ``in_reset`` register resets the acknowledge, the synchronizer clears, the flushed term that stops the
  Gray pointers, the output registers, the owed-beat counts and the lost count. Only the flush request
  takes the synchronized reset directly, so the far side starts its flush at the first edge; it is a
  single level, and the far side acts on it alone.

The rest of the core domain can take the core reset one edge before the register block's copy samples
it, so an access that the core side answers at that edge may have read registers that were already
reset. The core side then answers it again with an error at the next edge. The APB side reads an answer
two ``pclk`` edges after the toggle at the earliest, so it only sees the error.

Each port FIFO resets as a unit, with a four-phase handshake between its two sides. A side that is reset
raises a request and keeps it until it has left reset and seen the far side acknowledge it. A side stays
flushed while it is in reset, while its own request is up, while it sees the far side's request, and
until it sees the far side's acknowledge fall. Both sides are therefore flushed together for at least
two cycles of each clock before either accepts a transfer. ``core_ready`` is the core side's state.
The channel side also tracks the beats its controller still owes. After a flush caused by the core side
it discards owed read beats and completes owed write beats with zero data before it is ready, because
the controller is not reset and later migration writes must stay aligned with their beats.

The minimum reset lengths (Honolulu-TME interface, Clocks and resets) are 10 ns for ``rst_core_n`` and
``rst_chN_n`` and 40 ns for ``apb_presetn``. After ``rst_core_n`` the init sweep clears the 16 remap
SRAMs and the 6 tracker SRAMs in 256 cycles before ``host_req_ready`` rises.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every flop runs on ``scan_clk`` through the root
muxes, and clock-gate test enables follow ``scan_en``. At the top the ports' ``scan_clk`` pins take the
output of the core root mux, and after the tree each is joined to the net of its port's ``clk_core``
pin. Both trees of every port then start where the port's timing views expect in shift as in
functional mode, and the top's tree balances them against the top's flops. Each port has 4 chains that begin and end on its
``clk_core`` flops, with a lockup latch (DLLx1) at every crossing between its ``clk_core`` and
``clk_ch`` trees. The top has 32 chains, each threading one port chain and a share of the top's flops,
so that no chain holds more than 2,500 flops (Honolulu-TME design review, R11). The review's 16 chains,
each threading two port chains, were sized for about 31,000 port flops. With 4,981 scan flops in each
port, two port chains alone hold 2,491, and the 50,897 scan flops of the ports and the top need at least
21 chains. 32 is the next count that shares the ports' 32 chains out evenly, and each chain then holds
about 1,590 flops. No chain ends on a synchronizer's first stage. Flops are swapped for scan flops
after the floorplan, and chains are stitched by location after a first global placement. Until then
``scan_out`` is tied low.

In shift mode only scan paths are timed. The functional D pins of scan flops that another tree launches
are cut in the shift constraints, because ``scan_en`` holds the scan input selected.

Floorplan and power
-------------------

The top is an L: a 440 um square with the north-east quarter (x > 220 um, y > 220 um) left to the CXL
controller. Ports 0 to 3 sit in a row along the south edge, about 25 um above it, and ports 4 to 7 in a
column along the west edge, all at R0 with channels of at most 12 um. The west column stands 4.9 um
from the die edge, so that the buffers of its channel pins fit between the edge and the ports; nearer
the edge they were placed east of the ports, and every channel net crossed its port twice. Host pins and ``clk_core`` are on
the inner edges of the notch, and APB, ``pclk`` and scan pins at the north end of the west leg. Fakeram
pins are all on the left edge (M4), so SRAMs are placed in mirrored pairs that share a pin channel: ten
remap SRAMs on the south-leg edge of the notch and six on the west-leg edge, the Bloom and
exact-counter pairs on the west leg north of the staging SRAMs, and the staging pair near the ports'
centre.

The port's outline is set by its pin edges and its cell area at 58% utilization. The ``ch_*`` pins are on
its west edge (M4) and the ``core_*``, clock, reset and scan pins on its north edge (M3 and M5). Nearly
every register meets a pin, so the placer pulls the cells toward those two edges. At a placement
density of 0.68 that left the south-east fifth of the core empty. We place the port at 0.64, near its
utilization, where the cells fill the core at the same wire length and hold repair needs about a
quarter fewer buffers on the inputs (run record Port placement density). The port
grid has M1 and M2 rails and M5 straps, which are its supply pins. The top adds M6 and M7 straps over the
L, crosses the port straps from M6 and reaches the SRAMs from M5. The M5 and M6 straps stand every
10.8 um, the M7 straps every 10.8 um, and the M5 straps over the SRAMs every 2.7 um; with M7 at 21.6 um
and the SRAMs' straps at 5.4 um the remap bank at the east end of the south leg dropped 2.2%. The 3% IR budget per rail is split 1%
in the port and 2% in the top, with SRAMs taken at 3 mW (256x128), 5 mW (256x256) and 2 mW (256x64).

Sizes and margins
-----------------

Cells and registers
~~~~~~~~~~~~~~~~~~~

The requirements estimate 24,000 cells a port and 16,000 for the top's own logic. The first synthesis
(runs synth-port-depth2 to synth-port-depth6 and synth-top of commit 0ffb67e, in the run record First
synthesis and the FIFO depth) came out far from both, in opposite directions:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Registers
   * - ``channel_port`` at ``FIFO_DEPTH`` 6
     - 24,000
     - 9,105
     - 4,951
   * - top's own logic
     - 16,000
     - about 40,270
     - 10,890

The port is mostly FIFO storage. Each step of ``FIFO_DEPTH`` adds about 530 registers and 700 cells, from
6,304 cells at depth 2 to 9,105 at depth 6. We took 6 at first, the accepted depth nearest the
estimate. The request FIFO's 12 entries (Request pipeline) add 391 registers, and with them the port
meets its 58% utilization at ``FIFO_DEPTH`` 5 (58.5% placed in run trial-port-req12-fifo5, against 64.2%
at depth 6). The swap without demand traffic takes 4,447 cycles at depths 4, 5 and 6 alike, so the data
FIFOs' depth is set by area alone (run record Request credits). The remaining gap to the estimate was
not closed, since the design review (Honolulu-TME design review, R9) allows no padding.

The top is larger than estimated because the plan moves every port's data through registers placed
at the legs of the L. The synthesis of the frozen RTL, in the sign-off runs of commit 6f57926
(signoff-port-6 and signoff-top-9), counts its registers by unit as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - read-data landing registers (``u_engine.u_landing``)
     - 2,669
   * - remap stage, with group, write-data and init registers (``u_remap``)
     - 1,909
   * - transport registers at each leg (``u_transport``)
     - 1,729
   * - dirty map (``u_engine.u_dirty``)
     - 1,024
   * - hotness tracker (``u_tracker``)
     - 680
   * - write-data registers toward the ports (``u_engine.u_write``)
     - 634
   * - pair selection (``u_engine.u_select``)
     - 548
   * - staging interface (``u_engine.u_staging``)
     - 546
   * - register block (``u_registers``)
     - 473
   * - copy sequencing (``u_engine.u_copy``)
     - 418
   * - rest of the engine, front end and reset synchronizer
     - 423

The landing, transport, write-data and dirty-map registers alone hold 6,056 of the top's 11,053
registers, and they grow with the port count and the 256-bit beat. The tracker, register block and
front end are small.

Planned size
~~~~~~~~~~~~

The planned sizes are corrected to the frozen RTL, and the cell ceilings of the sign-off limits are
twice these counts (18,500 and 85,000). Placed cells are the standard cells of the routed level without
taps and fill, as the cell census of the own checks counts them.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells (registers)
     - Routed cells
     - Taps, not counted
   * - ``channel_port``
     - 9,250 (4,985)
     - 12,850
     - 698
   * - top's own logic
     - 42,538 (11,053)
     - 68,541
     - 19,888
   * - block, with eight ports
     - 116,538
     - 171,341
     - 25,472

Synthesis and routed counts are from signoff-port-6 and signoff-top-9 (commit 6f57926). The block places
about 171,000 cells against the 208,000 of the requirements (8 x 24,000 + 16,000), 18% fewer. The eight
ports come to 118,000 cells fewer at synthesis than estimated, and the top's own logic to 26,500 more.
In the release run (signoff-port-7 and signoff-top-10, commit 3c91ca7) the synthesis counts are the
same, and the port, placed at a density of 0.64, routes with 12,057 cells and the top with 69,735, so
the block holds 166,191.

The flow adds these cells between synthesis and the routed database, counted by instance name in the
final DEF of each level of the same runs:

.. list-table::
   :header-rows: 1

   * - Added by
     - Port
     - Top
   * - timing, slew and fanout repair, with the ``scan_en`` buffer tree
     - 769
     - 17,858
   * - input and output buffers at the pins
     - 12
     - 5,048
   * - hold repair (port after global routing, top after the tree, global routing and detailed routing)
     - 2,668
     - 3,351
   * - clock trees, with the SRAM clock buffers at the top
     - 252
     - 658
   * - lockup latches of the scan chains
     - 8
     - 40
   * - synthesis cells removed by repair
     - -109
     - -952

Scan itself adds no cell, since every flop is swapped for its scan twin after the floorplan. The swap
adds about 363 um2 to a port (4,981 DFFHQNx1 to SDFHx1). Hold repair is the port's largest addition
(2,668 buffers, 8.5% of its cell area). In the first routed ports nearly all hold buffers sat between
input pins and their registers, because the budgets hold every input's minimum delay at 0 against the
mean clock arrival (run record Port clock tree, routing and first sign-off). Since release 1.1 the
``core_*`` inputs take 30 ps (Core-side budget), and the port holds 575 hold buffers, none of them on a
``core_*`` input; it has 657 port buffers at its pins, where it had 13, since every input but the two
mission clocks and the scan enable now has one. At the top, timing and slew repair adds the
most.

Areas
~~~~~

The SRAMs are the platform's fakeram abstracts, and their sizes come from the LEF of each:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.720 x 84.000
     - 16
     - 22,471.7
   * - ``fakeram7_256x256``
     - 33.250 x 84.000
     - 6
     - 16,758.0
   * - ``fakeram_256x64``
     - 16.720 x 42.000
     - 2
     - 1,404.5
   * - all SRAMs
     -
     - 24
     - 40,634.2

The port's outline follows from its cell area. Synthesis gives 1,909.2 um2 at ``FIFO_DEPTH`` 6, the
scan flops add 363 um2, and taps, the ``scan_en`` tree and placement repair bring the placed port to
2,356.6 um2. At 58%
utilization that asks for a core of 4,065.8 um2, which we make 64.908 x 62.64 um. The height is set by
the west edge, which takes 622 pins at two M4 tracks (59.7 um) with room for the corner keep-outs, so
the port grew in width only. A margin of 1.08 um on each side keeps the M5 straps short of the north
pins and gives a die of 67.068 x 64.80 um, that is 4,346.01 um2 against the goal of at most 4,347 um2.
The routed port is 64.7% utilized (2,631.3 um2), because the tree, the hold buffers and the lockups
come on top. With 12 request entries and ``FIFO_DEPTH`` 5 synthesis gives 1,865.4 um2, and the placed
port fills 58.5% of the same core (run trial-port-req12-fifo5).

The top is the L of Floorplan and power, 145,200 um2 of die and 143,300 um2 of core. The eight ports
(34,768.1 um2) and the SRAMs (40,634.2 um2) take 75,402.2 um2 of it, and the routed top's standard
cells with taps 9,626.5 um2, so the core is 59.3% utilized. The standard cells fill 14.2% of the core
left beside the blocks. The flow's own report gives 44% because it divides by the core's bounding box
(191,602 um2). These figures are from signoff-top-9.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Set in
     - Reason
   * - setup uncertainty
     - 3% of the period: 28.3 ps (``clk_core``), 37.5 ps (``clk_chN``), 300 ps (``pclk``,
       ``scan_clk``)
     - both levels' SDCs and sign-off limits
     - The requirements set it.
   * - hold uncertainty
     - 8 ps on every clock
     - the same
     - The requirements set it, and sign-off applies it at FF as at SS.
   * - OCV
     - 5% early and late on cell and net delays
     - both levels' SDCs
     - The requirements sign off with 5% OCV.
   * - SRAM derate
     - 10% early and late on fakeram cell delays
     - the top's SDCs
     - The fakerams have a typical view only, so their delay at SS and FF is unknown. Twice the cells'
       derate stands in for it, and the timing through them is an estimate.
   * - slew limit
     - 320 ps on every net, 227 ps at fakeram inputs
     - both SDCs, the flow's copy of the fakeram Liberty
     - The cells' and the fakerams' Liberty limits, set so that repair works to them at every corner.
   * - port repair margins
     - setup 10 ps, hold 5 ps (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``)
     - the port's flow settings
     - At a hold margin of 15 ps repair added 4,495 buffers (about 17% of cell area) and at 5 ps 2,248,
       inside the 10% budget (run record Port clock tree, routing and first sign-off). No run records
       the choice of the setup margin. The signed-off port keeps 15.2 ps of setup (signoff-port-6).
   * - top setup margin
     - 30 ps (``SETUP_SLACK_MARGIN``)
     - the top's flow settings
     - Rebuilt on the port's views with the ``core_*`` promise, the top kept +25.6 to +28.5 ps of setup on a
       host input into ``u_front_end.head_set``, against +40.6 ps in release 1.0; with this margin the
       same build kept +55.8 ps (run record Core-side hold budget).
   * - top hold margin
     - 10 ps (``HOLD_SLACK_MARGIN``)
     - the top's flow settings
     - The port views ask 60 to 65 ps of hold at the ``ch_*`` inputs at FF. With this margin and the HB
       delay cells freed, repair added 5,300 to 5,900 hold cells at the tree and the overflow fell from
       12,109 to 280 tracks (run record Top from placement to GDS).
   * - route ECO hold margin
     - 5 ps (``ECO_HOLD_MARGIN``)
     - the top's flow settings, read by the route ECO
     - The ECO times the extracted routed wires at each corner, as sign-off does, and the margin covers
       the nets that it routes again. Until it read the extraction back it repaired against the
       placement's estimates with 18 ps (run record Port placement density).
   * - route ECO slew and load margin
     - 15% (``repair_design -slew_margin 15 -cap_margin 15``)
     - the route ECO
     - Its hold buffers had left pins at 365 ps and then 326 ps of slew, and sign-off reads slews about
       2% over the ECO's extraction.
   * - ``core_*`` minimum input delay
     - 30 ps after the port's mean ``clk_core`` arrival at its registers
     - the port's func SDC, its sign-off configuration, and the port's views as a hold floor
     - The top launches every ``core_*`` input from its own registers, so the earliest arrival is known
       from its layout and promised by the top. See Core-side budget.
   * - top tree skew bound
     - 50 ps (``-max_skew``)
     - the top's tree settings
     - Without a bound the tree builder spends skew on timing. With it the flat check reads 54.4 ps of
       skew at SS over every core flop of the hierarchy, against 100 ps (own clock-tree check of the
       6f57926 run).

The IR drop budget and its split between the levels are given in Floorplan and power.

Core-side budget
~~~~~~~~~~~~~~~~

The port is signed off alone, so its inputs take a minimum delay against its own mean clock arrival
at its registers. For the ``ch_*`` inputs that delay is the specification's, 0, since the controller's
launch is not known. The ``core_*`` inputs are launched by the top's own registers: the requests by
the transport's last stage (``u_transport.stage5_*``) at the legs of the L, the write data and write
valids by the swap engine's write stage, the read credits by its landing buffers. Their earliest
arrival is a figure of the top's layout, and the port need not repair hold against an earlier one.

Measured flat on the layouts of release 1.0 (run record Core-side hold budget), with the 5% derates in
and the launching registers' clocks taken early, the earliest ``core_*`` arrival of each copy lay 7.3 to
37.0 ps after that copy's mean at FF, and 38.5 to 94.9 ps after it at SS. The write data arrived 34.8 ps
or more after the mean at every copy. The requests, write valids and read credits came earlier, from
7.3 ps: the tree clocks their registers 22.7 to 39.7 ps ahead of the copies' mean, which takes back
most of the top's clock-to-output (37.4 to 39.1 ps at FF) and wires (7.7 to 23.6 ps). Some 17 ps of it
is the early derate on about 340 ps of insertion, which the promise counts in full.

The budget is one minimum input delay of 30 ps for every ``core_*`` input:

* the write data's earliest arrival over the eight copies, 34.8 ps at FF, where the copies share one
  SDC, so the spread between them needs no share of its own beyond taking the earliest copy;
* the other launchers are clocked later to join them: after the tree the top puts two buffers in series
  at each leaf that clocks them (976 registers on 76 leaves in release 1.1), about 28 ps at FF. These
  registers were among the earliest core flops, so skew and insertion stay in their limits (63.7 ps
  and 548.4 ps at SS in release 1.1). The transport's last stage has the hold slack for it, 55.7 ps or
  more at FF at nine in ten of its inputs in release 1.0, and the paths from it to the ports have half
  a period;
* less 4.8 ps for changes of the top's layout, since the top is rebuilt on the port's new views;
* the 8 ps hold uncertainty stays in the port's SDC in full, and the derates stay at 5%.

At SS the earliest pins arrive 31 ps (release 1.0) and 52 ps (release 1.1) later than at FF, so the
fast corner binds. In release 1.1 the top's own hold repair padded 898 paths into the ports' ``core_*``
inputs where its tree still launched earlier than the promise, most of them the write data of
``u_port[0]``, and the earliest arrival of any copy at FF was 32.8 ps after its mean.

The same reasoning does not pay at the ``core_*`` outputs. They reach the pins 20.4 to 27.1 ps after the
mean at FF in release 1.0 with no hold buffer in the port, since the minimum output delay of 0 costs the
port nothing; the hold repair that the top's capture registers need stands in the top once (807
buffers in release 1.0). A minimum output delay below 0 would move that repair into each copy and
recover no area, so the outputs keep 0.

The figure is a promise of the top: no ``core_*`` launch may reach a port's pin earlier than 30 ps after
that port's mean ``clk_core`` arrival at its registers. A view written from the port states only what
the port needs at each pin, which lies below the promise, so the views that the top is built and
signed off with carry the promise as a floor on the ``core_*`` inputs' hold arcs: the corner's mean
``clk_core`` arrival at the port's registers plus 30 ps, less the 8 ps of hold uncertainty that the
top's own check adds. Where the top's tree still launches earlier, its hold repair pads the path. The
flat session judges the promise on every copy at SS and FF (``make own-flat-timing``, ``budgets.txt``),
and the Honolulu-TME integration notes (Clocks) give it to whoever rebuilds the top.

With the promise, the port's registered ``core_*`` inputs no longer all need hold buffers, and a port
must still have a buffer at each input: the port now buffers every input at its pin, where it used to
leave registered inputs to the flop beside the pin.
