Integration notes
=================

The segment is a hard block of 821.838 x 151.800 um that the device places along
an I/O row. It holds four router partitions and one memory partition in a row,
with the top's own logic in the 11.9 um channels around them. Its links leave on
the west and east edges, its four AXI fabric ports on the north edge in router
order, and the port of the hard DDR5 controller on the south edge. Behaviour at
the ports is defined in the interface specification, and the reasons behind the
floorplan, budgets and grid are in the plan.

Two revisions are delivered. The base revision is signed off at 5 ps of hold
uncertainty and 120 ps of signal transition. The automotive revision is the same
design after an ECO on each routed database, at 10 ps of hold uncertainty and
90 ps of signal transition. The ECO only adds or resizes cells, so pins, outline,
clock tree, macros and partition placement are those of the base. Run 016 laid
out the router and the top again (the memory partition's layout is run 013's);
where a figure below comes from an earlier run, it names that run, and it was
not read again from run 016's layouts. Where the automotive revision has figures
of its own, the tables say so.

Hand-off views
--------------

``make handoff`` builds the views of both revisions into
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or ``eco``
and the level is ``noc_segment``, ``noc_router`` or ``noc_mem``. A manifest in
``build/handoff/`` lists every file with its size, checksum, revision, level,
kind, corner or mode, and the make target, input database and commit that made
it. The device needs only the ``noc_segment`` views. The partitions' views are
there for a flat analysis of the segment and for tracing a finding inside it.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Notes
   * - GDS
     - one
     - The segment's GDS holds the partitions and the kit's cell layouts. The
       register file (``fakeregfile_64x64``) has no layout in the kit, so its cell
       is empty at all 76 places.
   * - LEF
     - one
     - Outline, signal and supply pins, and the layers that the block occupies,
       blocked whole.
   * - Liberty
     - one for each corner, SS, TT and FF
     - Timing views, written one corner at a time and without input drivers,
       because a driver on the clock port would be counted into every arc.
   * - Netlist
     - one
     - The final netlist with tap cells and without fill. The segment's
       netlist instantiates ``noc_router`` and ``noc_mem``, whose netlists are
       their own files.
   * - SPEF
     - one for each corner, SS, TT and FF
     - Extracted from the routed layout. ASAP7 has one set of extraction rules,
       so the three corners carry the same parasitics (run 010 read 88.6 pF of
       wire capacitance at the top at every corner).
   * - SDC
     - one file for ``func`` and one for ``shift``
     - Written by the timer from the level's constraints on the finished layout.
       For the automotive revision the constraints add the 10 ps hold
       uncertainty and the 90 ps transition limit to the base's.
   * - Tied outputs
     - one
     - The output ports that are tied inside the level, with their value, as
       a table (``<level>.tied.tsv``). The timing view has no arc to such a
       port, so a user holds it at its value by case analysis, as our top does
       with the partitions'. Each output port is traced back through buffers
       to a tie cell, or at the top to a partition output on the partition's
       own list. The hand-off of run 014, on run 013's layouts, lists 33 of the
       router's 731 outputs (the reserved flit bits of its link and memory
       outputs), none of the memory partition's 949, and 22 of the segment's
       1,812 (bits 138:128 of ``west_tx_flit`` and ``east_tx_flit``), the same
       in both revisions.

The register file has only a typical timing view, which the constraints derate
by 10% at every corner. Every SS and FF figure that passes through a register
file, in these views and in the tables below, is therefore an estimate.

Each SDC is resolved, so it needs none of the project's files. The clocks are
propagated, each port budget refers to a register clock pin at the mean clock
arrival (``-reference_pin``), and times are in ps and capacitances in fF. ``make
handoff`` reads every written SDC back in a new session on the same layout, with
the SS views and parasitics, and compares the timing with that of the project's
constraints. The clocks and their periods, the number of timed endpoints (register
data pins and output ports with both a setup and a hold slack) and the worst and
summed setup and hold slack over them must be equal, or the hand-off stops. In
run 014 all twelve files (two revisions, three levels, two modes) read back
equal. The base top's functional file, for example, times 23,970 endpoints with
16.66 ps of worst setup slack and 37.99 ps of worst hold slack at SS.
``make handoff-selftest`` changes the period of ``noc_clk`` by 10 ps in a copy of
the router's functional file and sees the comparison fail. A missing
input stops the hand-off, as do a view that does not read as its kind, a view
without its record, a stray file in a view folder and SPEF files of one level
that differ. A run that fails leaves no manifest.

