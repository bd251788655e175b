Run 011: the automotive revision by ECO
=======================================

The automotive derivative tightens two targets of the base: hold uncertainty goes
from 5 to 10 ps on every clock in both modes, and signals must switch within 90 ps
in place of 120 ps (clock pins stay at 70 ps). Everything else holds, and the
clock tree, macros, pins and outline are frozen. We made it as a scripted stage,
``eco/eco.tcl``, on a copy of each level's routed base (``finish.odb`` of run 010),
partitions first. The base's own finish, stream and abstract steps then give the
revision's fill, netlist, GDS and partition views, and the top's ECO reads the
partitions' ECO views. ``make layout-eco-noc_segment`` runs the whole chain, and
``make signoff`` builds and signs off both revisions.

Margin of the base
------------------

Run 010's layouts, read with the revision's constraints (``make eco-margin-LEVEL``),
had 13, 2 and 8 nets over 90 ps at SS (router, memory partition, top), and one
hold endpoint under 5 ps at FF, the router's memory-input clock gate in shift
mode. The ECO stage's own timing, with both corners' parasitics read from one
extraction, gives the starting point below.

The stage
---------

Fill is taken out first and put back by the finish step. The repairs then run on
extracted wires, in this order: ``repair_design`` against the 90 ps limit with 5%
in hand, hold repair to 5 ps over the new uncertainty, and setup repair, which
found nothing to do. Every start cell that kept its master is locked while the
new and resized cells are legalized, so only those move. The wires of every net
at a changed cell are taken up and routed again, and nothing else is touched.

Two things needed a second look in the first runs of the memory partition.

- Hold repair took ``HB3`` and ``HB4`` delay cells onto input ports, whose hold
  paths have a 600 ps setup budget. Each of those adds over 100 ps at SS, and the
  worst ``noc_clk`` slack fell from +21.7 to +15.6 ps. The ECO now frees only
  ``HB1`` and ``HB2``, and hold repair may spend setup slack only down to the
  highest of the clocks' base worst slacks, so that no clock's worst slack falls
  below its own base figure by the repair.
- The rerouted wires' load still moved the worst paths by a few tenths of a
  picosecond (``noc_clk`` +21.66 to +21.54 ps, ``mc_clk`` +105.47 to +105.16 ps),
  also where no cell of the path changed: the capture clock of the worst path
  arrived 0.1 ps earlier. A clock whose worst slack ends within 0.5 ps of its base
  figure gets cells on its late paths swapped from the regular to the low
  threshold voltage. The twins share footprint and pins, so nothing moves or is
  routed again. A swap that leaves a hold path through the cell under 10 ps is
  taken back, and delay cells may be swapped on that condition.

The stage fails when a clock's worst or total setup slack ends below the base's.

A third came from the top's partial sign-off run. Its ``electrical`` check
failed on 8 pins at SS, 90.7 to 103.8 ps, which the stage had counted as clean::

  fail slew/func/SS: 8 pins over; worst load_slew24045/A 0.1038 ns (at most 0.09), load_slew24048/A 0.1022 ns (at most 0.09)

They lie on buffer chains behind partition outputs that are tied inside the
partition. The flow holds such outputs at their value by case analysis, so no
transition reaches those nets, while sign-off reads only the SDC. The ECO stage
now takes that case analysis off before its repairs, which then found 30 slew
misses at the top where they had found 19, and mended them all. The partitions
have no such outputs, and their results did not change.

Results of the stage
--------------------

