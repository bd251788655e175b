Run 005: every level placed from one commit
===========================================

All three levels were rebuilt from a clean build folder at commit 6a6dc40 (the
fabric adapter with its tag-order fix, the pipelined top and the top's placement
regions) through detailed placement, then the floorplan check and the channel
wire count. It took 3 min 49 s with six threads. The figures of the README come
from this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (SLVT)
     - Die (um)
     - Utilization, floorplan and placed
     - Global placement
     - Detailed placement
   * - ``noc_router``
     - 34,626 (2.9%), 9,251 flops
     - 153.0 x 128.0
     - 52.0%, 56.4%
     - +108.7 ps
     - +65.4 ps, TNS 0; ``fab_clk`` +266.4 ps
   * - ``noc_mem``
     - 25,577 (3.5%), 13,691 flops
     - 121.1 x 128.0
     - 54.0%, 58.4%
     - +43.6 ps
     - +62.2 ps, TNS 0; ``mc_clk`` +232.5 ps
   * - ``noc_segment``
     - 22,892 of its own (0.8%)
     - 805.0 x 152.0
     -
     - +29.8 ps
     - +87.8 ps, TNS 0; ``fab_clk`` +480.5, ``mc_clk`` +270.1 ps

Slack is the worst ``noc_clk`` setup slack at SS with scan flops, clock gates,
5% OCV and 30 ps uncertainty, clocks ideal. Every level meets the placement
target of -50 ps. The floorplan check passed at every level and every channel
segment of the top fits its wires.

Not run: clock trees, routing, hold, and any sign-off check beyond the early
one.
