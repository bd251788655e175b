Run 012: the automotive revision's ECO, third approach, and release run
=======================================================================

Run 011 left the automotive top short of its setup goal by 1.24 ps and one pin
0.66 ps over the 90 ps transition limit, and the own check of each clock's setup
against the base short at both partitions' shift mode and at the top
(runs/011-eco.rst). This run changes the ECO stage in four ways and signs off
both revisions again from one clean ``make signoff``. Two approaches had been
tried and taken out in run 011; this is the third.

Where the moves came from
-------------------------

The stage was run on run 010's routed router with the cells' places compared
after each step. Every one of run 011's seven moved cells, the register
``u_output_outer.tx_data_q[0]`` among them, had moved already in
``repair_design``: the repair legalizes each buffer that it inserts and shoves
the neighbours aside, before any of our own locking takes effect. A moved
register is a moved clock sink, so its clock leaf was taken up and routed again,
and that leaf reached ``tx_data_q[10]`` 1.16 ps earlier.

Changes to the stage
--------------------

- The clock tree stays as built. Before any repair, every register, every macro
  and every cell with a pin on a clock net is locked in place and kept from
  resizing. The stage stops if a clock net is among the nets that it routes
  again. Other cells may still be nudged by the repairs' legalization: four in
  the router and one in the memory partition, all buffers.
- Setup targets come from a session of their own on the routed base
  (``eco/targets.tcl``), with the revision's constraints and, at the top, the
  base's partition views. The top's ECO so sees what the partitions' ECOs cost the
  paths that cross into them: its ``fab_clk`` worst read +561.7 ps with the ECO
  views against +578.3 ps with the base's, and three low-threshold swaps brought
  it to +578.5 ps.
- Every endpoint within 3 ps of its clock's worst slack in the base is brought to
  0.5 ps above its base slack, a cell at a time, the slowest stage first. A first
  try held each only to its base slack; sign-off then read the router's worst
  path 0.02 ps under the base (+17.843 against +17.866 ps), with the same cells
  and delays on the data path, while the capture clock's nets read up to 0.01 fF
  apart beside the rerouted nets.
- Hold repair runs only where an endpoint lies within the 5 ps margin. The
  layout tool pads every narrowly met endpoint whenever hold repair runs, which
  gave the top 1,375 delay cells in run 011 with no endpoint under its margin;
  the top now gets none. The top's slew margin is 10%, in place of 5%.

The stage's three new guards were each seen to stop it on a bad input, run by
hand on the router's base with the stage's own scripts: a line of the targets
file that is neither a clock nor an endpoint (``FLOW-ERROR: unreadable line``),
an endpoint that the design lacks (``FLOW-ERROR: 1 endpoints of the targets are
not in the design``), and a copy of the stage with the registers and clock cells
left free, which moved seven cells as run 011 had and stopped on the first
clock net among the touched ones (``FLOW-ERROR: the ECO touched clock net
clknet_leaf_30__10670_``). These runs are not part of a make target.

The sign-off configurations now keep ``placement`` in ``[frozen]`` as well,
excepting by name the cells that the repairs nudged (none at the top), so that
sign-off holds the macros' and partitions' places, and the three
``frozen:macros`` rows of signoff/pending are gone. ``make eco-configs``
regenerates the configurations from the base's runs and the stage's changes.

Stage figures
-------------

The stage's own timing, ps, at SS with both corners extracted:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added (hold), resized, moved
     - Setup worst, target and end (ps)
     - Swapped to LVT
     - Hold worst at end (ps)
   * - ``noc_router``
     - 642 (639), 35, 4
     - ``noc_clk`` 12.15 to 15.67, ``fab_clk`` 118.35 to 163.92
     - 28 (13 on the worst paths, 15 for endpoints)
     - 8.38
   * - ``noc_mem``
     - 958 (953), 22, 1
     - ``noc_clk`` 21.65 to 24.47, ``mc_clk`` 105.44 to 126.12
     - 23 (14, 9)
     - 3.57
   * - ``noc_segment``
     - 54 (0), 50, 0
     - ``noc_clk`` 14.24 to 14.45, ``fab_clk`` 578.31 to 578.47, ``mc_clk`` 110.97 to 151.80
     - 5 (3, 2)
     - 9.38

Partition views
---------------

