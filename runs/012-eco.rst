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
  and delays on the data path, because the capture clock's wires read a few
  hundredths of a femtofarad more beside the rerouted nets.
- Hold repair runs only where an endpoint lies within the 5 ps margin. The
  layout tool pads every narrowly met endpoint whenever hold repair runs, which
  gave the top 1,375 delay cells in run 011 with no endpoint under its margin;
  the top now gets none. The top's slew margin is 10%, in place of 5%.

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

RESULTS_PARTIAL

Release run
-----------

RESULTS_RELEASE