The sign-off command times the top with the partitions' Liberty views and does
not compare a view with its layout. We time the whole segment flat from every
level's netlist and parasitics instead. In run 010 that passed in both modes,
with +28.7 ps of setup at SS and +9.2 ps of hold at FF. A flat run of the device
should read each partition's SPEF under its instance path, as that check does.

Partitions
----------

The routers are one partition, hardened once and placed four times. Routers 2
and 3 are mirrored about the vertical axis, so that the inner edge and memory
pins of every router face the memory partition. The memory partition stands in
the middle. Placement in the routed top DEF of run 010:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Origin (um)
     - Orientation
     - Spans x (um)
     - ``router_id``
   * - ``u_router0``
     - ``noc_router``
     - 11.904, 11.904
     - R0
     - 11.904 to 169.368
     - 0
   * - ``u_router1``
     - ``noc_router``
     - 181.296, 11.904
     - R0
     - 181.296 to 338.760
     - 1
   * - ``u_mem``
     - ``noc_mem``
     - 350.640, 11.904
     - R0
     - 350.640 to 471.222
     -
   * - ``u_router2``
     - ``noc_router``
     - 483.120, 11.904
     - MY (``FN`` in the DEF)
     - 483.120 to 640.584
     - 2
   * - ``u_router3``
     - ``noc_router``
     - 652.512, 11.904
     - MY (``FN`` in the DEF)
     - 652.512 to 809.976
     - 3

Every partition is 128 um high, so the north channel is 11.896 um and the south
channel 11.904 um. The vertical channels measure 11.862 to 11.928 um. A router is
157.464 um wide and the memory partition 120.582 um. Routers 0 and 1 face west
with their outer edge, routers 2 and 3 face east, so router 0 carries the west
link and router 3 the east link.

The segment routes on M2 to M7 and its partitions on M2 to M6, so device routing
over the segment must stay on M8 and above.

Pins and port budgets
---------------------

