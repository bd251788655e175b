NoC segment plan
================

The NoC segment is one slice of the hard network on chip of a large FPGA. The
device strings eight segments along its top and bottom I/O rows. Each segment
holds four virtual-channel routers, one memory partition that merges them onto a
port of the hard DDR5 controller (one 32-bit DDR5-6400 subchannel, 256-bit user
port), and a thin top level that carries the links between them. It is built in
ASAP7 and closes at 1.0 GHz at SS, 0.63 V, 100 C.

What is seen at the ports and registers is defined in the interface
specification. This document covers how the segment is built: the partitioning,
the pipelines and their sizes, the clocking, the floorplan and the margins behind
them.

Partitioning
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - First estimate
     - Synthesized
     - Routed
     - Macros
   * - Router partition
     - ``noc_router``
     - ``u_router0`` to ``u_router3``
     - 22,000
     - 36,968
     - 50,428
     - 17
   * - Memory partition
     - ``noc_mem``
     - ``u_mem``
     - 18,000
     - 24,908
     - 37,725
     - 8
   * - Top
     - ``noc_segment``
     -
     - 13,000 of its own
     - 23,515 of its own
     - 45,442 of its own
     -
   * - Segment
     -
     -
     - 119,000
     - 196,295
     - 284,879
     - 76

Counts are standard cells with ``NUM_VCS`` = 2, without taps, fill and macros
(run 010). The first estimate counted the RTL's registers and a gate budget for
each, and left out four things. The registers themselves came out larger: every
VC of a router holds its next two flits in flops, the fabric adapter's crossing
FIFOs and the memory partition's request credits are flops, the retired-tag
records (design review DR-20) add about 1,640 cells to each router, and each of
the top's four AXI register slices holds 1,344 data flops (runs/001). Every ASAP7
flop has only an inverted output, so most registers bring an inverter. Scan
turns every flop into a scan flop and adds an enable tree. The layout then adds
36% to a router, 51% to the memory partition and 93% to the top: repair buffers on long wires (6,794 in a router, 10,189
in the top, whose channels run 822 um), hold cells (3,953, 3,973 and 6,232),
port buffers and the clock trees. Nothing was padded or cut to meet the
estimate, and the outlines were sized from the synthesized area.

The router is hardened once and placed four times, with routers 2 and 3 mirrored
about the vertical axis so that every router's inner side and memory pins face
the memory partition. The only memory is the kit's ``fakeregfile_64x64`` (64
words of 64 bits, one write port, one registered read port on its own clock),
always used behind the wrapper ``sram_64x64`` with the write mask tied high. Its
Liberty view is typical only, so every figure that rests on its timing or power
is an estimate and is marked so. The design relies on the macro holding its read
data from one read to the next while its read enable is low, so a replacement
macro must do the same.

``NUM_VCS`` sets the number of virtual channels on every link. It is 2, as the
segment is built, and may be 2 to 4. Every level takes it from ``noc_pkg``, where
a build sets another count with the define ``NOC_NUM_VCS``, because the segment
instantiates its hardened partitions without parameter overrides and so can't
hand them a count of its own. The input buffers keep their three macros at every
value, so each VC holds ``64 / NUM_VCS`` flits.

Router
------

Data path
~~~~~~~~~

A router has four inputs and four outputs (outer, inner, fabric and memory).
The outer, inner and memory inputs each hold their flits in three macros, used
as 64 entries of 192 bits of which 144 are used. The fabric input is fed
straight from the adapter's crossing FIFO and carries only requests.

An idle flit takes five cycles from an input pin to an output pin:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - input register at the pin
   * - 2
     - route lookup (64-entry table indexed by ``dest``) and buffer bypass into
       the VC's head stage
   * - 3
     - switch allocation and credit update, grant registered
   * - 4
     - crossbar, driven by copies of the grant register
   * - 5
     - output register at the pin

The limit is six. Each VC keeps its next head flits in a small flop stage fed
from the macro, so allocation never waits for a 218 ps macro read.

Allocation
~~~~~~~~~~

The allocator is separable and input first. Each input offers one VC a cycle,
chosen by round robin among its VCs that have a flit, a credit at the output,
and either own their output VC already or carry a head while that output VC is
free. Each output grants one input by round robin. An output VC belongs to one
packet from its head to its tail, so two packets never interleave on a VC, and
one input can never be granted by two outputs in one cycle.

