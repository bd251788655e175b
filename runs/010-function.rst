Run 010: random-test failures traced to the reference model
============================================================

Run 009 left three failures of the segment's random run in the two-state
simulator: seed 1 on the routed netlist, and seeds 166 and 167 on the RTL. All
three came from the reference model's guess of which request a controller command
belongs to. The controller port carries no source, so when two sources read one
line the model binds the first command to the earliest pending request and
corrects that binding once the responses show it. In each case the design had
served the commands in an order that the interface specification allows and had
answered each source with its own command's result. The RTL was not changed.

A review sweep of 1,000 seeds then showed the same weakness twice more, and one
failure of another kind (seed 598, diagnosed in the last section).

How we looked
-------------

The two-state simulator cannot build this testbench with tracing (an internal
error at elaboration, and a crash with its localization pass turned off), so no
waveform was dumped. We read the window around each failure from monitors
that print, each cycle, the memory partition's transaction allocations (number,
``src``, tag, line), its read completions with their error bit, and every AR and
R handshake at the four fabric ports, next to the bench's own trace (``+trace``).
On the routed netlist only the pins could be watched, because the flattened
netlist keeps no internal names. The monitors were a local copy of the testbench
and are not committed.

Seed 1 on the routed netlist
----------------------------

The report's line::

    ERROR 2888000: controller read:  read source 2 id 4 line 38060 dest 34 issued 2007000 overtook  read source 2 id 4 line 38061 dest 34 issued 2007000 of its source

Fab2 issued a five-line read (lines 38060 to 38064) at 2,007 ns, and fab0 a read
of lines 3805f and 38060 at 2,435 ns. Fab0's command for line 38060 reached the
controller first (tag 5, 2,746 ns), and fab2's only at 2,881 ns. The model bound
the first command to fab2's older request. When fab0's response came back (2,851 ns)
the model moved the answer to fab0's request, as it should, but put fab2's request
back into its pending list at fab0's place, behind fab2's own read of line 38061.
Fab2's real command for line 38060 (tag 3) then looked as if it had
overtaken line 38061. The design is right. The specification states that requests
from one port to one destination arrive in issue order, and they did.

The model now puts a request back at its own place in issue order (``requeue``).
The ordering run ends with a directed case of the same shape: the west neighbour
holds two reads, of lines L and L+1, while fab0 reads line L and gets its answer,
and the neighbour then sends its reads.

Seeds 166 and 167 on the RTL
----------------------------

The report's lines at seed 167::

    ERROR 459000: response status SLVERR, expected OKAY: op 2 vc 1 dest 23 src 34 tag 47 line 38039
    ERROR 459000: fab3 beat 15: status OKAY, expected SLVERR, port 3  read id 3 addr e00c7c len 18

The west neighbour (node 23) and fab3 both read line 38039. The memory partition
allocated transaction 23 to fab3's request (``src`` 33) at 338 ns and 0 to the
neighbour's (``src`` 23) at 368 ns, and the controller failed tag 0. Fab3 got OKAY
and the neighbour SLVERR, which is right. The model had bound tag 23 to the
neighbour's request because it was issued first, and nothing corrected a binding
where both requests had been answered. Seed 166 is the same case on line 38013
(transaction 13 from fab3, failed, bound by the model to the neighbour).

Which of two sources' commands to one line goes first is free. The specification
said so for different routers, and now says it for any two sources (fabric ports,
or a fabric port and a neighbour, or the two neighbours), and adds that each
response carries its own command's status. The model lets two such requests swap
their answers when the status seen is the other one's (``swap_answer``). Seeds
166 and 167 are now bench runs at every level.

Seeds 369 and 414 of the sweep
------------------------------

The report's line at seed 369::

    ERROR 2126000: controller read of line 38018 (tag 22) matches no request