The segment has 4,105 signal pins, all on its edges. Every port of the links, the
fabric ports and the controller port is registered by the top's own flops, with
one exception. The write data channel (``mc_wdata``, ``mc_wdata_strb``,
``mc_wdata_last``, ``mc_wdata_valid`` and ``mc_wdata_ready``) runs between the
pins and the memory partition through buffers and the slice's gating alone. The
scan ports join the chains of their own block directly. Port budgets are input
and output delays counted from the mean clock arrival at the level's registers,
so the device must time them against the same reference (see Clocks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Bits
     - Edge, layers
     - Position (um)
     - Clock
     - Input, output delay (max, min, ps)
   * - ``west_``
     - 296
     - west, M4 and M6
     - y 122.576 to 138.732
     - ``noc_clk``
     - 500, 0
   * - ``east_``
     - 296
     - east, M4 and M6
     - y 122.576 to 138.732
     - ``noc_clk``
     - 500, 0
   * - ``fab0_`` to ``fab3_``
     - 682 each
     - north, M5
     - x 39.852 to 129.948, 209.196 to 299.292, 522.540 to 612.636,
       691.884 to 781.980
     - ``fab_clk``
     - 900, 0
   * - ``mc_``
     - 597
     - south, M3 and M5
     - x 371.241 to 395.724
     - ``mc_clk``
     - 500, 0
   * - ``scan_en``
     - 1
     - south, M5
     - x 397.116
     - ``noc_clk``
     - 4,000, 0 in ``shift``, held at 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - 89 each
     - south, M5 and M7
     - below the chains' own partition (see Scan)
     - the chain's clock
     - that clock's budget
   * - ``noc_rst_n``, ``mc_rst_n``, ``seg_id``
     - 1, 1, 3
     - south, M5 and M7
     - x 396.828 to 397.020
     - ``noc_clk``, ``mc_clk``
     - none, bounded to one period
   * - ``fab_rst_n``
     - 1
     - north, M7
     - x 409.936
     - ``fab_clk``
     - none, bounded to one period

In the ``shift`` mode every port has 4,000 ps both ways, 40% of the 10 ns shift
period. Inputs are timed from a ``BUFx2_ASAP7_75t_R`` driver and outputs into
10 fF. The partitions' budgets are in the plan (Constraints and port budgets).
The signals of each port and what they carry are in the interface specification
(Link channels, Fabric port, Controller port).

The flit bits 138:128 are reserved. The segment drives them 0 on its ``tx``
channels and never reads them on its ``rx`` channels.

The sign-off timing of run 010 leaves this slack at the ports, worst pin of each
group, in the ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input setup, SS
     - Output setup, SS
     - Input hold, FF
     - Output hold, FF
   * - ``west_``
     - 84.7
     - 263.7
     - 42.5
     - 61.4
   * - ``east_``
     - 88.9
     - 257.5
     - 27.4
     - 57.9
   * - ``fab0_`` to ``fab3_``
     - 656.1
     - 612.5
     - 12.3
     - 56.3
   * - ``mc_cmd_``
     - 431.9
     - 527.2
     - 17.2
     - 53.3
   * - ``mc_rdata``
     - 502.3
     -
     - 16.2
     -
   * - ``mc_wdata``
     - 113.4
     - 269.3
     - 38.2
     - 94.6
   * - automotive, ``west_``
     - 85.3
     - 263.0
     - 37.4
     - 56.6
   * - automotive, ``east_``
     - 89.6
     - 256.8
     - 22.2
     - 53.1
   * - automotive, ``fab0_`` to ``fab3_``
     - 656.2
     - 612.5
     - 7.2
     - 51.4
   * - automotive, ``mc_cmd_``
     - 431.9
     - 527.2
     - 12.2
     - 48.3
   * - automotive, ``mc_rdata``
     - 502.3
     -
     - 11.2
     -
   * - automotive, ``mc_wdata``
     - 154.2
     - 269.2
     - 33.2
     - 89.6

Figures are in ps, the automotive ones at 10 ps of hold uncertainty, which
takes 5 ps off every hold figure. Both revisions' rows were read again from
run 013's sign-off timing (the slack rows of its ``func`` timing at SS and FF,
worst pin of each group): the base's equal run 010's, and the automotive
top's equal run 012's, to the 0.1 ps shown. The automotive top of run 013
differs from run 012's by one buffer's threshold, on a path of the shift mode
alone. The input setup of ``mc_wdata`` is that of ``mc_wdata_ready``,
which runs straight into the memory partition.

Between two abutting segments, the link from one segment's east edge to the
next one's west edge has the sender's output slack, the receiver's input slack
and the 30 ps that the two budgets leave over the period (500 + 500 - 1000 + 30).
With run 010's figures that is 372 ps at SS for the wire and for the receiver's
clock arriving early, and the reverse direction has 383 ps. For hold at FF, the
two slacks plus the 5 ps uncertainty give 105 ps eastward and 94 ps westward,
which the receiver's clock may arrive late by. These margins are derived from
one segment's slacks and were not timed across two segments.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin (edge, x, layer)
     - Period, ``func`` / ``shift``
     - Drives
   * - ``noc_clk``
     - south, 396.732 um, M5
     - 1.0 ns / 10 ns
     - routers, links, the memory partition's front end, configuration, the
       top's link stages
   * - ``fab_clk``
     - north, 409.932 um, M5
     - 2.0 ns / 10 ns
     - the fabric side of each router's adapter, the top's AXI register slices
   * - ``mc_clk``
     - south, 396.752 um, M7
     - 1.25 ns / 10 ns
     - the controller side of the memory partition, the top's controller port
       slice

The three clocks come from separate sources and are asynchronous to one
another. Every crossing between them lies inside a partition, where each
partition's constraints bound it. The top's constraints declare no clock groups,
because the top's own logic has no path from one clock to another. Run 010's
crossing check of the top found no crossing beyond the resets and ``seg_id``. A
flat analysis must take the partitions' groups and bounds, as our flat check
does. Every clock is held to 70 ps of transition in both revisions.