Allocation and the credit update close in one cycle. This is the loop that
lets one VC stream a flit every cycle, and it is the router's critical path: the
grant drives the select of four 144-bit four-way muxes among 17 macros. The grant
is therefore registered and copied, so that each output mux is driven by flops
placed beside it.

Credit loop and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sender may stream one VC without a gap only if the receiver's depth for that
VC covers the credit round trip. Between two routers inside a segment the round
trip is about seven cycles: the flit's output register, the receiver's input
register, bypass and allocation, the credit's register at the receiver and the
sender's counter update. At the segment edge, the edge pipeline adds one stage
each way and the neighbour's own edge stages add two more, about eleven cycles.
The segment is built with two VCs, so each holds 32 flits and every link can
stream one VC at the full rate with room to spare; with four VCs each would hold
16, still enough. The memory partition holds its request flits in flops, so it
gives each request VC 16 credits, which covers the round trip of the pipelined
memory links of routers 0 and 3 and no more.

Throughput
~~~~~~~~~~

The router switches up to four flits per cycle. The workload that measures it
loads each output of router 1 with one stream and no two streams on one output:

* west-to-east transit traffic leaves on the inner output,
* east-to-west transit traffic leaves on the outer output,
* router 1's own fabric writes and reads to the segment's memory leave on the
  memory output (a write request is five flits, a read request one),
* their responses leave on the fabric output (a read response is five flits, an
  acknowledgement one).

With writes and reads in equal numbers ``W = R`` lines per cycle, the memory
output carries ``5W + R`` and the fabric output ``5R + W`` flits per cycle, so
both outputs fill at ``W = R = 1/6``. That is 10.7 GB/s each way, within the
16 GB/s of the 256-bit fabric port at 500 MHz and, together, within the
controller's 25.6 GB/s.

Fabric adapter
--------------

The fabric port is an AXI4 slave with 256-bit data on ``fab_clk``. The adapter
splits each burst into 64-byte packets, maps each to a destination node through
an eight-region address map, and answers an unmapped address with DECERR
itself.

Data crosses to ``noc_clk`` in a gray-pointer FIFO held in four two-clock macros
(64 entries of 256 bits), and comes back in another four. Packet heads, write
strobes and response IDs travel beside the data in narrow flop FIFOs with their
own gray pointers, so that the macros hold data alone and a 64-byte packet costs
two macro entries. With heads in the macros a write packet would cost three
entries and the crossing would carry only 0.75 flits per cycle each way.

Room in the response FIFOs is reserved per packet as a burst is split: two data
entries for a read and one acknowledgement slot for a write. Responses therefore
always drain at the adapter, and a burst of any legal length is accepted, since
the split simply waits for room. The master copy of the address map is a
``noc_clk`` register, and the ``fab_clk`` side uses a shadow copy loaded through
a request and acknowledge handshake between bursts.

Each packet's tag is a 13-bit count, and its low five bits name the slot that
holds the packet's data and state on both sides. A tag cut by a time-out or a
reset stays retired for the drain time, because its response may still come
after the count has gone round all 8,192 values. We keep that record where the
tags are chosen. Each slot on the ``fab_clk`` side holds the low four round bits
(tag bits 8 to 5) of its last retired tag and counts five drain ticks. While the
count runs, the tag counter steps over that slot in every sixteenth round, which
costs one cycle per skipped tag. So a reset that cuts all 32 slots costs the port
one round in sixteen for up to one and a quarter drain times, and a second
retirement on a slot whose count still runs takes the whole slot out of use for
that long. A skipped tag has no slot and no pending state, so a late response to
it is dropped like any other stray response.

The ticks come from the ``noc_clk`` side every quarter of the drain time, as the
rise of a level that falls again a step later. A record therefore lasts between
16 and 20 steps. They are made on the free ``noc_clk``, not
the port's gated one, and the ``fab_clk`` side takes them whether its link is up
or not, so every record ages while the port idles, is fenced or is down. Only
``noc_rst_n`` stops them, and it pulls the level low, which is never taken as a
tick. The first rise after the reset comes a whole four steps later, so a record
never ends early. That pause is safe, because while this segment's
``noc_clk`` side is in reset its links are down and no response can reach the
port. When the link goes down, only the slots that were busy at that moment are
retired. The bursts that the port still splits while it is down send nothing, so
they take any slot, blocked or not, and the tag counter skips nothing. The
``fab_clk`` side can then drain and come back up with slots still blocked, and
those slots return to use as their counts end.

