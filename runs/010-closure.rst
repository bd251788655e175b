Run 010: closure of run 009's misses, by class
==============================================

Run 009 left the router's run OPEN on its own mutant draw and the top's OPEN on
its drop, one gate-level run and its check of the levels, with five misses of
the project's own checks beside them. This run took them one class at a time,
rebuilt every level from synthesis in an empty build folder, and signed off
each level whole, the partitions first: the router and the memory partition at
2cf0ed4, the top at 316bfe5 (the commits between change only the pending list,
records and pictures). The records of the classes done apart are
runs/010-function.rst, runs/010-router-bench.rst, runs/010-router-macros.rst,
runs/010-idle-power.rst and runs/010-top-rtl.rst. This record holds the layout,
the power grid, the timing across the hierarchy and the whole runs.

RTL changes, each with its report as the reason: the router's configuration and
link input registers got clock gates of their own (the idle-power check, run
009, f44a030), and the top got an ``mc_clk`` register slice on the controller
port's commands and read data (the flat timing check, run 009, 9b03871). The top's
root clock gates were built, laid out, and taken out again (ef5f32a,
runs/010-top-rtl.rst).

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Hold cells (area)
     - Markers
   * - ``noc_router``
     - 50,428
     - 157.464 x 128.000
     - +12.2
     - +9.8
     - 3.92%
     - 0
   * - ``noc_mem``
     - 37,725
     - 120.582 x 128.000
     - +21.7
     - +8.8
     - 3.49%
     - 0
   * - ``noc_segment``
     - 45,442 own
     - 821.838 x 151.800
     - +14.2
     - +14.4
     - 8.16%
     - 0

Slack is the flow's own figure after the finish, on its extraction. Cells count
the standard cells without fill, taps and macros.

Power grid and drop
-------------------

Run 009's top read 6.16% (VDD) and 6.26% (VSS) at sign-off against 1.5%. The
analysis draws a partition's current at the middle of each shape of its supply
pins, and the abstract gave each M6 strap as one shape, so the V6 stack nearest
the middle of a router's strap carried most of it (13.8 mA through six cuts at
router 2). The third attempt that run 009 named cuts each supply pin of a
partition's abstract into tiles about 5.4 um long (``flow/pin_tiles.py``), with
no tile edge under a top M7 strap that joins the pin in any placed copy. On run
009's own layout, with only the abstracts changed, the sign-off's ``ir`` read::

   fail drop/VDD: 1.6941 % (at most 1.5), 11.9 mV at output13888 (0.27, 126.9)

and passed VSS. The worst point had moved to a port buffer at the die's west
end, 10.5 um of rail from the nearest VDD strap (the east end had the same for
VSS, 6.4 um). A pair of M5 straps now stands 1.8 um inside each end. The
memory partition's straps went from 10.8 to 7.2 um apart, as the router's.
doc/plan.rst, Power, derives the top's M7 straps (0.544 um every 10.8 um) from
the segment's current.

.. list-table::
   :header-rows: 1

   * - Drop
     - Run 009
     - Run 010
   * - sign-off, router
     - 0.74%
     - 0.57%
   * - sign-off, memory partition
     - 1.36%
     - 0.50%
   * - sign-off, top, VDD / VSS
     - 6.16% / 6.26%
     - 1.07% / 1.17%
   * - own check at 1.2 mW per macro, router
     - 0.99%
     - 1.12%
   * - own check at 1.2 mW per macro, memory partition
     - 2.26%
     - 0.89%
   * - own check at 1.2 mW per macro, top
     - 3.99%
     - 1.30%

The router's own figure rose because its gated registers moved power from the
free-running tree into logic near the macros; it still passes.

Timing across the hierarchy
---------------------------

Run 009's flat timing missed setup by 20.6 ps at two endpoints, from
``mc_wdata_ready`` through the top's input buffer and two hold cells into the
memory partition's write buffers. The top had no ``mc_clk`` register, so its
sign-off counted the ``mc_`` budgets from the bare clock and asked for hold
padding at the pin, while flat timing counted them from the memory partition's
registers. Two ways were open: a top register stage on the controller port, or
budgets counted from the partition view's clock arrival at all three places.
Run 009 had tried the second in the flow (71d07fb) and the sign-off then failed
hold at 268 endpoints, so we chose the first, which also gives the top
registers of its own at its port. The command and read data channels are
registered in the top; write data passes straight through, because a slice
there acknowledges a write before the controller has its line
(runs/010-top-rtl.rst).

The flat check on run 010's final netlists and extracted parasitics::

   flat timing func SS setup: WNS 28.71 ps, TNS 0.00 ps, 0 failing endpoints, limit 0 ps, clocks propagated: PASS
   flat timing func FF hold: WNS 9.16 ps, TNS 0.00 ps, 0 failing endpoints, limit 0 ps, clocks propagated: PASS
   flat skew noc_clk SS: spread 74.1 ps over 44081 registers, limit 100 ps: PASS
   flat skew noc_clk FF: spread 36.4 ps over 44081 registers, limit 100 ps: PASS