The insertion delay below is the mean clock arrival at the top's own registers,
from the clock pin, with propagated clocks and extracted parasitics. The port
budgets count from it. The spread is how far the port registers lie from that
mean at most.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS
     - TT
     - FF
     - Port registers' spread, SS
   * - ``noc_clk``
     - 467.1 ps
     - 344.7 ps
     - 275.2 ps
     - 35.8 ps (556 registers)
   * - ``fab_clk``
     - 368.4 ps
     - 275.5 ps
     - 222.9 ps
     - 12.2 ps (4,344 registers)
   * - ``mc_clk``
     - 303.2 ps
     - 223.5 ps
     - 177.7 ps
     - 2.9 ps (311 registers)
   * - automotive, ``noc_clk``
     - 467.2 ps
     - 344.8 ps
     - 275.2 ps
     -
   * - automotive, ``fab_clk``
     - 368.4 ps
     - 275.5 ps
     - 222.9 ps
     -
   * - automotive, ``mc_clk``
     - 303.1 ps
     - 223.5 ps
     - 177.7 ps
     -

The ECO leaves the clock tree as it is, with its registers held in place. The
base's rows are run 010's; run 013's sign-off timing gave them again. The
automotive rows are the mean clock arrivals over the top's own clock sinks in
run 013's sign-off timing, within 0.1 ps of the base's; the spread of the port
registers was not measured again.

Across the whole segment, ``noc_clk`` reaches all 44,081 registers within
74.1 ps at SS and 36.4 ps at FF (flat skew check, run 010, each arrival taken
midway between its early and late value):

.. list-table::
   :header-rows: 1

   * - Block
     - Registers
     - SS earliest to latest (mean)
     - FF earliest to latest (mean)
   * - top
     - 3,173
     - 431.2 to 505.3 (467.1)
     - 259.1 to 291.9 (275.2)
   * - ``u_router0``
     - 7,002
     - 433.7 to 447.8 (440.7)
     - 262.6 to 278.4 (270.4)
   * - ``u_router1``
     - 7,002
     - 439.2 to 453.3 (446.2)
     - 256.7 to 272.6 (264.6)
   * - ``u_mem``
     - 12,900
     - 439.0 to 457.8 (446.1)
     - 255.5 to 268.6 (261.1)
   * - ``u_router2``
     - 7,002
     - 445.3 to 459.4 (452.2)
     - 259.5 to 275.3 (267.3)
   * - ``u_router3``
     - 7,002
     - 462.9 to 476.9 (469.8)
     - 274.2 to 290.0 (282.0)

Figures are in ps. The 56 register-file clock pins on ``noc_clk`` lie between
437.2 and 474.4 ps at SS.

Neighbouring segments must be clocked by one balanced ``noc_clk`` tree that
reaches every segment's ``noc_clk`` pin at the same time. Every segment is the
same layout, so equal arrival at the pins also lines up the edge registers on
both sides of a link, which is what the link budgets assume. Any difference
between two neighbours' pin arrivals comes out of the link margins above.
``fab_clk`` and ``mc_clk`` have no such constraint between segments, since each
fabric port and the controller port connect to one segment only.

Resets
------

``noc_rst_n``, ``fab_rst_n`` and ``mc_rst_n`` are active low, one for each clock.
Every flop is a scan flop without an asynchronous reset, and each reset passes a
two-flop synchronizer on its own clock at every user, on assertion and release
alike. The clock must therefore run while its reset is low, and a reset must stay
low for at least 8 cycles of its clock. The logic enters and leaves reset two or
three cycles after the pin changes. ``noc_rst_n`` has its own synchronizers at
the west and east edges, because the edge channels lie up to 460 um from the pin.

Each reset may be asserted at any time and alone, with the outcomes that the
interface specification gives (Resets of one domain). At power-on, ``noc_rst_n``
and ``fab_rst_n`` must be asserted together for at least 8 ``fab_clk`` cycles,
so that each fabric port starts from known tag records. The ports then send
their first packets about 5,120 ``noc_clk`` cycles after ``noc_rst_n`` rises,
because resets of both sides retire every tag for the drain time (interface
specification, Fabric port). The device must reset the
hard controller's user port with ``mc_rst_n``, because the memory partition
takes for granted that the controller drops the commands it holds and returns no
data for them. The interface specification (Fabric port) also asks the device to
keep every packet within the drain time. A link toward a neighbour that can stop
returning credits has its ``CREDIT_TIMEOUT`` set, and a controller reset must be
shorter than the drain time.