The ``fab_clk`` side keeps the tag counter and the records through a reset of
either side, and its own reset retires the slots that are busy as it comes, as
the link going down does. So a tag stays retired whatever resets follow, one
after another and in any order. While both sides are in reset together, which
the ``fab_clk`` side sees through a synchronized copy of the ``noc_clk`` side's
reset, the records and the tag counter are cleared, as power-on needs. Such
resets may also come in mid-traffic, when any tag may still be live, so they
also load a port-wide count of five drain ticks, set again in every cycle of
the resets, and no slot is taken until it has run out. That holds every tag for
16 to 20 steps after the ``noc_clk`` side leaves reset. The copy of the reset
lags the ``noc_clk`` side's release by up to three ``fab_clk`` cycles, so a
``fab_rst_n`` that comes within that time after ``noc_rst_n`` counts as a reset
of both sides too. After ``fab_rst_n`` the
``noc_clk`` side also keeps the port fenced until every slot that was pending
has been answered or the drain time has passed since the reset, and until the
drain time has passed since its last time-out. The drain time is counted in steps of
``FAB_TIMEOUT`` units of 256 cycles, and the count starts at 17 steps, so it
never ends before 16 steps, the drain time, have passed.

Memory partition
----------------

The memory partition takes requests from the four routers through a round-robin
merge that accepts one flit a cycle. Write data goes into four two-clock macros
(32 slots of 64 bytes), and commands cross to ``mc_clk`` in a gray-pointer flop
FIFO. Each read takes one of 32 tags. The controller may return read data out of
order, and each beat is written into the read buffer (four two-clock macros, 32
slots) at its tag. Completed tags cross back to ``noc_clk``, and each router
receives its responses in the order its requests were accepted.

Thirty-two tags cover the controller's bandwidth over its read latency. At
25.6 GB/s a 64-byte line takes 2.5 ns, so 32 lines in flight cover 80 ns of
latency, which is about the loaded read latency of a DDR5 subchannel.

The command FIFO and the two completion FIFOs restart by handshake when either
side is reset. Each side steps through four states, run, stop, clear and ready,
and moves on only when it sees the other side at its own state or one ahead.
For example, after ``noc_rst_n`` the ``noc_clk`` side stops and holds its
pointers, the ``mc_clk`` side sees that and stops taking commands, and only then
does the ``noc_clk`` side zero its pointers. Both sides zero theirs before
either runs again, so no command is read twice and none from before the reset is
read after it, whatever the synchronizer delays. The states are gray coded and
each lasts at least four cycles, longer than two cycles of the slower clock, so a
synchronized copy never shows a state that a side was not in. With both resets
asserted, as at power-on, both sides are forced to the stop state.

Top
---

The top's own logic is the edge link pipeline on the west and east links, one
stage on each of the long memory links of routers 0 and 3, a full AXI register
slice on each fabric port, a register slice on the controller port, the
configuration ingress at each edge and the clock gates for its own flops.

Configuration packets travel on request VCs and pass straight from one link to
the other in every router. The ingress at each edge takes those addressed to
this segment and writes them over the ``cfg_`` bus of the addressed partition. It
returns their credits through a pending-credit counter, in cycles when the router
behind it returns none for that VC, so configuration works from reset and reaches
a partition whose links are fenced.

The configuration path crosses the die, about 400 um from each edge to the
middle, which is too far for one cycle. Each ingress therefore sends its write
from a register through a stage half way to an arbiter mid-die, which takes west
first and queues east writes, and the bus reaches routers 1 and 2 through one
more stage and routers 0 and 3 through two. A queued east write still holds its
flit's credit, so the queue has one entry for every credit that the east
neighbour has on its request VC (32). The east ingress returns that credit only
when a done pulse has come back from the arbiter by the same route. The
``seg_id`` strap is registered at its pin, half way and beside each user, for
the same reason. Configuration has no latency target, and these stages cost
only a few cycles per write.

Fences and fault containment
----------------------------

A fenced link behaves as a sink that drops flits and returns credits, the
"black hole" that the technical report describing the methodology used by
off-line functional/structural test (section 4.1.4, De-activation/activation)
uses to take a faulty channel out of a network. Section 4.1.2 of that report
shows that a single faulty channel can block the whole network or inject false
packets. We therefore fence a link output by itself when its receiver's ``up``
falls or when it has waited longer than its credit time-out, and poison the tail
of every packet that a fence or a reset cuts. A requester that loses a path
learns it from its transaction time-out, as in section 4.1.5 of the same report.

