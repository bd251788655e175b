Protocol models
===============

Two small Murphi models check the link protocol and the read tag path of the
memory partition. They were written before the protocol RTL, and each rule that
the models needed in order to pass is listed below for the specification.
``make model`` translates each model with rumur, compiles the C with ``-O2
-mcx16`` and runs it on four threads. A run passes only when the verifier
finishes within five minutes and reports neither an error nor a deadlock.
``make model-bugs`` runs each model with a deliberate bug switched on and passes
only when the verifier reports an error. Logs are written to ``build/model/``.
Neither target runs in CI.

Link model
----------

``protocol/link.m`` holds router A and its neighbour B, joined by a link in each
direction. Two sources on inputs of A send requests to the memory behind B, and
the memory answers over the other direction. Requests use one VC and responses
another. A read request and a write acknowledgement are one flit, and a write
request and a read response are two (head and tail). Each input VC buffers two
flits. That is the smallest depth at which the tail of one source's packet and
the head of the other source's packet sit in one buffer together.

Each direction of the link is modelled as one ordered wire that carries flits,
credits and the ``up`` bit. In the RTL these signals pass through the same
pipeline registers, so their order is kept, and the model relies on that
(rule L1 below).

The model contains:

* output VC ownership at A from head to tail, with both sources contending for
  the request VC,
* credit counters for both directions and the buffers behind them,
* the neighbour's reset, with ``up`` falling and rising,
* configuration fences of A's output and B's input, and A's credit time-out,
* poisoned tails from a fenced output, a fenced input and an input whose
  neighbour went down,
* the adapter's time-out of a transaction whose packets were dropped.

A flit that a state does not expect stops the run. This covers a head inside an
open packet, a data flit with no open packet, a flit of another packet, a flit
into a full buffer, a credit above the buffer depth, a flit from a neighbour in
reset and a response with no outstanding request. The memory checks that the
requests of one source arrive in the order they were issued, and each source
checks the same for its responses. A gap in that order is allowed only for a
packet that a fence or a reset dropped. A run ends when four requests have been
issued and all of them are answered. Any other state from which nothing can make
progress is reported as a deadlock, and that is how we check that responses
always drain.

Read tag model
--------------

``protocol/mem_tags.m`` follows the read path of ``noc_mem`` one clock edge at a
time. Each rule is one ``noc_clk`` edge or one ``mc_clk`` edge, so the two clocks
run at any ratio. Two routers send reads, and there are two tags, so a third read
waits for a tag. Each tag returns two beats, and the controller returns the beats
of different tags in any order.

On a ``noc_clk`` edge the merge accepts one read if the free list has a tag. The
read takes the tag at the head of the free list, the tag is placed at the back of
the router's order queue, and a command enters the command crossing. The
response stage reads one read buffer beat per cycle, for a router whose order
queue has a valid tag at its head. A tag leaving the completion crossing sets its
valid bit. On an ``mc_clk`` edge a command leaves the crossing when the controller
is ready, each beat is written into the read buffer at its tag, and the second
beat puts the tag into the completion crossing. A crossing entry becomes visible
two edges of the reading clock after it is written, and a reset of one domain
reaches the other domain with the same delay.

.. list-table:: Tables of the read tag model
   :header-rows: 1

   * - Table
     - Clock
     - Contents
   * - free list
     - ``noc_clk``
     - free tags in the order they were returned
   * - order queue
     - ``noc_clk``
     - one for each router, its tags in acceptance order
   * - tag table
     - ``noc_clk``
     - busy, valid and error bits, and the read that owns the tag
   * - command crossing
     - both
     - tag and read of each command
   * - completion crossing
     - both
     - completed tags
   * - held table
     - ``mc_clk``
     - held and dropping bits and beat count of each tag
   * - read buffer
     - both
     - two beats for each tag, kept through either reset

Each read carries a token (router, sequence number and a count of ``noc_rst_n``
resets) that stands for its data. The model checks that a tag is never given out
twice, on either side, and that every tag is either in the free list or busy. It
checks that every beat sent to a router holds the token of the read that owns
the tag, and that each router receives its responses in the order its reads were
accepted. A run ends when six reads have been answered, with at most two resets,
each of ``noc_rst_n`` or ``mc_rst_n`` alone. Any other state without progress is
reported as a deadlock.

Results
-------

The runs below were made on this project's build machine with four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link
     - 7,481,297
     - 37,526,704
     - 71 s
     - no error, no deadlock
   * - mem_tags
     - 3,096,402
     - 47,038,001
     - 47 s
     - no error, no deadlock
   * - mem_tags with three tags and five reads (by hand)
     - 9,296,588
     - 160,432,677
     - 239 s
     - no error, no deadlock
   * - link with ``LOSE_CUT_PACKET``
     - 2,819
     - 7,274
     - under 1 s
     - error as intended
   * - mem_tags with ``FORGET_HELD_TAGS``
     - 3,326
     - 28,214
     - under 1 s
     - error as intended