Reset pins have no port budget. Each is bounded to one period of its clock, with
no hold check, and run 010 left 148.8 ps of that bound at SS on ``noc_rst_n``.

Configuration straps
--------------------

.. list-table::
   :header-rows: 1

   * - Strap
     - Bits
     - Where it is set
     - Value
   * - ``seg_id``
     - 3
     - segment pins, south edge, by the device
     - the segment's number, 0 to 7, rising from west to east
   * - ``router_id``
     - 2
     - router partition pins, by tie cells in the segment's netlist
     - 0 to 3 for ``u_router0`` to ``u_router3``

The route tables load their reset values from both straps while ``noc_rst_n`` is
low, and send lower segment numbers west and higher ones east (interface
specification, Virtual channels and routing). ``seg_id`` also sets the first
address region's target and the node numbers of the fabric ports and the memory
partition. It is registered at its pin, again half way to each end and once more
beside each user, up to three ``noc_clk`` stages without reset. The strap must
therefore reach its value at least three ``noc_clk`` cycles before ``noc_rst_n``
is released, and never change while the segment runs. A strap that is stable
when the reset is asserted is covered by the 8-cycle minimum reset. It is bounded
to one ``noc_clk`` period like the resets.

``router_id`` is not a pin of the segment. A flow that places the router views by
itself must tie each instance as the segment's netlist does.

Placing segments
----------------

A segment's ``east_tx_`` channel connects to its east neighbour's ``west_rx_``,
and its ``east_rx_`` to the neighbour's ``west_tx_``. The credit and ``up`` bits
of each channel flow against it and connect the same way. The link pins of both
edges sit at the same heights, so abutting segments meet pin to pin.

At an end of a chain of segments, the unused edge is tied off. ``*_rx_valid``,
``*_tx_credit`` and ``*_tx_up`` are tied low, so nothing arrives and the link
output stays fenced. ``*_rx_flit`` may be tied to any value and the outputs left
open. Configuration packets enter at a link edge and travel on a request VC to
the addressed segment, so a tied edge takes none. The segment works from reset
with minimal routes and one address region that maps the whole fabric address
space to its own memory.

Scan
----

The design has one test pin, ``scan_en``, which selects shift at every scan flop
and opens every root clock gate. In ``shift`` all three clocks run at 10 ns, and
``scan_en`` is timed from its pin to every scan flop and clock gate against its
4,000 ps budget. The functional mode holds it at 0. Each
chain is on one clock, stitched inside its own block, and every partition chain
has its own pair of segment ports, in this order:

.. list-table::
   :header-rows: 1

   * - Ports
     - Block
     - Chains by clock
     - Lengths (flops, run 016)
     - Pins at x (um)
   * - 0 to 12
     - ``u_router0``
     - 10 ``noc_clk``, then 3 ``fab_clk``
     - 700 to 701, then 867 to 868
     - 69.948 to 71.292
   * - 13 to 25
     - ``u_router1``
     - as router 0
     - as router 0
     - 239.292 to 240.636
   * - 26 to 38
     - ``u_router2``
     - as router 0
     - as router 0
     - 541.136 to 542.508
   * - 39 to 51
     - ``u_router3``
     - as router 0
     - as router 0
     - 710.508 to 711.852
   * - 52 to 77
     - ``u_mem``
     - 24 ``noc_clk``, then 2 ``mc_clk``
     - 537 to 538, then 403 to 404
     - 398.028 to 400.812
   * - 78 to 88
     - top
     - 4 ``noc_clk``, then 6 ``fab_clk``, then 1 ``mc_clk``
     - 793 to 794, then 903, then 351
     - 68.432 to 753.360, spread along the edge