The top's sign-off now counts the ``mc_`` budgets from its own slice
registers, and no longer asks for delay cells at the pins. Run 009's path from
``mc_wdata_ready`` now runs through the top's input buffer and one gate into
the memory partition, where that partition's own input budget placed a delay
cell, as design review finding DR-9 asks. Flat timing still counts the budget
from the mean of every ``mc_clk`` register (320 ps at SS, against 273 ps at the
memory partition's), and the worst ``mc_`` path there keeps 126.5 ps. The top's
hold-cell area fell from 9.2% to 8.16%.

The flat check also read only the first 1,000 of the 1,022 drivers that the
annotation report named, behind an override. It now asks every leaf output and
input port for its parasitics and compares the count with the report's
(293,704 drivers read on run 009's data, 1,022 tie or unloaded without a wire),
and the override is gone.

Idle power
----------

The router's idle power was 3.72 mW whatever the load, 2.08 mW of it in 2,208
registers on the free-running ``noc_clk`` and 0.98 mW in the tree ahead of the
gates (runs/010-idle-power.rst, with the breakdown by level, clock and part).
Its configuration registers and link input registers now have gates of their
own, and it idles at 1.83 mW. The top's root gates could not be timed
(runs/010-top-rtl.rst), so the top keeps its local gates.

.. list-table::
   :header-rows: 1

   * - Idle against full load
     - Run 009
     - Run 010
   * - router (router 1, workload)
     - 14.1%
     - 7.21%
   * - memory partition (full-load run)
     - 12.6%
     - 12.22%
   * - segment (full-load run)
     - 19.4%
     - 13.26%

Sizes
-----

Every level stays over the first estimate, and the plan now gives the measured
counts beside it (doc/plan.rst, Partitioning). Nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Routed
   * - ``noc_router``
     - 22,000
     - 36,968
     - 50,428
   * - ``noc_mem``
     - 18,000
     - 24,908
     - 37,725
   * - ``noc_segment``, own cells
     - 13,000
     - 23,515
     - 45,442
   * - segment as placed
     - 119,000
     - 196,295
     - 284,879

Routed counts leave out taps, fill and macros. Of the router's 13,460 cells
added in layout, 6,794 are repair buffers, 3,953 hold cells, 976 port buffers
and 424 clock buffers; of the top's 21,927, 10,189 repair buffers on its long
channel wires, 6,232 hold cells, 3,971 port buffers and 808 clock buffers. The
counts come from the finished DEFs of this run, by instance name and master.

Margin for the ECO revision
---------------------------

``make eco-margin-LEVEL`` lists, on each level's signed-off layout, the signal
nets over 90 ps of slew at SS and the hold endpoints at FF with less than 5 ps of
slack, which the revision's 10 ps of hold uncertainty would break.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over 90 ps, SS (func, shift)
     - Hold endpoints under 5 ps, FF (func, shift)
   * - ``noc_router``
     - 13, 13
     - 0, 1
   * - ``noc_mem``
     - 2, 2
     - 0, 0
   * - ``noc_segment``
     - 8, 8
     - 0, 0

The nets are the reports' ``eco_margin_MODE_slew.txt`` lists under
build/checks/LEVEL/. Setup margin for the revision's repairs: the router signs
off at +17.9 ps at SS, the memory partition at +23.8 ps and the top at
+11.3 ps. The router's one shift-mode endpoint and its +5.0 ps of hold at FF
leave the least room; the revision's hold repair lands there first.

Whole runs
----------

Each level was signed off whole, with ``--record``, the partitions first. The
command's summaries are in runs/excerpts/010-noc_router.txt,
runs/excerpts/010-noc_mem.txt and runs/excerpts/010-noc_segment.txt.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup / hold at sign-off (ps)
     - Drop
     - Mutants (all, control)
     - Time, jobs
   * - ``noc_router``
     - 2cf0ed4
     - SIGNOFF PASS, 28 checks
     - +17.9 / +5.0
     - 0.57%
     - 27 of 30, 18 of 20
     - 22 min, 6
   * - ``noc_mem``
     - 2cf0ed4
     - SIGNOFF PASS, 28 checks
     - +23.8 / +8.4
     - 0.50%
     - 28 of 30, 16 of 20
     - 23 min, 8
   * - ``noc_segment``
     - 316bfe5
     - SIGNOFF PASS, 29 checks
     - +11.3 / +12.3
     - 1.07% / 1.17%
     - 26 of 30, 20 of 20
     - 48 min, 12

The top's gate-level check passes all 24 runs, random seed 1 on the routed
netlist included, and its check of the levels reads both partitions' PASS.
signoff/pending is empty. ``make checks`` then passed every own check on the
same layouts (scan shift and reset at every level, flat timing and skew,
utilization and channels, SLVT, hold-cell area, idle power and drop).

Reproducibility
---------------

A clean clone of cce64bb, with an empty build folder and other thread counts
(six for the partitions side by side, eight for the top), rebuilt every level
by ``make signoff``, whose whole runs gave SIGNOFF PASS at all three levels
(runs/excerpts/010-clean-signoff.txt):
each finished DEF (less its header), both partitions' LEFs and their Liberty
views came out byte for byte equal to the signed-off ones.

What was not run
----------------

- The levels were first signed off one by one from one build folder as the
  work went on. One ``make signoff`` from a clean clone of cce64bb then gave
  SIGNOFF PASS at all three levels (29, 29 and 30 checks); the own checks that it runs
  afterwards were not awaited, since they had passed on the same layouts.
- The top's setup slack at sign-off fell from +36.5 ps to +11.3 ps; the path
  was not read for this record.
- Of the self-tests, only the flat checks' were rerun (``make
  checks-flat-selftest``, eleven cases, each failing as it must, with a new
  case ``bare_driver`` for the driver count); the scan and layout checks'
  self-tests were not rerun in this run.
- The model's ``foreach`` over a selected row draws a warning from the
  four-state simulator; its reading in both simulators was not compared.
- One seed of the resets run (162) fails in the two-state simulator and is a
  listed miss; the sign-off bench runs that test at seed 1 only.
