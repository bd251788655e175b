Run 007: first full pass at every level
=======================================

Every level was built from a clean build folder at commit 86ae834 (partitions)
and bbb4eed (top) through the finish and its GDS, and signed off whole, the
partitions first. The two commits differ only in the top's clock-tree fixes, which
the partitions do not use, and in the fixed partition outlines, which equal the
ones that the floorplan sized here. The RTL is the one frozen at af29e28. The
figures of the README come from this run.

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
     - 50,895
     - 157.5 x 128.0
     - +12.4
     - +10.6
     - 3,745 (4.1%)
     - 0
   * - ``noc_mem``
     - 37,804
     - 120.6 x 128.0
     - +16.4
     - +8.7
     - 3,631 (3.6%)
     - 0
   * - ``noc_segment``
     - 47,961 own
     - 822.4 x 152.0
     - +16.1
     - +11.0
     - 10,528 (12.2%)
     - 0

Slack is the flow's own figure after the finish, on its extraction. Cells count
the standard cells without fill, decap and taps. The segment holds 47,961 +
4 x 50,895 + 37,804 = 289,345 such cells, about 1.5 times the synthesized
196,000, because of scan, the trees, port buffers and hold cells.

Global routing of the top left four gcell edges over the adjusted capacity and
none over the real one. Detailed routing left no marker at any level, and no
level has an open or a dead end by metal alone.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - ``noc_clk`` latency (ps)
     - Registers apart, by the timer (ps)
   * - ``noc_router``
     - 234 to 243
     - 50
   * - ``noc_mem``
     - 294 to 302
     - 57
   * - ``noc_segment``
     - 239 to 555, partitions' pins included
     - 126

The partitions' trees are balanced to about 9 ps at the tree builder's estimate. The top's is not: the
registers at the die's ends are clocked up to about 300 ps after those near the
pin, and the top's hold cells follow from it (6,000 of the 10,528 stand behind its
own input ports, whose hold budget counts from the mean arrival). Two fixes were
tried on the top and not kept (run 006). What was kept keeps the leaf buffers
inside the fences of their registers, which took the register clock slew at the
east ingress from 190 to under 70 ps and the spread by the timer from 195 to
126 ps.