Requests and responses use disjoint VCs, which keeps the request and response
traffic free of mutual deadlock in the way that the report's separate command and
response networks do (section 6.1).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Domain
   * - ``noc_clk``
     - 1.0 ns
     - south edge, middle
     - routers, links, memory partition front end, configuration
   * - ``fab_clk``
     - 2.0 ns
     - north edge, middle
     - fabric side of each adapter, fabric register slices
   * - ``mc_clk``
     - 1.25 ns
     - south edge, middle
     - controller side of the memory partition, controller port slice

The three clocks are asynchronous to one another. Each reset is synchronized by
two flops in every partition that uses it and then used synchronously. Every flop
is a scan flop and none has an asynchronous reset.

At the top, ``noc_clk`` drives a balanced trunk to each partition's clock pin and
to the top's own flops, and each partition's pin is reached early by that
partition's own insertion delay. Inside each router there is a root clock gate
for each port and one for the switch. The memory partition has one for each
router port, one for the merge and response path and one on its ``mc_clk`` side.
Their enables come from one-cycle idle detection (valid in, buffered flits,
credits owed). Synchronizers, credit returns, the configuration bus and idle
detection stay on the free-running clock. In the router, the configuration
registers and the data bits of the link and memory input registers have gates of
their own, opened by a write and by a flit at the pin, so that neither is clocked
at idle and neither waits for idle detection (run 010). The skew budget of
100 ps over every ``noc_clk`` register of the flat design covers the insertion
delay of these gates.

Macro clock pins were planned to be tapped ahead of the register leaves by a
useful skew sized at the fast corner against the macro's 50 ps hold. Built in
the router, the tap one tree stage up landed on a long branch net and clocked the
macro 33 ps later than its registers, not earlier (run 006). The register files
therefore stay on the leaves that the tree builder gives them, clocked with
their registers, and hold at their inputs is repaired with the kit's delay
cells. That buffering is counted against the hold-buffer limit.

Modes
-----

``func`` runs the periods above with ``scan_en`` low. ``shift`` runs all three
clocks at 10 ns with ``scan_en`` free. Both use 30 ps setup and 5 ps hold uncertainty and 5% OCV
derates on cells and nets, and 10% on the macros. Chains are stitched inside
each partition by location after global placement, one clock domain to a chain
and at most 1,000 flops a chain, and no chain ends on a synchronizer's first
stage. Every partition chain has its own top port. The ASAP7 scan flop has only
an inverted output, so the chains invert.

Constraints and port budgets
----------------------------

Each level has one constraints file for each mode, ``constraints/<level>.func.sdc``
and ``constraints/<level>.shift.sdc``, and all six take their clock, margin and
budget settings from ``constraints/noc_common.sdc``. Times are in ps and loads in
fF, as in the ASAP7 libraries.

Clocks and margins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Levels
   * - ``noc_clk``
     - 1000
     - 10,000
     - all
   * - ``fab_clk``
     - 2000
     - 10,000
     - router, top
   * - ``mc_clk``
     - 1250
     - 10,000
     - memory partition, top

Every clock has 30 ps of setup and 5 ps of hold uncertainty and a 70 ps limit on
its transition, and signals are held to 120 ps. Cells and nets are derated by 5%
early and late. The register file macro has only a typical timing view, so it is
derated by 10%. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry
10 fF.

The functional mode holds ``scan_en`` at 0. The shift mode leaves it free, so
that its 4,000 ps budget times the enable tree to every scan flop and clock gate,
and both the scan and the functional inputs of each scan flop are timed at the
shift period. The layout flow reads the functional files with
``SCAN_EN_FREE=1``, which leaves ``scan_en`` free with 6,000 ps from the pin (the
shift period less its budget), so that shift paths get their hold repair too. Timing views of a
placed partition are written with ``NOC_VIEWS=1``, which drops the input driver,
because the driver of the clock port would otherwise be counted into every arc of
the view.

Clock crossings
~~~~~~~~~~~~~~~

