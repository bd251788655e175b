Design review
=============

The plan was reviewed against the requirements before any design work, in three
independent readings: ordinary operation, limits, errors and mode changes, and
the budgets. A second review worked five cases of fences, one-sided resets and
reconfiguration through the plan, which gave DR-18 to DR-21 and the last row.
Each finding below has its failing case, the fix that the plan now carries, and
the test or run that shows the fix. A run named open has not been made yet. The
review runs are made by ``make function-review``, outside CI, in the four-state
simulator and in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The response FIFO holds 2 KB and reserving room for a whole read kept a
       128-beat (4 KB) read from ever getting ARREADY. Write acknowledgements had
       no room, so a master holding RREADY low could stall other masters'
       responses.
     - serious
     - Room reserved per 64-byte packet as the burst is split: two data entries
       per read packet, one slot per write packet.
     - bench ``ordering`` (same-ID reads with VC 1 congested through routers 2 to 0): passes (4 KB reads, RREADY and BREADY held low on one port): passes
   * - DR-2
     - With heads in the 256-bit macro entries a write packet took three entries
       and the crossing carried 0.75 flits per cycle, so router 1 reached 3.75.
     - serious
     - Heads, strobes and response IDs travel in narrow flop FIFOs beside the
       data macros.
     - bench ``workload``: ``router_flits_per_cycle`` 3.998
   * - DR-3
     - Two memory links met in one 12 um channel corner, about 600 wires against
       about 437 tracks.
     - serious
     - Memory pins at the south end of the inner edge; R1 and R2 straight across,
       R0 and R3 into the memory partition from below at its ends.
     - channel wire count: every segment fits, busiest 348 of 437 tracks (run 004); global route of the top (run 007): four gcell edges over the adjusted capacity and none over the real one, after the route adjustments of run 006; run 009, with 11.9 um channels: 125 over the adjusted capacity, none over the real one, and no marker after detailed routing
   * - DR-4
     - Output-only arbitration let two outputs grant one input in one cycle and
       let two packets interleave on one output VC.
     - serious
     - Separable input-first allocator and output VC ownership from head to tail.
     - bench ``ordering`` (same-ID reads with VC 1 congested through routers 2 to 0): passes (two inputs on one output VC, one input with heads for two outputs): passes
   * - DR-5
     - A receiver in reset cannot refuse flits on a credit link, the sender's
       counters never recover, and a flit after the reset is taken as a head.
     - serious
     - ``up`` bit from each receiver, fence on ``up`` low, credit reload on ``up``
       high, poisoned tail for a cut packet.
     - bench ``link_reset`` and ``protocol``: pass
   * - DR-6
     - A neighbour that stops returning credits backs traffic up to the edge, the
       fencing configuration packet waits behind it, and a fence at a packet
       boundary never comes.
     - serious
     - Fences act at once with a poisoned tail; an output fences itself on ``up``
       low or after a configured credit time-out.
     - bench ``fences`` and ``protocol``: pass
   * - DR-7
     - After ``fab_rst_n`` a stale response reached a new read with the same ID;
       after ``noc_rst_n`` old read data for a reused tag reached a new read;
       during ``noc_rst_n`` a half-sent write burst could not be closed.
     - serious
     - The side that stays up keeps the outstanding state and cleans up, as the
       reset table of the interface specification gives.
     - bench ``resets`` and ``protocol``: pass
   * - DR-8
     - The address map read on ``fab_clk`` from ``noc_clk`` flops could be
       sampled half-written, and a ``fab_clk`` copy was lost at ``fab_rst_n``.
     - serious
     - ``noc_clk`` master copy, ``fab_clk`` shadow loaded by handshake between
       bursts and reloaded after a fabric reset.
     - bench ``remap``: passes
   * - DR-9
     - Partition inputs timed with one delay for min and max show no hold
       problem, so about 3,500 boundary bits would be padded in the top's
       channels, twice the top's 10% hold-buffer cap.
     - serious
     - Partition input ports carry a hold budget; boundary registers of
       neighbours held within about 30 ps.
     - hold-cell area (run 010): router 3.92%, memory partition 3.49% and top 8.16% of cell area, under 10%. The top now has ``mc_clk`` registers of its own at the controller port, so its budgets there count from them and the hold that the memory partition's clock decides is padded inside that partition (runs/010-closure); the top's 12.2% of run 007 came mostly from global routing's repair on an estimate (runs/009)
   * - DR-10
     - Read as a ceiling, 52% utilization left the routed base and the ECO no
       room to grow.
     - serious
     - A floor on the routed database; outline fixed at freeze from the first
       full routed pass.
     - utilization on the routed database (run 007): router 58.1%, memory partition 62.3%; outline fixed there. Run 009: 57.9% and 62.3%
   * - DR-11
     - Configuration writes into gated registers were lost.
     - minor
     - Configuration registers on the free-running clock. Since run 010 the
       router's have a gate of their own, which the write itself opens.
     - bench ``config``: passes, also at run 010
   * - DR-12
     - The ingress's credits collided with router 0's on the same VC.
     - minor
     - Pending-credit counter at the ingress.
     - bench ``config``: passes
   * - DR-13
     - Same-ID order depended on an open VC choice.
     - minor
     - VC from class and destination; DECERR counts as a destination.
     - bench ``ordering`` (same-ID reads with VC 1 congested through routers 2 to 0): passes
   * - DR-14
     - The idle hop figure included the fabric input.
     - minor
     - Measured from link and memory inputs; fabric injection latency reported
       apart.
     - bench ``workload``: ``idle_hop_cycles`` 5.00, ``fabric_injection_cycles`` 15.2
   * - DR-15
     - The macro useful skew was sized at the slow corner.
     - minor
     - Sized at FF; remaining macro-input hold buffering counted against the cap;
       macros left out of the skew figure.
     - hold cells on macro inputs (run 007): the planned early tap clocked the macros later, not earlier, and was dropped (run 006); with the macros on their leaves, 19 hold cells stand directly ahead of 13 of the router's 2,414 macro inputs and none in the memory partition
   * - DR-16
     - The memory partition had no clock gates; its free-running clock alone was
       about 8% of full load.
     - minor
     - Root gates per router port, merge path and ``mc_clk`` side.
     - idle power (run 010): router 7.21% against the workload, memory partition 12.22% and segment 13.26% against the full-load run, all under 15%, once the router's configuration and link input registers got gates of their own (runs/010-idle-power). Root gates for the top were tried and taken out, since their enables could not be timed (runs/010-top-rtl). Run 009 read 14.1%, 12.6% and 19.4%
   * - DR-17
     - 1.2 mW per macro differs from the kit's fake Liberty.
     - minor
     - The project reports its own IR figure at exactly 1.2 mW per macro beside
       the sign-off figure.
     - IR drop at exactly 1.2 mW per macro (run 010): router 1.12%, memory partition 0.89% (straps 7.2 um apart), segment 1.30%, against 1.5%; at sign-off 0.57%, 0.50% and 1.07% / 1.17%, with the partitions' supply pins cut into tiles so that the analysis spreads their current as their own grids do (runs/010-closure). Run 009 read 3.99% and 6.16% at the top
   * - DR-18
     - Resetting one side of the memory partition's command crossing moved its
       write pointer from 5 to 0 while the ``mc_clk`` side still read it. The
       reset reached that side through a synchronizer of its own, and when that
       one settled a cycle later than the pointer's, the ``mc_clk`` side read
       entry 5 again and repeated a write from an earlier lap. Equal synchronizer
       delays in simulation hid it.
     - serious
     - Every crossing restarts by handshake: the side in reset first stops the
       other, its pointers are held until the other side has stopped, and both
       leave reset together, as the fabric adapter's crossings already do. Fixed
       in the memory partition by a four-state restart (run, stop, clear, ready)
       on each side of its command and completion FIFOs, which zeroes a side's
       pointers only after the other side has stopped.
     - review runs ``crossing_late``, ``crossing_equal`` and ``resets_jitter``:
       pass
   * - DR-19
     - The plan kept the controller's tags busy across ``noc_rst_n`` but not its
       write slots, so a new write could fill a slot whose data the controller had
       not taken yet. After ``mc_rst_n`` a tag was given out again at once, which
       is safe only if the controller forgets what it held.
     - serious
     - A write slot whose command the controller has taken stays in use until its
       data has gone. The controller is reset by ``mc_rst_n`` with the memory
       partition and returns nothing from before the reset.
     - review run ``slot_reuse``: passes (the RTL already held the slots)
   * - DR-20
     - A read that timed out could still be answered late. Its tag came round
       again after 8,192 packets and the late response was taken for the newer
       read. After ``fab_rst_n`` the port waited for every response in flight, so
       one lost at a fence kept it fenced for good while ``FAB_TIMEOUT`` was off.
     - serious
     - Responses are matched by tag alone. A tag cut by a time-out or a reset is
       retired until its response comes or the drain time (16 time-outs, 4,096
       cycles when off) has passed, and ``fab_rst_n`` recovery ends by the same
       rule. Fixed in the adapter: the fabric side keeps the round bits of each
       slot's last retired tag for the drain time and its tag counter steps over
       that tag, and after ``fab_rst_n`` the ``noc_clk`` side gives up pending
       slots once the drain time has passed.
     - review runs ``late_response`` and ``reset_drain``: pass
   * - DR-21
     - A route changed at a packet boundary let a read or write sent after the
       change overtake an earlier one with the same ID that still waited on the
       old path, because the memory partition keeps order only within each
       router port.
     - serious
     - A route, or the VC that a source picks, toward a destination may change
       only while nothing is outstanding to it, and the reference model reports a
       change that breaks the rule.
     - review run ``route_change``: passes. With ``+unsafe`` the model reports the
       change and both overtakes (a bad input of ``make function-review-bad``).
   * - not changed
     - The edge register's insertion delay (about 480 ps) seemed too long for a
       500 ps output budget.
     - none
     - Port budgets count from the mean register clock arrival, since the
       neighbouring segment launches with the same delay; only the edge
       register's distance from the mean counts.
     - the top's port budgets: early sign-off passes; the sign-off timing report is open
   * - not changed
     - A fenced output that dropped the rest of a packet left its live receiver
       holding an output VC for a packet that never ended.
     - none
     - The plan already poisons the tail of every packet that a fence cuts, and
       the interface specification has a fenced output send that tail to a live
       receiver once a credit returns, and drop the cut packet up to its tail after
       the fence lifts.
     - review run ``fence_tail`` (a time-out fence, FENCE held, FENCE lifted before
       the tail could go, and FENCE lifted inside a packet at the east edge):
       passes