Fab1's long read and two reads of the east neighbour (nodes 41 and 42) all
covered line 38018. Fab1's command came first and the model bound it to the
neighbour's request from node 42. When fab1's command for the next line arrived
(1,807 ns), the model moved that command to fab1 and marked node 42's request as
one that may never arrive.
Node 42's own command (tag 19) was then bound to node 41's request instead, node
42's request was dropped as lost when a later request from node 42 arrived, and
node 41's command (tag 22) found nothing. The mark is now set only where the
command may really not come: a failed answer that may have been given without a
command, or a request whose response has already been seen. Seed 414 is the same
case on line 38036, between reads of the west neighbour (node 21) and the east
neighbour (node 43).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - routed netlist, random seed 1, two states (the netlist of run 009, in our own build)
     - fails at 2,888 ns (line above)
     - passes, as do seeds 2 and 3
   * - RTL, random seed 166, two states
     - fails at 4,742 ns
     - passes
   * - RTL, random seed 167, two states
     - fails at 459 ns
     - passes
   * - RTL, ordering run with the directed case, two states
     - fails at 18,668 ns, ``line 640 ... overtook ... line 641``
     - passes
   * - the same, four states
     - fails at 18,732 ns, the same line
     - passes
   * - RTL, random seeds 1 to 1,000, two states (``make random-sweep``)
     - 3 fail (369, 414, 598), with the first two changes in place
     - 1 fails (598)
   * - RTL, the bench's 14 runs, four states (``make bench-four-state``)
     - not run
     - 14 pass
   * - sign-off ``--only bench``
     - 12 runs pass (run 009)
     - 14 runs pass, 19 of 19 items, 44 s

The sweep takes 4 min 50 s on four pinned cores. The four-state review runs
(``make function-review``, 9 runs) and the bad inputs of the review checks
(``make function-review-bad``) pass with the new model as well. Seeds 166 and 167
pass in the four-state simulator with the old model too, because that simulator
draws different traffic.

What failed or went unchecked
-----------------------------

- Seed 598 of the sweep still failed at this point. It is diagnosed and fixed in
  the next section.
- When two requests swap answers, the model does not check each source's order
  again with the swapped commands. Two reads of one line from two sources at once
  are rare, but an order fault that falls on exactly such a pair could pass.
- The sign-off's gate-level check was not run. The routed netlist of run 009 was
  rebuilt in our own folder and run with the new model at random seeds 1 to 3 only,
  so the directed case and seeds 166 and 167 have not been run on a netlist, and
  the synthesized netlist was not run at all.
- The old model was not swept over 1,000 seeds, so the "before" sweep figure is
  the one with the first two changes already in place.

Seed 598: a fabric time-out under congestion
--------------------------------------------

The report's line::

    ERROR 9361000: fab3 BRESP SLVERR, expected OKAY, port 3 write id 10 addr 1000600875 len 7

The failure falls in the last phase of the random run, where ``FAB_TIMEOUT`` is 2
while the other ports carry on. The write's five packets left the segment at the
west edge between 9,099 and 9,326 ns, and the west neighbour acknowledged each
with OKAY within 31 ns, yet BRESP was SLVERR.

We watched router 3's adapter with the same kind of uncommitted monitors as
above: every head that its network side sent (tag, time stamp), every completion
and time-out, every completed slot that reached its fabric side, and the AXI
handshakes of fab3. The adapter stamps a packet when it sends the head to the
router and times the oldest pending packet against that stamp. Nothing else
starts or restarts the count.

.. list-table::
   :header-rows: 1

   * - Tag
     - Head sent (ns)
     - Left the segment (ns)
     - Acknowledgement sent (ns)
     - Adapter
   * - 191
     - 8,769
     - 9,099
     - 9,129
     - OKAY at 9,152
   * - 192
     - 8,774
     - 9,263
     - 9,274
     - OKAY at 9,297
   * - 193
     - 8,779
     - 9,296
     - 9,308
     - OKAY at 9,331
   * - 194
     - 8,784
     - 9,314
     - 9,341
     - time-out at 9,338
   * - 195
     - 8,789
     - 9,326
     - 9,342
     - time-out at 9,344

The AW handshake was at 8,733 ns and the W beats that completed the five lines
came between 8,761 and 8,781 ns, so the master did not hold the data back. Each
head went to the router within 9 ns of its last beat. The packets then spent 330
to 537 cycles inside the segment before they reached the west edge. We did not
trace in which buffer they waited. Tags 194 and 195 timed out 554 and 555 cycles
after their heads were sent (stamp 27, time base 30, in units of 256 cycles), which
is inside the 512 to 1,024 cycles that the register allows. Their
acknowledgements arrived after that and were dropped, and BRESP carried the
SLVERR of the time-outs at 9,361 ns.

The design did what it was built to do, and the specification allowed it, but it
did not say when the time-out starts or that time spent in the network counts.
The interface specification now states both (fabric port, tags and time-out). A
packet is timed on its own from the cycle in which the adapter sends its head,
which comes after the AR handshake or after the W beat that completes its line,
and congestion can time out a packet whose response comes soon after the request
leaves the segment. The RTL was not changed.

