Run 018: the top's clock tree repaired on the routed layout
===========================================================

Run 017 mended the fabric adapter and signed off every level but the automotive
top, whose electrical check failed on two clock pins at the west end, and our own
flat ``noc_clk`` skew read 110.7 ps against 100 ps. This run repairs the top's
clock tree in the base's routed ECO stage, lays out both revisions of the top
again and signs them off whole. The partitions' netlists and layouts are byte
for byte those of run 017, and so are their sign-off reports. It also adds a
review run that catches a fabric port whose own reset leaves a busy slot's tag
unretired, which no run caught before.

Long clock net in the west channel
----------------------------------

The automotive top read 98.2 ps at ``u_west_tx_stage.u_flit_gate.u_icg/CLK``
and 90.9 ps at ``clkbuf_12_0__f_noc_clk/A`` at SS, against its 90 ps. Run 017
took the lift buffer (a BUFx4 where the tree had a BUFx12f) for the cause. We
gave the lift buffers their driver's cell, and the two pins read exactly as
before, so that was not it.

Both pins hang on ``clknet_leaf_8_noc_clk``, whose BUFx12f stands at the foot of
the west channel (11.9, 11.1 um) and drives two buffers beside it and two loads
100 and 130 um up the channel. The slew hardly changes from SS to FF (98.2 and
95.3 ps), so the wire sets it. The tree builder had estimated the net at 50 ps.

The routed ECO stage now gives a clock net whose load reads over 75 ps on the
stage's extraction (``clock_repeat_slew``) a repeater of its driver's cell. Two
nets qualify, this one and ``clknet_12_19__f_noc_clk`` (Clock transition,
below). Here the first try put the repeater halfway,
over router 0, and the legalizer took it back to the channel's foot. Moved out
of the block to the channel, halfway up, its own input read 106 ps, since router
0's abstract blocks M6 beside the channel and the input wire went up to the
router's top edge and back down. Beside the loads, the input wire runs straight
up once and the loads hang on a short net.

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_8_noc_clk``, worst pin at SS (sign-off's extraction)
     - Slew
   * - run 017, no repeater
     - 98.2 ps at ``u_west_tx_stage.u_flit_gate.u_icg/CLK``
   * - repeater halfway, moved to the channel
     - 106.5 ps at the repeater's input
   * - repeater beside the loads (this run)
     - 66.1 ps at the repeater's input, the clock gate 21.8 ps (flow's extraction)

Flat skew
---------

The top's tree clocked router 0 and the memory partition 20 to 30 ps earlier
than the other partitions and the top's own registers. Each partition now writes
its clock latency from each clock port to its registers with its abstract, and
the routed ECO stage lifts a partition's clock pin by tree buffers while its
registers would start more than 85 ps (``clock_lift_flat``) before the latest
register of the segment. The memory partition and routers 0 and 1 got one
buffer each, of 26 to 28 ps.

.. list-table::
   :header-rows: 1

   * - Flat ``noc_clk`` at SS (own check, sign-off parasitics)
     - Run 017
     - Run 018
   * - spread over 44,025 registers
     - 110.7 ps
     - 91.6 ps
   * - router 0's registers
     - 446.4 to 462.9 ps
     - 470.0 to 486.5 ps
   * - memory partition's registers
     - 451.8 to 470.7 ps
     - 475.8 to 494.7 ps
   * - the top's own registers
     - 484.9 to 557.1 ps
     - 465.5 to 557.1 ps
   * - spread at FF
     - 81.4 ps
     - 65.1 ps

The earliest register is now one of the top's own, in the west ingress. Flat
timing holds: setup +14.8 ps at SS and hold +7.5 ps at FF.

Automotive ECO on the new top
-----------------------------