The three clocks come from separate sources. They are declared as asynchronous
groups that keep their paths, and every path between two of them is bounded by a
maximum delay on the data path alone, with hold cut. The bound is the shorter of
the two periods, so 1000 ps between ``noc_clk`` and ``fab_clk`` and between
``noc_clk`` and ``mc_clk``. It covers the synchronizer inputs, the gray pointers
and the flop FIFO words that those pointers qualify. For example, a fabric
request pointer that changes on ``fab_clk`` reaches every bit of its ``noc_clk``
synchronizer within one ``noc_clk`` cycle, so the synchronized value is never
more than one step behind the pointer. The head and strobe words that it
qualifies were written at least one ``fab_clk`` cycle earlier and also settle
within 1000 ps, so they are stable before the read side can select them.

Resets enter through two-flop synchronizers and the ``seg_id`` and
``router_id`` straps are tied on the device. They have no port budget and are
bounded to one period of the clock that reads them, with hold cut.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers of each level.
The top's budgets are fixed by the requirements.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Input (max, min)
     - Output (max, min)
   * - ``west_``, ``east_``
     - ``noc_clk``
     - 500, 0
     - 500, 0
   * - ``fab0_`` to ``fab3_``
     - ``fab_clk``
     - 900, 0
     - 900, 0
   * - ``mc_``
     - ``mc_clk``
     - 500, 0
     - 500, 0
   * - every port in shift
     - all
     - 4000, 0
     - 4000, 0

Inside the segment every link is registered on both sides of a partition
boundary, so a boundary path runs from a register in the sender, through its port
buffer, a wire in the top's channel and the receiver's port buffer, to a register
in the receiver. The sender is timed to its output budget ``O`` and the receiver
to its input budget ``I``, each with the full uncertainty ``u``. With both sides
at their limits the channel is left with

.. math::

   t_{channel} = I + O - T + u

We keep 200 ps for the channel and give each side half of what remains, so a
partition budget is ``(T + 200) / 2``. At ``noc_clk`` that is 600 ps, which
leaves each partition 400 ps between a port and its register and the channel
230 ps. The longest channel run is the configuration bus, from its register in
the top to the far router, about 330 um. We estimate it at about 200 ps with
repeaters at SS, which the first routed top has to confirm. At ``fab_clk`` the
router's fabric port faces the top's register slice directly above it and gets
1100 ps.

The memory partition's controller port was planned with no register in the top,
its data crossing the south channel through buffers only, so its budget is the
top's 500 ps plus an estimated 40 ps of channel buffers and 30 ps of skew between
the two levels' mean ``mc_clk`` arrivals, 570 ps. The partition was hardened with
that budget. Without an ``mc_clk`` register of its own, though, the top's views
counted the ``mc_`` budgets from the bare clock, 186 ps ahead of the partition's
registers from which flat timing counted them, and asked for hold padding at the
pins in the top's channel, where design review finding DR-9 allows none (run 009).

The top therefore registers commands and read data in its own ``mc_clk`` slice,
and its ``mc_`` budgets, still 500 ps, count from the slice's registers at both
levels. Write data still crosses the channel through buffers only, because the
partition acknowledges a write once both beats are taken at its pins, and a
register stage would take a line that an ``mc_rst_n`` could then drop after its
acknowledgement. For write data the 570 ps derived above therefore still holds.
Commands and read data cross an ordinary registered boundary between the
partition and the slice, where the partition's 570 ps leaves the top 570 ps for
the slice's clock-to-output delay or setup and the wire. Like every boundary,
the slice's registers must be clocked within about 30 ps of the partition's
``mc_clk`` registers.

The input minimum is a hold budget (design review finding DR-9). Neighbouring
boundary registers are held within about 30 ps of each other, and on-chip
variation on the clock paths that two partitions do not share adds about 20 ps
(5% early and 5% late on roughly 200 ps of insertion inside each partition). A
partition input therefore takes data as early as 50 ps before its own mean clock
edge, and an output holds its value until its own mean edge. Any hold padding at
a boundary then lands inside the receiving partition and not in the top's
channels. No credit is taken for the sender's clock-to-output delay (about
15 ps at FF) or for the channel wire.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input (max, min)
     - Output (max, min)
   * - router ``outer_``, ``inner_``, ``mem_``, ``cfg_``
     - ``noc_clk``
     - 600, -50
     - 600, 0
   * - router ``fab_``
     - ``fab_clk``
     - 1100, -50
     - 1100, 0
   * - memory partition ``rtr0_`` to ``rtr3_``, ``cfg_``
     - ``noc_clk``
     - 600, -50
     - 600, 0
   * - memory partition ``mc_``
     - ``mc_clk``
     - 570, -50
     - 570, 0
   * - every port in shift
     - all
     - 4000, -50
     - 4000, 0

