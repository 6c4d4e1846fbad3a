Honolulu-TME design review
==========================

The plan was reviewed twice before the RTL, by readers who had only the requirements and the plan.
Each row is a fault that they showed with a concrete case, the fix that the plan (Honolulu-TME plan)
now carries, and the test or run that covers it. Later faults are added at the end. Rows E1 to E5 come
from the review of the ``SWAP_MAX`` change of release 1.2, by a reader who had no part in it and read
the requirements, the interface note and the patch, and who worked the cases through in simulation of
the patched register block. The review found no fault in the register's logic itself. Rows F1 to F3
are faults of the release 1.2 RTL against the requirements and the interface, mended in release 1.3.
Row F4 is a fault of the release 1.3 RTL, mended in release 1.4. Its change of the FIFO depths was
reviewed by a reader who had no part in it, with the requirements, the plan and the RTL. That review
found that 12 request entries alone took the port past its 58% utilization (row F5), and found no
fault in the counter and pointer widths, the Gray code of 24 states or the credits across resets. Its
lesser findings (no committed run of the failing traffic, stale sizes, a credit round trip given as 13
cycles where it measured 12 to 13) were mended in the testbench and the plan. The data FIFOs of 5
entries, which answer row F5, were not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host write to line j of a swapping unit passes the redirect stage after j's copy read but
       before its data reaches staging. The stale copy is drained and the write is lost.
     - high
     - The copy window opens at the copy read and closes at the drain. A demand write inside it marks
       the line dirty, and dirty lines are recopied in the final pass.
     - message model and pipeline model; bench run with host writes and reads to both units in every
       copy state
   * - R2
     - A drain write or recopy read queues in a port behind read-ahead reads whose data waits for staging
       space that only the drain can free. The swap stops, the port fills and the host stream stops.
     - high
     - The final pass runs with no read outstanding. Read-ahead is bounded to 8 reads per port, which a
       controller must be able to hold while it keeps taking requests.
     - deadlock check of both models; bench run with stalling controllers during a swap with host writes
   * - R3
     - Four-entry request FIFOs behind two boundary registers carry about 0.45 requests a cycle against
       0.625 needed, so host acceptance falls to about 800 per 1,000 cycles.
     - high
     - Line interleave over the four ports of a tier, credits counted in the transport stage, an
       8-entry request FIFO with two entries kept for demand.
     - workload run (host acceptance) and swap run (swap cycles)
   * - R4
     - After two swaps a set's four ways are full. The next candidate of that set needs a way, and an
       engine that waits on it stops swapping everywhere.
     - high
     - The coldest displaced pair of the set is swapped home if it is colder than the candidate,
       otherwise the candidate is set aside for the epoch and counted.
     - bench run that fills one set and checks that swaps go on and ``REFUSE_COUNT`` rises
   * - R5
     - Ports sample on different cycles, and a tracker that takes one update per two cycles drops about
       30% of the samples, always those that trail another port's.
     - medium
     - The redirect stage marks every second demand request, so samples arrive at most once per two
       cycles.
     - assertion on the sample spacing at the top; ``SMP_DROP`` stays zero in the workload run
   * - R6
     - A reset of one side of a port FIFO moves one pointer alone. The other side sees more entries than
       exist, replays old requests, and the request and write-data FIFOs fall out of step.
     - high
     - Each FIFO resets as a unit from either side through a four-phase flush handshake, and both
       readies stay low until both sides were flushed together.
     - bench runs of each reset alone in mid-traffic, at its minimum length, in each cycle of a transfer
       between clocks, and an access in the first cycle after each reset
   * - R7
     - A reset during a swap, after lines were exchanged in place and before the commit, leaves the map
       and the data inconsistent.
     - high
     - A core reset is a cold reset (table cleared, every unit home); APB gives table access and a pause
       bit for a planned reset. A channel reset keeps the map, and the swap waits and goes on.
     - bench runs of a core reset and of each channel reset in mid-swap, with the map checked against the
       reference model
   * - R8
     - In shift mode every functional crossing between trees becomes a same-clock path with about 250 ps
       of skew, which would cost some 900 hold buffers a port.
     - medium
     - Shift constraints time only scan paths and cut functional D pins launched from another tree,
       with the reason written.
     - sign-off timing in mode ``shift``; scan shift simulation; hold summary by class
   * - R9
     - A 64 x 64 um port cannot take its 675 north-edge pins, and 24,000 cells do not fit it. The logic
       described is nearer 7,000 cells.
     - high
     - The outline follows from pin edges and cell area at 58% utilization. Cells are counted at the first
       synthesis and ``FIFO_DEPTH`` is set within 2 to 6, with no padding.
     - first synthesis cell count; floorplan check (pin sides, utilization)
   * - R10
     - A south port's 640-wire channel bus leaving its west edge into a 12 um channel fills M6 there, and
       its die pins need more edge than the port pitch.
     - medium
     - The south row sits about 25 um above the die edge so that each bus turns under its port. West
       ports' core buses use their channel and M6 over the next port.
     - top global-route overflow and layout picture
   * - R11
     - Eight top chains of at most 2,500 flops hold 20,000 flops, but the ports hold about 31,000.
     - medium
     - 16 top chains, each threading two port chains and a share of the top's flops. The first
       full layout counted 4,981 scan flops a port, so two port chains held 2,491: the top now has
       32 chains, each threading one port chain (Honolulu-TME plan, Scan).
     - scan shift simulation and its chain length bound; floorplan and scan check
   * - C1
     - Displaced units form a ring of three in one set (A1 with B1, then A2 with A1). No two units hold
       each other's frames, and swapping any pair home leaves two units on one frame.
     - high
     - Only mutual pairs enter the table. A chosen unit that is displaced is first swapped home with its
       partner, and selection runs again.
     - pipeline model with three units of one set; bench run with three units of one set
   * - C2
     - After a core reset alone, a controller still owes read beats and write beats of old migration
       requests. The old read data lands in a new swap's staging, and writes fall one beat out of step.
     - high
     - The channel side counts owed beats, cleared only by its own reset, and after a core-side flush
       discards owed read beats and completes owed write beats with zero data before it is ready.
     - bench run of a core reset in mid-swap followed by a second swap checked line by line
   * - C3
     - The port samples the frame rather than the host's unit, so after a swap a hot unit's traffic is
       counted for its cold partner and the pair is swapped back.
     - medium
     - The host's unit travels beside each marked request to the sampler and is reported as the sample.
     - bench run ``test=home``: a unit displaced into the slow tier is counted by its own accesses and
       selected, then swapped home with its partner
   * - C4
     - Demand that saturates one port takes every credit, so the migration pairs that need that port
       never go and all swapping stops.
     - high
     - A migration pair that has waited 64 cycles for a port takes its next credit, and migration uses any
       port that demand does not use in that cycle.
     - workload run requires at least two swaps to commit under full load; pipeline model runs with
       demand saturating a port
   * - C5
     - A channel reset leaves the top with wrong credits, and copy reads lost to it never return, so the
       swap waits forever.
     - high
     - ``core_ready`` tells the top that the port is in reset. The top zeroes its credits and reloads them
       when ready rises, and the engine takes lost reads as returned.
     - bench run of each channel reset in mid-swap
   * - C6
     - A far-side reset asserts asynchronously into synchronous-reset flops of a running domain, so some
       take it at one edge and others at the next, and credit flops can go metastable.
     - high
     - A reset that comes from the other domain enters as a level through a plain two-flop synchronizer.
     - bench run sweeping each reset edge over one crossing; crossings check at sign-off
   * - M1
     - Two dirty lines 64 apart in one final batch share a staging row and a tag, so one line's data is
       drained into the other.
     - high
     - Final-pass reads carry a batch slot in place of ``j[5:2]`` in the tag and the staging row.
     - message model (weaker rule kept as a counterexample); bench run ``copy``, two dirty lines 64 apart
       in one final batch
   * - M2
     - The final pass refills a staging row whose drain beat the controller has not yet taken.
     - medium
     - A final batch, the commit and the next swap's first fill wait for the buffer's last drain beat.
     - message model; unit proof ``prove-case-m2`` on the copy, dirty map and write queue
   * - M3
     - A channel reset with a full landing register: the port reloads its credit and sends over it.
     - high
     - The top empties that landing register without a credit pulse when the port's ready falls.
     - message model; unit proof ``prove-case-m3`` on the landing registers
   * - M4
     - A planned reset right after a commit flushes the swap's last drain writes, so both units hold each
       other's lines.
     - high
     - ``STATUS.idle`` waits until the swap's migration traffic has left the ports.
     - message model; bench run ``reset_core``, a planned reset while write beats wait in the ports
   * - M5
     - A controller takes write beats before their request, and a core reset flushes the request, so
       the next write takes the old beats.
     - high
     - The port shows a write's beats only after its request was accepted.
     - message model; port regression; bench run ``reset_core``, a core reset while a controller holds a
       migration write request, and the controller model's check of every write beat in every run
   * - M6
     - A request loads its record flags in the cycle a drain pair of its line passes, misses that event
       and goes to the old frame after the data moved.
     - high
     - Flags loaded at E3 take the events of their load cycle.
     - pipeline model; unit proof ``prove-case-m6`` on the remap stage
   * - M7
     - A drain offer is formed in the cycle a demand write marks its line dirty, and the stale copy is
       drained over the new write.
     - high
     - Offers are formed from the dirty map's next value.
     - pipeline model; unit proof ``prove-case-m7`` on the copy and dirty map
   * - M8
     - Firmware writes the table between the selection read and the commit, and the commit writes the
       old row back.
     - medium
     - Table writes need ``STATUS.idle``, which includes no selection in progress.
     - pipeline model; bench run ``home``, a table write while a selection waits through an epoch sweep
   * - E1
     - ``SWAP_MAX`` (release 1.2, added by ECO): a patched RTL without a testbench change. The ``apb``
       run still takes 0x02C for an unmapped address and fails, and no run reads the new register.
     - medium
     - The testbench change is a patch beside the RTL's, written from the interface note: the ``apb``
       run drops 0x02C from its unmapped addresses, and a ``swap_max`` run tests the register.
     - bench runs ``apb`` and ``swap_max``
   * - E2
     - A swap of 900 cycles commits one cycle before the core side takes a ``SWAP_MAX`` read, after one
       of 400. The read returns 400, and the 900 comes only with the next read, which the note's row
       for two swaps between reads did not allow.
     - medium
     - The row states it: the longer of two swaps is returned where both committed at least two core
       cycles before the read, and a later one by the next read.
     - bench run ``swap_max``, two swaps between reads in both orders and reads aimed at the cycle in
       which the register takes a swap
   * - E3
     - The core side takes a ``SWAP_MAX`` read, then ``rst_core_n`` falls before the response reaches
       APB. The read completes without ``apb_pslverr`` and with the value while the core is in reset,
       which the APB rule on accesses during a core reset did not allow.
     - medium
     - The rule covers accesses that the core side receives in reset, and the core reset row states that
       a read taken before it completes normally.
     - bench run ``swap_max`` for reads during the core reset and the init sweep; the read taken just
       before the reset was run only in the review's simulation of the register block
   * - E4
     - An APB reset alone: the note's row returned every register to its reset value, against the
       register table, where the read-only registers and ``SWAP_MAX`` keep theirs.
     - low
     - The row names the writable registers only.
     - bench run ``swap_max``, an APB reset early in a read (the register keeps its value) and late in
       one (the value is lost), and the swap that commits during it
   * - E5
     - A read that fails with ``apb_pslverr`` (during the init sweep, or unaligned at 0x02D) counted as a
       read in the register's field text, though it does not clear the register.
     - low
     - The field text counts only reads that complete without ``apb_pslverr``.
     - bench run ``swap_max``, reads at 0x02D to 0x02F and during the init sweep
   * - F1
     - ``rst_core_n`` falls 300 ps after a ``clk_core`` edge while ``host_req_valid`` and
       ``host_req_ready`` are high. ``host_req_ready`` comes from a register with a synchronous reset,
       so it is still high at the next edge and a request is accepted and then lost with the reset. The
       port's ``ch_req_valid``, ``ch_wd_valid``, ``ch_rd_ready``, ``core_ready`` and credits, and
       ``apb_pready``, behave the same way under their resets.
     - high
     - Every pin that offers or accepts a transfer is its register ANDed with the synchronized reset of
       its domain, so it is low from the assertion on. The port's FIFOs release an entry only on a
       transfer at the gated pins.
     - bench run ``reset_assert`` (every reset at four points of its cycle), ``make bench-port-pins`` for
       the ports' core-side pins, with the bad cases ``pin_reset_bad`` and ``bench-port-pins-bad``
   * - F2
     - An APB read has reached the core side, and the synchronized core reset meets the setup time of
       ``acknowledge_toggle`` at an edge but reaches the response flops after it. The toggle takes the
       reset branch, the response keeps the previous access's value, and the read completes with stale
       data and no ``apb_pslverr``; a waiting write is reported as done without being carried out.
     - high
     - The handshake flops of each side of the register block take their reset from one clocked copy of
       the synchronized reset, and each port side's flops from its flush handshake's ``in_reset``
       register. An access answered at the copy's sampling edge is answered again with an error.
     - ``make prove-reset-one-edge`` and ``make prove-reset-arrival-bounded`` (a free arrival order at
       every flop that reads the reset), each failing on ``reset_edge_bad``
   * - F3
     - ``MIN_GAIN`` 127 and 16 hot slow units at full host load. Every candidate is set aside, units
       that fall off the tracker's list of eight are offered again at once, and each selection's table
       read costs the host a request: 983 accepted per 1,000 cycles against 990.
     - medium
     - A budget of three selections that may end without a swap, refilled one every 256 cycles; no
       selection starts while it is empty.
     - bench run ``refuse_storm`` (the case, paused, three variants, and a swap that starts after a
       burst of set-asides)
   * - F4
     - 64 hot units at home in the slow tier, the host offering one request a cycle (30% writes) to random
       lines of those still in the slow tier, and swaps back to back. Each of ports 4 to 7 carries 0.25
       demand and 0.11 copy requests a cycle, runs out of its 8 request credits about 12 times per 1,000
       cycles, and each time the back stall holds the whole pipeline: 987 accepted per 1,000 cycles
       against 990.
     - high
     - The request FIFO holds 12 entries, and the top 12 request credits a port, two more than the
       channel's rate needs over the credit round trip of about 13 cycles.
     - workload run, its slow-tier part (paused, then swaps back to back), failing on the release 1.3 RTL
   * - F5
     - The port with 12 request entries and data FIFOs of 6 places at 64.2% of its fixed core, against
       the 58% of the requirements, and the die may not grow past 4,347 um2.
     - high
     - ``FIFO_DEPTH`` 5 gives back 520 registers. The swap without demand traffic keeps its 4,447 cycles.
     - ``make own-port-floorplan`` and the floorplan check of CI; swap run