The partitions' timing views are written one corner a session, from an SDC
without a driving cell on the clock port (``flow/abstract.tcl``, ``NOC_VIEWS``),
for the base and the ECO alike. Read again for this run, the router's base views
give ``outer_tx_flit[0]`` a clock-to-output of 535 and 588 ps at SS, 378 and
402 ps at TT and 288 and 298 ps at FF (fall and rise, largest table entry), so
the fast view does not carry the slow corner's delays. The largest table entries
of the ECO's views differ from the base's by a few picoseconds at nearly every
input constraint. That comes with the revision's 90 ps transition limit: a view
written from the base's layout with the revision's SDC shows the same difference,
and one written with only the hold uncertainty changed shows none. How the limit
enters the tables was not looked into; sign-off times the top with these views.

Partial sign-off runs
---------------------

Before the release run, the revision's three configurations ran with
``--only frozen,electrical,slack,goals,placement,routing,power --record`` on
these layouts, built from the same scripts in a scratch checkout, to try them and
to record their main figures into runs/signoff.csv. Every check passed; the top's
goals check could not judge the two locked bench figures, which a partial run
does not measure. Sign-off counts a partition's power into the top's only from a
whole run of the partition, so the top's partial power run gave its own cells
alone (9.01 mW); its recorded figure was put together from that and the
partitions' recorded figures (4 x 59.984 + 28.900 + 9.011 = 277.847 mW), and the
release run's record check compared it.

.. include:: excerpts/012-eco-partial.txt

Our own setup check of each clock then ran on the same layouts, with the
partial runs' parasitics. It passed every clock of both modes at both
partitions and the top's functional mode, and missed at the top's shift-mode
``noc_clk`` by 0.11 ps (+5,511.12 against +5,511.23 ps), on the path from
``scan_in[27]`` into router 2's ``scan_in[1]``. The top's cells on that path are
the base's, of the low threshold voltage already, with the same delays to the
tenth of a femtosecond. What moved is the clock: the input budget counts from
a register's clock arrival, which read 0.19 ps later (498.10 against 498.29 ps),
and router 2's clock pin 0.08 ps later. The ECO times the functional mode only,
so no target covered it. It stays a listed miss of the own check.

Release run
-----------

One ``make -j3 signoff SIGNOFF_JOBS=14 FLOW_THREADS=5 ECO_THREADS=5`` from a
clean clone of 6ef12b2 rebuilt both revisions of every level in eight minutes,
the base's routed DEFs byte for byte run 010's and the ECO's equal to the ones
above, and signed off the six configurations one at a time. The base levels,
which have no pending rows, ran with ``--release``; the automotive levels, whose
three ``tool:`` rows stay, without.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Minutes
   * - ``noc_router``
     - SIGNOFF PASS (release), 29 checks
     - 20
   * - ``noc_mem``
     - SIGNOFF PASS (release), 29 checks
     - 21
   * - ``noc_router-eco``
     - SIGNOFF PASS, 30 checks
     - 19
   * - ``noc_mem-eco``
     - SIGNOFF PASS, 30 checks
     - 17
   * - ``noc_segment``
     - SIGNOFF PASS (release), 30 checks
     - 50
   * - ``noc_segment-eco``
     - SIGNOFF PASS, 31 checks
     - 52

.. include:: excerpts/012-release-signoff.txt

The automotive levels' setup at SS against the base, as sign-off gives it: the
functional mode +21.06, +26.88 and +12.03 ps against +17.87, +23.80 and +11.33 ps,
the shift mode +5,276, +5,451 and +5,404 ps against +5,231, +5,432 and +5,363 ps.
Hold at FF is +3.5, +4.0 and +7.2 ps at 10 ps of uncertainty. No pin is over
90 ps. The equivalence checker proved the three ECO netlists equal to the RTL
beside the runs. The own checks of both revisions followed (``make checks``,
``make checks-eco``), and ``make signoff`` ended with the one miss above:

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
     - 4.41%, 4.22%, 8.16%
   * - Idle power
     - 7.21%, 12.22%, 13.26%
     - 7.20%, 12.20%, 13.25%
   * - IR drop at 1.2 mW per macro
     - 1.12%, 0.89%, 1.30%
     - 1.12%, 0.89%, 1.30%
   * - Cells moved, macros moved
     -
     - 4, 1, 0 cells; no macro
   * - SS setup of each mode and clock against the base
     -
     - every clock passes but the top's shift-mode ``noc_clk``, -0.11 ps
   * - Flat setup, hold (ps)
     - +28.71, +9.16
     - +29.09, +5.37
   * - Flat ``noc_clk`` skew, SS and FF (ps)
     - 74.1, 36.4
     - 74.3, 36.4

Utilization, channels, scan shift and reset of the base passed as in run 010.
``make -j4 handoff`` then wrote the views of both revisions (66 files) with their manifest.
CI (``make test``) passed 12 of 12 steps in 8.3 minutes on a clean clone of
6ef12b2 beside the release run.