Our first link model let the sources issue requests without end and checked a
liveness property instead of deadlock. It reached 9.4 million states in 68 s, but
the liveness proof over them had not finished after five minutes. We cut it down
to four requests in all and at most two disturbances per run (a neighbour reset,
a fence or a credit time-out), and we check deadlock on the finite runs instead.

What the models leave out
-------------------------

The link model leaves out:

* packets longer than two flits, and more than one VC of each class,
* more than two inputs at A, and more than one destination,
* round-robin arbitration, which is replaced by a free choice and so covered,
* configuration packets and the ingress,
* a reset of A itself, and a fence of B's output,
* more than two disturbances or four requests in one run,
* an adapter time-out that fires while the transaction's packets are still in
  the network. The model frees a lost transaction only once no flit of it is
  left anywhere, so late responses to a reused tag are not checked.

The read tag model leaves out writes and write acknowledgements, more than two
routers and two tags, the flit format and credits of the router ports (routers
always take their responses), controller errors, same-address ordering, and both
resets at once.

Rules for the specification
---------------------------

The models were written to the rules below, stated here as the RTL must follow
them. The counterexamples in the next section show why several of them are
needed.

Link:

L1. The ``up`` bit passes through the same pipeline stages as the flits and
credits of its direction, so that a receiver never sees them out of order.