The model expected the destination's status for every line. It now keeps, for
each line, the time at which its head could first leave the adapter (the AR
handshake, or the completing W beat, which the bench reports to it) and the
shortest nonzero ``FAB_TIMEOUT`` written while the line is outstanding. It accepts
SLVERR for a line only once 256 × ``FAB_TIMEOUT`` cycles have passed since that
time, because the time-out cannot fire sooner. The bench prints how many statuses
only this rule allowed. The model's rules bench has a new bad input: a write
answered with SLVERR 196 cycles after its line was ready with ``FAB_TIMEOUT`` 1,
which fails with ``fab1 BRESP SLVERR, expected OKAY``, next to one at 296 cycles,
which is accepted. Seed 598 is now a bench run of the segment and of the memory
partition.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - RTL, random seed 598, two states
     - fails at 9,361 ns (line above)
     - passes, one SLVERR allowed as a time-out
   * - RTL, random seeds 1 to 1,000, two states (``make random-sweep``)
     - 1 fails (598)
     - 0 fail, 3 min 57 s; the rule allowed one status in all 1,000 seeds (seed 598)
   * - RTL, the bench's 15 runs, four states (``make bench-four-state``)
     - 14 pass (without seed 598)
     - 15 pass
   * - model rules bench, bad inputs (``make function-review-bad``)
     - 4 fail as they must
     - 5 fail as they must, the new one included
   * - sign-off ``--only bench``, segment
     - 14 runs pass, 19 of 19 items
     - 15 runs pass, 20 of 20 items, 46 s

The sweep was run twice after the fix, once before and once after the count was
added, with 0 failures both times. The nine four-state review runs
(``make function-review``) pass with the new model, and the memory partition's
sign-off ``--only bench``, which now includes seed 598, passes 19 of 19 items in
45 s.

The following went unchecked or stays weak:

- The rule is a lower bound only. The model accepts SLVERR for any line that has
  waited long enough, without knowing whether its response had already reached the
  adapter, and it does not demand SLVERR from a packet whose response came later
  than the register's upper bound. An adapter that answers SLVERR for a slow packet
  that was in fact answered in time would pass. In the runs that set
  ``FAB_TIMEOUT`` to 1 (``errors``, ``protocol``) this covers every line slower than
  256 cycles.
- The four-state simulator draws different traffic, and its run of seed 598 used
  the rule for no status, so the case was seen in two states only. It was not run
  on a netlist.
- A clock period other than 1 ns was not run with the rule.
- Where the packets waited between router 3 and the west edge was not traced.

The resets test at other seeds
------------------------------

The sign-off bench runs ``+test=resets`` at seed 1 only, where it passes. A sweep
of seeds 1 to 200 in the two-state simulator (``make resets-sweep``, added for
this) failed at 27 seeds with four kinds of first error:

.. code-block:: text

    seed 10 failed, exit 1, ERROR 665000: fab1 beat 0: status OKAY before the memory answered  read source 1 id 1 line 8145 dest 34 issued 347000
    seed 28 failed, exit 1, ERROR 2988000: response OKAY before the controller answered: op 3 vc 1 dest 23 src 34 tag bb line 204b1
    seed 35 failed, exit 1, ERROR 2736000: controller read of line 1816f (tag 2) matches no request
    seed 149 failed, exit 1, ERROR 397000: controller read:  read source 0 id 3 line 38015 dest 34 issued 219000 overtook  read source 0 id 12 line d3 dest 34 issued 217000 of its source

Status OKAY before the memory answered came at seeds 10, 13, 21, 39, 73, 81, 92,
94, 96, 104, 107, 116, 121, 145, 162 and 176, the link response at 28, 124, 134
and 175, the unmatched controller read at 35, 65, 70, 103, 142 and 144, and the
overtaking read at 149. We read each window with the bench's ``+trace`` and a
local copy of the model that also printed every request issued, every binding
that it moved and every request that it dropped as lost. That copy is not
committed. Five causes were found. Four lie in the model's guess of which request
a controller command belongs to, and one is a point that the interface
specification had left open. The RTL was not changed.

Held bursts and the answered pool (seed 10). A fabric port's register slice can
hold a read burst across ``noc_rst_n`` and pass it to the adapter afterwards.
Fab1's read ID 9 of lines 8145 to 8148 was answered SLVERR by the reset, and its
twin, ID 1 for the same lines, came out of the slice after it and was served. The
model gave the four commands to ID 9, the older request, which is fine, because
``rebind`` moves an answer when the response shows whose it was. But the pool of
answers that ``rebind`` searches dropped every request whose response had been
seen, ID 9's SLVERR included, so the move could no longer be made. The pool now
keeps an answer whose request may fail and got a failed response.