Scan ports take the budget of the clock of their chain. The chains of each block
are split by clock in a fixed order that the stitching follows, and each holds at
most 1,000 flops. The split below comes from the first synthesis of each level.

.. list-table::
   :header-rows: 1

   * - Block
     - Flops by clock
     - Chains, in port order
   * - router
     - 6,464 ``noc_clk``, 2,076 ``fab_clk``
     - 10 ``noc_clk``, then 3 ``fab_clk``
   * - memory partition
     - 12,867 ``noc_clk``, 786 ``mc_clk``
     - 24 ``noc_clk``, then 2 ``mc_clk``
   * - top, its own flops
     - 2,900 ``noc_clk``, 5,418 ``fab_clk``, 351 ``mc_clk``
     - 4 ``noc_clk``, then 6 ``fab_clk``, then 1 ``mc_clk``

The top's ``mc_clk`` chain came with the controller port slice, whose 351 flops
are counted from its own synthesis (run 010). Earlier builds with four VCs had
8,632 ``noc_clk`` flops in the router and 21,402 in the memory partition, which
the same chains still cover. The top's
scan ports run through the four routers, the memory partition and the top's own
chains in that order. The constraints stop with an error when these lists and the
design's scan ports disagree.

Floorplan
---------

The five partitions stand in one row between a 12 um channel along the north
edge and one along the south edge, with 12 um channels between them and at the
west and east ends::

    north  | fab slice 0 | fab slice 1 |  link R1-R2  | fab slice 2 | fab slice 3 |
           |     R0      |     R1      |   noc_mem   |  R2 (MY)    |  R3 (MY)    |
    south  |  R0 memory link ->   | mc_ port |   <- R3 memory link  |

Link pins sit at the north end of the outer and inner edges, and memory pins at
the south end of the inner edge. R0 to R1 and R2 to R3 cross one vertical
channel, and the R1 to R2 link runs through the north channel above the memory
partition. The memory links of R1 and R2 cross their vertical channel straight
into the memory partition. Those of R0 and R3 run in the south channel under
their neighbour and enter the memory partition from below at its ends.

A link is two channels of 148 wires (valid, 144 flit bits, two credits and
``up``), 296 in all, or 300 with four VCs. A 12 um channel offers 250 tracks on M4 (48 nm pitch) and
187 on M6 (64 nm pitch), 437 together, so no run of a channel may carry more than
one link. The channel wire count checks every channel segment of the floorplan
against that.

Inside a router the macros sit with the port they serve: three along the outer
edge, three along the inner edge, three along the south edge for the memory
input, and the eight crossing macros along the north edge next to the fabric
pins. The crossbar and allocators take the centre. A macro's pins are all on one
edge, so each macro is flipped, not turned, to face the logic, with room for the
pin escape and the hold buffers. The memory input's three stand upright west of
the memory pins, as a facing pair with a 12 um pin channel and a third that faces
the memory pins. Turned a quarter to face the logic, a macro would have its M4
pins 96 nm apart on one horizontal track, where the kit's minimum metal area
leaves neighbouring pins too close, and detailed routing does not close
(run 010).

Sizes
~~~~~

Utilization is the area of standard cells (taps included, fill and decap not)
plus macros, over the core area, measured on the routed database. It must reach
52% in the router and 54% in the memory partition, so the outline is never
larger than those figures give. A macro is 8.36 x 28 um (234 um2). The router's
17 macros take 3,980 um2 and the memory partition's eight 1,870 um2.

The first sizes, before synthesis, were a router of about 130 x 128 um, a memory
partition of about 75 x 128 um and a die of about 670 x 152 um. The flow sizes
each partition's core from its synthesized cell area, taps and macros at the
utilization floor (0.52 and 0.54), with the height fixed at 128 um so that the
partitions stand in one row, and adds the core margin around it. The top's die is
then the five partitions' widths plus six channels by the partitions' height
plus the north and south channels. The channels are planned at 11.9 um, not 12:
the placer moves each partition onto its pins' tracks, by up to 0.048 um in x and
0.192 um in y, and at 12.0 um the south channels came out at 12.10 um (run 007).
At 11.9 um every channel measures 11.86 to 11.93 um (run 009).