On the new base the automotive top's repairs needed no hold cell and lost
0.02 ps of ``noc_clk`` setup on a scan input path into router 2 whose two
buffers were low-threshold already, and the stage stopped, as it must. A clock
that the low-threshold twins leave short now has its worst endpoint repaired as
the endpoint targets are, with super-low twins where the mode allows them. One
cell was swapped for ``noc_clk``, which ends at +16.2 ps against +12.1 ps at the
start on the final base (the stage's own timing). The ECO added 52 buffers for
slew and resized 50 cells. The partitions never reach the new step, and their ECO layouts are
unchanged.

Tag wrap after a fabric reset
-----------------------------

The new review run ``retire_tag_wrap`` holds the answer to a read on slot 4 of
fab2, retires its tag with ``fab_rst_n`` and clears the network side with
``noc_rst_n``, then sends reads until the port's kept tag counter has come round
all 8,192 tags (about 41,000 cycles, inside the 65,536-cycle drain time at
``FAB_TIMEOUT`` 16). It releases the held answer as the tag comes round. It
passes on the RTL in both simulators (seeds 1 to 30 in the two-state build) and
joins the regression in CI. On a copy of the adapter whose slot 4 of router 2 is
not retired when busy at ``fab_rst_n``, the run fails in both simulators::

    ERROR 41902000: fab2 sent tag 4 again 41134 cycles after fab_rst_n retired it, within the drain time of 65536 cycles
    ERROR 42044000: read answered with another read's data: port 2 read id 15 addr 100048ffc0 len 1 (tag 4) answered OKAY before the west memory sent its own

That mutation is the segment's control survivor 99 of sign-off's draw. The
sign-off bench already has its twelve runs, and the new one is not among them,
so sign-off still lists it as a survivor. The run leaves unchecked that the held
read itself was answered SLVERR, since the bench's fabric master is reset with
the port and drops it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - Notes
   * - ``noc_segment``
     - SIGNOFF PASS with ``--release``, 30 checks
     - +11.2 ps (shift +2,749.1 ps)
     - +7.5 ps
     - port registers within 37.5 ps (SS) and 40.6 ps (FF) of their mean; drop 1.09% and 1.19%
   * - ``noc_segment-eco``
     - SIGNOFF PASS, 31 checks
     - +18.1 ps (shift +3,122.7 ps)
     - +2.6 ps
     - no cell moved; worst signal 84.2 ps against 90 ps; drop 1.06% and 1.19%

The router, the memory partition and their automotive revisions keep run 017's
verdicts, on the same layouts. Record runs (slack, size, placement, routing,
power) of both tops renewed their rows in runs/signoff.csv before the whole
runs. Excerpts: runs/excerpts/018-signoff.txt.

Our own checks
--------------

``make checks`` and ``make checks-eco`` ran on the final layouts with sign-off's
parasitics, and all pass:

.. list-table::
   :header-rows: 1

   * - Check, top
     - Base
     - Automotive
   * - flat setup SS, hold FF, shift setup
     - +14.8, +7.5, +2,470.1 ps
     - +20.8, +2.6, +2,843.8 ps
   * - flat ``noc_clk`` skew SS, FF
     - 91.6, 65.1 ps
     - 91.9, 65.1 ps
   * - hold-cell area, SLVT share
     - 9.54%, 0.00%
     - 9.53%, 0.01%
   * - idle power of the segment, IR drop at 1.2 mW per macro
     - 13.33%, 1.22%
     - 13.31%, 1.22%
   * - clock transition at SS (limit 70 ps)
     - 66.1 ps, none of 9,778 pins over
     - 66.1 ps, the same pin
   * - setup of each clock and mode against the base
     - not judged (the base is the reference)
     - every clock at or above the base's, ``noc_clk`` +18.07 ps against +11.20 ps

The clock transition check is new in this run (doc/checks.rst). The constraints
hold every clock to 70 ps, and the layout tool applies that limit, but sign-off's
``electrical`` check held the top's clock tree pins to the signal limit, so no
check judged them before. In run 017 the west channel's clock gate had read
98.2 ps, over this limit too, unseen. The router reads 49.0 ps and the memory
partition 58.9 ps (59.4 ps in its automotive revision).

On the first layouts of this run the top failed at one pin: the input of the
repeater on ``clknet_12_19__f_noc_clk``, at 88.0 ps. The net's driver stands in
the channel between routers 2 and 3 at mid-height, with one load at each end.
Its route climbed to the north channel and came back down along router 2's
edge, where the partition's abstract blocks M6, so the south load hung on about
200 um of wire, and a repeater beside that load left the wire as it was. We
tried other places on a copy of the routed stage:

.. list-table::
   :header-rows: 1

   * - Repeater of ``clknet_12_19__f_noc_clk``
     - Its input at SS (flow's extraction)
   * - beside the south load (first layouts)
     - 90.3 ps (88.0 ps on sign-off's)
   * - below the driver, in the south channel
     - 93.1 ps, the route still went round the north
   * - beside the load, both drivers upsized to BUFx16f
     - 85.4 ps
   * - beside the driver, in the middle of the channel
     - 26.5 ps, its output 28.6 ps
   * - in the north channel above the load
     - 32.3 ps

A single slow load now gets its repeater beside the driver in the middle of the
channel, and several keep it at their centre. On the final layouts no clock pin
of the top is over 66.1 ps at SS, the west repeater's input, in either revision.

Scan shift and reset pass on the new netlists (89 chains of the top, longest
903), and ``make handoff`` rebuilt the top's views of both revisions and read
their four SDC files back with the same timing. The partitions' views and
readbacks are run 017's. The automotive top's netlist is proved equivalent to
the RTL (``make equiv-eco-noc_segment``).

Not done
--------

The clock transition check runs at SS alone. The first layouts of this run,
with the 88.0 ps pin, were signed off whole too (base SIGNOFF PASS with
``--release``, automotive SIGNOFF PASS) and then replaced; their figures are not
kept here. The tag-wrap run is not among sign-off's
bench runs, so sign-off's mutant figures are unchanged. The partitions were not
laid out again.
