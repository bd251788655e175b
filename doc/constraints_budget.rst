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

The functional mode holds ``scan_en`` at 0 and the shift mode at 1. The layout
flow reads the functional files with ``SCAN_EN_FREE=1``, which leaves
``scan_en`` free so that shift paths get their hold repair too. Timing views of a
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

The memory partition's controller port has no register in the top. Its data
crosses the south channel through buffers only, so its budget is the top's 500 ps
plus an estimated 40 ps of channel buffers and 30 ps of skew between the two levels'
mean ``mc_clk`` arrivals, 570 ps.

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
     - 2,900 ``noc_clk``, 5,418 ``fab_clk``
     - 4 ``noc_clk``, then 6 ``fab_clk``

Earlier builds with four VCs had 8,632 ``noc_clk`` flops in the router and
21,402 in the memory partition, which the same chains still cover. The top's
scan ports run through the four routers, the memory partition and the top's own
chains in that order. The constraints stop with an error when these lists and the
design's scan ports disagree.