A write taken just before ``mc_rst_n`` (seed 28). The controller took the west
neighbour's write of line 204b1 and both its beats, and ``mc_rst_n`` fell before it
was written. The memory partition acknowledged it OKAY, as the specification says
it does once the controller has taken the command and both beats, while the
controller's reset dropped it. The specification did not say that such a write
can be lost after an OKAY. The Controller port section now says so, and the model
lets a memory write that was pending at ``mc_rst_n`` be acknowledged OKAY without
a write to its line. The fabric path already allowed it.

A newer twin preferred (seed 35). Fab3's reads ID 9 (lines 38190 to 38193) and
ID 3 (1816f, 18170) sat in the slice through ``mc_rst_n`` and ``noc_rst_n``, and a
new ID 9 read of lines 38191 to 38194 followed. The model prefers requests that
must arrive, so it gave the old burst's commands to the new one and then dropped
the earlier requests of fab3's read stream as lost, ID 3 among them. Its commands
then matched nothing. A command now goes to the oldest request of the stream for
that line, and ``swap_twin`` may move it to a newer request of the same source
when an older one that may vanish blocks the stream.

Only the first blocked candidate tried (seed 149, no reset involved). Fab0 and
fab2 both read lines 38014 and 38015, and the east neighbour read 38014. The model
gave fab2's command for 38014 to the neighbour, so fab2's command for 38015 looked
out of order. Only the first blocked candidate (fab0's) was tried for a swap, and
its blocker had no twin. The model now tries the first blocked candidate whose
blockers all have twins.

Lost requests with a served twin (seed 65, found after the first three fixes).
Fab2's read of 38016 and the east neighbour's read of the same line were both
pending at ``mc_rst_n``. The first command went to the neighbour, and the next
command of fab2's stream then dropped fab2's request as lost. A request of the
stream that would be dropped now takes its twin's command when another source's
request for the line was served, and the twin goes back to pending.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=resets``, seeds 1 to 200, two states (``make resets-sweep``)
     - 27 fail
     - 1 fails (162), 1 min 31 s with the build
   * - ``+test=random``, seeds 1 to 1,000, two states (``make random-sweep``)
     - not run
     - 0 fail, 3 min 13 s
   * - the five new regression runs, two states
     - each fails with its line above (the old model's build, run by hand with the
       same plusargs)
     - pass
   * - ``make function-regress REVIEW_SIMULATOR=verilator``
     - not run
     - 8 of 8 pass
   * - sign-off ``--only bench``, segment
     - not run
     - 17 of 17 items pass, 43 s

The following went unchecked or stays open:

- Seed 162 still fails, with ``controller read of line 19e (tag 11) matches no
  request`` at 2,387 ns, 38 ns after a 12-cycle ``mc_rst_n``. It was not
  diagnosed, so we cannot say whether the model or the design is at fault. It is
  kept as a listed miss (``resets_162`` in ``REVIEW_MISSES``).

  Its trace was read again alongside run 012 (``+trace``, two-state build of the
  review runs). Fabric port 0 issued a read burst with ID 14 from line 19c at
  2,251 ns and one with ID 1 from line 380e2 at 2,253 ns, both to the memory. The controller took
  19c and 19d before the 12-cycle ``mc_rst_n`` at 2,348 ns, and then 380e2 at
  2,380 ns ahead of 19e at 2,386 ns. The model holds a fabric port's reads to one
  order across IDs, so when 380e2 took its command it counted 19e, which the reset
  might have lost, as lost, and 19e's command then matched nothing. Either the
  design lets a later burst of another ID overtake a line held across the
  controller reset, or the model's order across IDs is stricter than AXI asks;
  which one was not settled. A waveform of the memory partition was not made:
  the simulator's tracing build of the bench stopped with an internal error.
  Settled in run 013 (runs/013-release.rst): the controller's command for
  380e2 was fabric port 3's read of the same line, which the model bound to
  port 0's; the model was mended, and the seed is a regression run.
- The new bindings are guesses like the old ones. They pick the binding that the
  trace showed in these cases, and a wrong binding that still yields consistent
  statuses and data would pass unseen.
- Every seed above was run on the RTL in two states only. Neither the four-state
  simulator nor a netlist ran them, and ``make function-review`` and
  ``make bench-four-state`` were not rerun with the new model.
- The sign-off bench still runs the resets test at seed 1 only.