The outline is fixed at RTL freeze from the first full routed pass (run 007).
The top's die was made 0.6 um narrower and 0.2 um lower once after that, to
bring its channels within 12 um (run 009); the partitions' outlines are
unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Routed utilization
   * - ``noc_router``
     - 157.5 x 128.0
     - 155.3 x 125.5
     - 58.1%
   * - ``noc_mem``
     - 120.6 x 128.0
     - 118.4 x 125.5
     - 62.3%
   * - ``noc_segment``
     - 821.838 x 151.800
     - 821.838 x 151.740
     - channels of 11.86 to 11.93 um

The routed utilization lies above both floors because the tree, hold repair and
port buffers add cells after the floorplan is sized. A later netlist keeps these
outlines, and the ECO grows inside them.

Power
-----

Partitions use M1 to M6, with followpin rails, M5 and M6 straps and supply pins
on M6. The straps are 7.2 um apart in both partitions: at 10.8 um the router
read 1.63% of drop at its west edge (run 007) and the memory partition 2.26% at
exactly 1.2 mW per macro (run 009). The top uses up to M7, with M7 straps over
the whole die that join the partitions' M6 pins, and M5 and M6 straps in the
channels. Static IR drop is held to 1.5% at each level, so that the two levels
add to no more than the 3% limit.

The top's grid is fed at points on its M7 straps that stand for the device grid
above it: a VDD and a VSS strap of the device's grid lie side by side every 38 um
across the segment (VDD at 17.1, 55.1, 93.1 and 131.1 um, VSS 3.8 um above
each), and each joins every M7 strap of its net where it crosses it, 304 points a
net. ``make ir-sources`` writes them from the routed DEF into the top's sign-off
configuration, and the project's own IR check reads the same points.

The M7 straps are sized from the segment's current. Run 009 drew 329 mW, about
0.52 A at 0.63 V, over 821.8 x 151.8 um, or 4.2 uA per um2 on average. A strap
of one net every 10.8 um collects a strip 10.8 um wide, 45 uA for each um of its
length. Between two feed rows 38 um apart, a strap of width ``w`` drops most at
mid-span, ``i L^2 R / 8w``, and above the last row, 20.7 um from the die's north
edge, ``i L^2 R / 2w``, with 0.40 ohm a square on M7. We give M7 1.0% of the
1.5% (7 mV at 0.7 V) and leave the rest to the V6 stacks, the channels' M5 and M6
straps and the rails:

.. list-table::
   :header-rows: 1

   * - M7 strap
     - Mid-span drop
     - North end drop
   * - 0.544 um every 10.8 um (chosen)
     - 6.0 mV (0.86%)
     - 7.1 mV (1.0%)
   * - 0.544 um every 21.6 um
     - 12.0 mV
     - 14.2 mV
   * - 1.088 um every 10.8 um
     - 3.0 mV
     - 3.6 mV

The estimate takes the current as even. The north end holds only the last
8.8 um of the partitions and the north channel, so it draws less than that, and
0.544 um (17 M7 tracks) is kept.

The drop analysis draws a partition's current at the middle of each shape of its
supply pins. With one shape for each M6 strap, the top's via stack nearest the
middle carried most of a strap's current (13.8 mA through six V6 cuts at
router 2 in run 009, where the top read 6.2%). Each supply pin of a partition's
abstract is therefore cut into tiles about 5.4 um long (flow/pin_tiles.py), so
that the current enters the top's grid along the whole strap, as it does through
the partition's own grid. No tile edge lies under a top strap that joins the pin
in any of the partition's placed copies. Cells at the ends of the die sat up
to 10.5 um of rail from a strap of one net, so a pair of M5 straps stands 1.8 um
inside each end.

The requirements count 1.2 mW per macro, while the kit's fake Liberty gives a
macro's clock pins about 2.7 mW each at 1 GHz, so the project's own IR figure
with exactly 1.2 mW per macro is reported beside the sign-off one.

Verification
------------

The self-checking testbench drives the segment's pins only. It models the
neighbouring segments at the west and east links, an AXI master on each fabric
port and the DDR controller, and checks every response against a reference model
written from the interface specification. One of its runs is a sustained
workload that measures the router's throughput and idle hop and gives the
activity for power. The protocols were model-checked before their RTL was
written, as the protocol models document describes.