The 89 chains hold 61,061 flops, and the longest has 903. The ASAP7 scan flop has
only an inverted output, and repair may leave inverters on a scan net, so the
polarity of a chain is counted stage by stage. In run 016, 35 of the 89 chains
inverted between ``scan_in`` and ``scan_out``. The parity of every chain is in
the scan shift check's table for the segment
(``build/checks/scan/shift_noc_segment.tsv``). The test program must take it
from the same revision, because an ECO can add an inverting stage: the
automotive revision's table is ``build/checks/eco/scan/shift_noc_segment.tsv``.
In run 016 the two tables of the segment are the same file: the ECO added no
inverting stage to a chain. The shift simulation passed every chain of both
revisions at every level in run 016 (Scan shift and reset simulations). Capture was not simulated, and no test patterns were made.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are each 76 vertical M7 straps, 0.544 um wide, running the
full height of the die (y 0.261 to 151.749). ``VDD`` straps are centred at
10.8 um and every 10.8 um up to 820.8 um, and ``VSS`` straps at 5.4 um and every
10.8 um up to 815.4 um. In the routed DEF the supply pins also carry small M1, M2
and M6 shapes where the channels' rails and straps end at the west edge. The
device connects at the M7 straps.

The device grid feeds each M7 strap where it crosses the device's own supply
straps. Our analysis assumes a ``VDD`` and a ``VSS`` strap of the device every
38 um, with ``VDD`` at y = 17.1, 55.1, 93.1 and 131.1 um and ``VSS`` 3.8 um above
each, which gives 304 feed points a net. A coarser device grid will raise the drop.

The specification allows 3% of static IR drop per rail, and the levels share it.
The top and each partition may each drop 1.5% (``ir_drop_pct`` in the levels'
sign-off limits), since a partition's drop adds to the top's. The analyses take
the feed points as ideal supplies, so the device grid's own drop down to them
lies outside the 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Sign-off, ``VDD`` / ``VSS``
     - At 1.2 mW per register file, ``VDD`` / ``VSS``
   * - ``noc_segment`` top
     - 1.5%
     - 1.07% / 1.17%
     - 1.30% / 1.20%
   * - ``noc_router``
     - 1.5%
     - 0.54% / 0.57%
     - 1.06% / 1.12%
   * - ``noc_mem``
     - 1.5%
     - 0.50% / 0.40%
     - 0.89% / 0.73%
   * - automotive ``noc_segment`` top
     - 1.5%
     - 1.07% / 1.17%
     - 1.30%
   * - automotive ``noc_router``
     - 1.5%
     - 0.54% / 0.57%
     - 1.12%
   * - automotive ``noc_mem``
     - 1.5%
     - 0.50% / 0.40%
     - 0.89%

Figures are static drop in percent of 0.7 V at TT, from run 010 for the base
and run 013 for the automotive revision, whose own check gives the worse rail
only. The sign-off
figures rest on the sign-off command's own power, which takes the register
file's from the kit's Liberty view (about 2.7 mW each at 1 GHz). The last column
is our own IR check on the full-load activity, which gives each register file the
1.2 mW of the specification and drew 172 mW for the whole segment. The worst partition figure and the top's figure add to
2.4% with 1.2 mW per register file, within the 3%.

Automotive revision
-------------------

The automotive revision keeps the base's outline, pins, partition placement,
clock tree, macros, port budgets and straps, so its LEF pins and every placement
fact above carry over. Its SDC adds 10 ps of hold uncertainty to every clock and
holds signals to 90 ps of transition. Its netlist, Liberty views, SPEF and GDS
differ from the base where the ECO added or resized cells, and it is signed off
again at every level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (run 010)
     - Automotive revision
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Signal transition limit
     - 120 ps
     - 90 ps
   * - Pins over 90 ps of transition at SS
     - router 13, memory partition 2, top 8 nets
     - none
   * - Worst setup slack at SS
     - router +17.9 ps, memory partition +23.8 ps, top +11.3 ps
     - router +21.1 ps, memory partition +26.9 ps, top +16.4 ps
   * - Worst hold slack at FF
     - router +5.0 ps, memory partition +8.4 ps, top +12.3 ps
     - router +3.5 ps, memory partition +4.0 ps, top +7.2 ps

The automotive figures are run 013's, in which every level of both revisions is
signed off (the closure note).