L2. After its reset ends, a receiver keeps ``up`` low and drops every arriving
flit, without credit, for at least the link round trip (the pipeline stages of
both directions and the sender's reaction to ``up``). The specification must
give that count in cycles.

L3. When the neighbour's ``up`` falls, an input from that neighbour closes a
packet it had forwarded with a poisoned tail, then empties its buffers and
returns no credit for the flits it dropped. A sender leaving reset starts its
counters at full depth, and only an empty buffer agrees with that.

L4. An output VC remembers that the packet it owns was cut, when ``up`` falls
under it or when a fence drops one of its flits. It drops the rest of that packet
up to the tail, even if ``up`` rises or the fence is lifted first.

L5. A fenced output whose receiver is up closes a packet whose head it had sent
with a poisoned tail, as soon as it has a credit. The VC takes no new head until
that tail is sent.

L6. A fenced input drops its buffered flits and returns their credits. After the
fence is lifted it goes on dropping up to the tail of a packet whose head it
dropped.

L7. Credits that arrive while ``up`` is low are ignored. The counters are loaded
with the full depth when ``up`` rises.

L8. A destination accepts a request head only when it has room for the response.

L9. A credit time-out fence holds until configuration clears it (a write to
``FENCE``), like a configured fence.

Read tags:

M1. A tag returned to the free list can be given out from the next cycle. The
free list has no bypass.

M2. Every order queue holds as many entries as there are tags, and the completion
crossing holds one entry per tag, so neither stalls. The merge stalls only for an
empty free list and while ``mc_rst_n`` is in effect.

M3. A response is taken only from the head of the router's order queue, and its
beats are read after the tag's valid bit is set. The controller's beats are
written into the read buffer before the tag enters the completion crossing.

M4. When the ``mc_clk`` side sees ``noc_rst_n``, it marks every tag that the
controller holds as dropping. Beats of a dropping tag are not written, and no
completion is sent for it. A command whose tag is still held waits at the head of
the command crossing until the old data has returned.

M5. When the ``noc_clk`` side sees ``mc_rst_n``, every busy tag without valid data
is answered with SLVERR, and both crossings are emptied on both sides at once.
The merge accepts no read until the ``noc_clk`` side has seen ``mc_rst_n`` rise.

M6. When the ``mc_clk`` side sees ``noc_rst_n``, both crossings are likewise
emptied on both sides at once.

M7. Each reset stays asserted until the other domain has seen it (two edges of
that domain's clock after the synchronizer).

The model also showed that M5's hold on new reads is not needed for order or
data. With it removed, reads accepted during ``mc_rst_n`` simply wait in the
command crossing. We kept the hold, because the port must not accept work that
the controller cannot take.

Counterexamples and their tests
-------------------------------

Each counterexample below came from a run. The first was found in the first
complete run of the link model. The others were found by running a model with
one of the rules above removed, to confirm that the rule is needed.

**Cut packet resumes after up rises (L4).** Source 0 sends the head of a write
request to B and its data flit is still in A's input. B resets and A sees ``up``
fall. Nothing was dropped yet, so the output VC did not mark the packet as cut.
B leaves reset, A sees ``up`` rise and reloads its credits, and then sends the
data flit. B receives a data flit with no open packet.
Test: the testbench's east neighbour holds back request VC credits until router
3's east output has two left, and fabric port 3 then writes one line to a memory
in the next segment. The write's head and first data flit leave on the east link
and the rest waits for credits. Reset the neighbour segment and release it. After
``up`` rises the neighbour must see no flit of that write, and its first flit on
that VC must be a head. The write is answered with SLVERR after
``FAB_TIMEOUT``.

**Open packet left behind a lifted fence (L5).** A has sent a read and the head
of a write from source 0 and has no credit left. Its credit time-out fences the
output, the write's data flit is dropped, and configuration lifts the fence. B is
still up and holds the write's head as an open packet. Without the poisoned
tail, the VC can never send a new head, and the run deadlocks with source 1's
requests waiting. The receiver's own rule (a head that arrives inside an open
packet closes it) cannot help, because the interface specification keeps a
time-out fence until ``up`` falls and rises, and no head ever comes. Rules L5 and
L9 replace that text.
Test: set ``CREDIT_TIMEOUT`` to 1 and have the testbench's neighbour withhold
request VC credits while a write request is mid-packet on the east link. After
the fence fires, resume credits and clear ``FENCE``. The neighbour must receive
a poisoned tail for the write before any new head on that VC, and reads from
another fabric port to the same memory must complete.

**Credit overflow after a neighbour reset (L3).** B's response flits sit in A's
input buffer because A's source output is blocked. B resets, its output
counters restart at full depth, and A later forwards the flits and returns their
credits (first run), or keeps them without credit while B sends a full buffer of
new flits (second run). The first overflows B's counter and the second overflows
A's buffer. The interface specification says that such flits are still
delivered. That can only hold if the input also keeps its own ``up`` low until
they have left, so it should say that they are dropped.
Test: hold RREADY low on fabric port 0 while read responses from the next
segment arrive on the east link, until the link input buffer holds a complete
response. Reset the neighbour segment mid-stream and release it. Count credits
and flits at the east edge for each VC: the segment must never hold more flits
than the depth, and the credits returned after ``up`` rises must not exceed the
flits received since. The read is answered with SLVERR.

**Stale flits after a short reset (L2).** B's reset ends before A has seen
``up`` fall. A's flits sent in that window arrive after ``up`` rises, and B takes
a data flit with no head.
Test: while the testbench's neighbour streams five-flit write requests into the
west link, pulse ``noc_rst_n`` for the minimum time (8 cycles). The neighbour
reacts to ``up`` with its real pipeline latency. After ``up`` rises, the first
packet that leaves any output of router 0 must start with a head, and no credit
may be returned on the west link for a flit received while ``up`` was low.

**Completion crossing at mc_rst_n (M5).** The controller returns the second beat
of tag 0 and the completion enters the crossing. ``mc_rst_n`` is asserted before
the ``noc_clk`` side sees the completion. The ``noc_clk`` side answers tag 0 with
SLVERR when it sees the reset, and then receives the completion for a tag that
is no longer waiting.
Test: in the testbench's controller model, assert ``mc_rst_n`` in the ``mc_clk``
cycle after the second beat of a read. The router must receive exactly one
response for that read (OKAY with the line, or SLVERR). A read issued in the
first cycle after the reset ends, which gets the same tag, must return its own
line.

**Old data for a reused tag after noc_rst_n (M4, the FORGET_HELD_TAGS bug).**
Router 1's read takes tag 0 and its command is still in the crossing when
``noc_rst_n`` is asserted. The ``mc_clk`` side issues it to the controller in the
cycle it sees the reset, and with the bug it forgets that the controller holds
tag 0. The old data returns and its completion reaches the ``noc_clk`` side after
reset, for a tag that is free or owned by a new read.
Test: have the testbench's controller hold the data of every outstanding read,
assert ``noc_rst_n`` alone, release it, and issue a read from each router in the
first cycle after reset. Release the old data only after the new commands are
waiting. Every new read must return its own line, and the old data must not
appear on any port.

Deliberate bugs
---------------

Each model has a constant that switches on one deliberate bug, used only by
``make model-bugs``. The target copies the model to ``build/model/`` with the
constant set to ``true`` and expects the verifier to report an error.

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Bug
     - Reported as
   * - ``link.m``
     - ``LOSE_CUT_PACKET``
     - an output forgets that its packet was cut
     - request data flit does not belong to the open request
   * - ``mem_tags.m``
     - ``FORGET_HELD_TAGS``
     - the ``mc_clk`` side frees held tags when it sees ``noc_rst_n``
     - completion for a tag that is not waiting

To run one by hand, for example ``make model-bug-link``, or set the constant in
a copy of the model and run ``make model`` on it.