Flow figures of the stage's own timing (SS setup, FF hold at 10 ps uncertainty,
extracted wires); the sign-off figures are below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added (hold)
     - Resized
     - Moved
     - Nets rerouted
     - Swapped to LVT
     - Slew misses before, after
     - Hold worst before, after (ps)
     - ``noc_clk`` worst before, after (ps)
   * - ``noc_router``
     - 642 (639)
     - 35
     - 7
     - 1,350
     - 13
     - 26, 0
     - +4.75, +8.38
     - +12.17, +12.69
   * - ``noc_mem``
     - 958 (953)
     - 22
     - 1
     - 1,955
     - 14
     - 12, 0
     - +3.75, +3.52
     - +21.66, +22.42
   * - ``noc_segment``
     - 1,405 (1,375)
     - 94
     - 0
     - 2,966
     - 2
     - 30, 0
     - +9.38, +9.04
     - +13.10, +13.41

Nearly all added cells are ``HB1xp67`` delay cells. The layout tool's hold repair
pads endpoints that meet hold narrowly whenever hold repair runs with a margin of zero
or more, which is why the top, where no endpoint was under the margin, still got
1,375 of them (1.15% of its cell area). The memory partition's hold worst stays at
+3.5 ps because hold repair stops where a path's setup slack would fall under the
guard. The other clocks ended no worse than their base figures (router
``fab_clk`` +118.4 to +164.0 ps, memory partition ``mc_clk`` +105.5 to +126.1 ps,
top ``fab_clk`` +561.7 to +564.8 ps and ``mc_clk`` +151.8 ps). Detailed routing
left no marker at any level, and the partitions' LEF files came out byte for byte
equal to the base's.

Equivalence and own checks
--------------------------

The ECO netlists of all three levels were proved equal to the RTL by the
equivalence checker (``make equiv-eco-LEVEL``, scan enable held at 0, from reset).
The own checks on these layouts, from ``make checks-eco-...`` with the partial
sign-off runs below:

.. list-table::
   :header-rows: 1

   * - Check
     - ``noc_router``
     - ``noc_mem``
     - ``noc_segment``
     - Limit
   * - Cells moved
     - 7 of 53,680 (0.01%)
     - 1 of 40,437 (0.00%)
     - 0 of 52,816
     - 2%
   * - Macros moved
     - 0 of 17
     - 0 of 8
     - 0 of 5
     - 0
   * - SLVT share
     - 0.01%
     - 0.02%
     - 0.00%
     - 28%
   * - Hold-cell area
     - 4.41%
     - 4.22%
     - 9.31%
     - under 10%

Partial sign-off runs on these layouts
--------------------------------------

Before the release run we ran the revision's configurations with ``--only`` to
try them and to record their main figures (``--record``) into runs/signoff.csv,
which the record check of a whole run compares with. ``frozen``, ``slack``,
``electrical``, ``drc``, ``lvs``, ``grid``, ``macros``, ``ir`` and ``gatesim``
passed at both partitions. The top's power figure was recorded with the
partitions' ``--only`` reports in place of whole ones, since a whole run of the
partitions had not been made yet.

.. include:: excerpts/011-eco-partial.txt

The top's setup against the base
--------------------------------

In the release run the automotive top failed two items, and it is not signed
off. Its worst setup at SS in the functional mode is +10.09 ps against the
base's +11.33 ps, below the goal by 1.24 ps, and one pin is over the 90 ps
transition limit::

  fail slew/func/SS: 1 pins over; worst load_slew23813/A 0.09066 ns (at most 0.09)

The slew miss is the last of the eight pins of the partial run above. The
stage's own timing reads it under the 85.5 ps that its 5% margin aims at, and
sign-off's extraction puts it 0.66 ps over the limit. A wider margin at the top
would take it.

Its worst path runs from the top's ``scan_in[27]`` pin into router 2's
``scan_in[1]``, three buffers at the top that are already of the low threshold
voltage. The top's part of the path is the base's to the picosecond. What
changed is the router's timing view, whose setup time at ``scan_in[1]`` rose by
1.2 ps: the router's ECO rerouted the clock leaf of the register behind that pin,
because the hold repair had nudged a register on the same leaf by one site
(``u_output_outer.tx_data_q[0]``, 54 nm), and the leaf now reaches
``tx_data_q[10]`` 1.16 ps earlier (223.88 against 222.72 ps at SS, sign-off's
parasitics). The ECO stage's own timing of the top starts from the partitions'
ECO views, so it counts that change into its base and does not see it as a
loss.

Two more repairs were tried on run 010's layouts before the release run had
ended, and both were taken out again:

- Every port path of a level kept to its base slack by low-threshold swaps.
  That swapped 2,072 cells in the router and 5,698 at the top, halved the
  router view's setup time at ``scan_in[1]`` (about 120 to 60 ps), and left
  the top's worst ``mc_clk`` setup at +116.2 ps in the stage's own timing,
  against +151.8 ps in the released ECO. It moved the problem and cost leakage.
- Every register that the repairs nudged put back on its base site, with only
  new and resized cells legalized around it. The router's finish step then
  failed its placement check on an overlap (DPL-0033).

A next attempt would keep clock sinks where they are during the repairs
themselves, and time the top's ECO against the base with the base's partition
views, so that a change in a partition's view shows as a loss at the top.

Release run
-----------

One ``make -j3 signoff SIGNOFF_JOBS=14 FLOW_THREADS=5 ECO_THREADS=5`` from a
clean clone of 6f70e02 rebuilt both revisions of every level in about eight
minutes, the base's layouts byte for byte equal to run 010's and the ECO's equal
to the ones above, and then signed off the six configurations one at a time.
The base levels, whose pending rows are none, ran with ``--release``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Minutes
   * - ``noc_router``
     - SIGNOFF PASS (release), 29 checks
     - 29
   * - ``noc_mem``
     - SIGNOFF PASS (release), 29 checks
     - 25
   * - ``noc_router-eco``
     - SIGNOFF PASS, 30 checks
     - 23
   * - ``noc_mem-eco``
     - SIGNOFF PASS, 30 checks
     - 18
   * - ``noc_segment``
     - SIGNOFF PASS (release), 30 checks
     - 47
   * - ``noc_segment-eco``
     - SIGNOFF FAIL, 28 of 31 passed (electrical, goals, record)
     - 56

.. include:: excerpts/011-release-signoff.txt

The equivalence checker proved the three ECO netlists equal to the RTL beside
the runs. The own checks of both revisions followed (``make checks``,
``make checks-eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base (router, memory partition, top)
     - Automotive (router, memory partition, top)
   * - SLVT share
     - 0.01%, 0.02%, 0.00%
     - 0.01%, 0.02%, 0.00%
   * - Hold-cell area
     - 3.92%, 3.49%, 8.16%
     - 4.41%, 4.22%, 9.31%
   * - Idle power
     - 7.21%, 12.22%, 13.26%
     - 7.20%, 12.20%, 13.25%
   * - IR drop at 1.2 mW per macro
     - 1.12%, 0.89%, 1.30%
     - 1.12%, 0.89%, 1.30%
   * - Cells moved, macros moved
     -
     - 7, 1, 0 cells; no macro
   * - Flat setup, hold (ps)
     - +28.71, +9.16
     - +28.18, +5.07
   * - Flat ``noc_clk`` skew, SS and FF (ps)
     - 74.1, 36.4
     - 74.1, 36.3

The base's figures, utilization, channels, scan shift and reset included, are
run 010's. The ECO's own setup check fails where the sign-off goal does, and
more finely: the functional mode passes for every clock of both partitions,
while the shift mode's ``noc_clk`` at the router (-0.26 ps) and ``mc_clk`` at the
memory partition (-0.01 ps) fall short, as do the top's ``noc_clk`` (-1.24 ps
functional, -1.15 ps shift) and ``fab_clk`` (-10.24 and -10.38 ps, with over
570 ps of slack left). In the partitions the port budgets count from the
register nearest the mean clock arrival, and that register moved. At the top the
cause is the partitions' views, as above. ``make -j4 handoff`` then wrote the
views of both revisions (66 files) with their manifest.
