Runs
====

One row for each run that decided something. Slack is the worst ``noc_clk``
setup slack at the SS corner, clocks ideal until a clock tree is built; hold,
overflow and DRC need routing and were not measured yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - 001
     - all
     - synthesis
     -
     -
     -
     -
     -
     - router 29,392 to 36,704 by VC count; ``NUM_VCS`` set to 2
   * - 002
     - ``noc_router``
     - detailed placement
     - +7.9
     - 0
     -
     -
     -
     - 33,732 cells, die 151.0 x 128.0 um, 56.5% placed
   * - 002
     - ``noc_mem``
     - detailed placement
     - +14.0
     - 0
     -
     -
     -
     - 25,577 cells, die 121.1 x 128.0 um, 59.2% placed
   * - 002
     - ``noc_segment``
     - detailed placement
     - -1,631
     - -1,263
     -
     -
     -
     - 22,220 own cells, die 797.2 x 152.0 um
   * - 003
     - ``noc_segment``
     - detailed placement
     - -457.4
     - -3.0
     -
     -
     -
     - 22,892 own cells
   * - 004
     - ``noc_segment``
     - detailed placement
     - +78.8
     - 0
     -
     -
     -
     - 22,892 own cells
   * - 004
     - ``noc_router``
     - detailed placement
     - +62.0
     - 0
     -
     -
     -
     -
   * - 004
     - ``noc_mem``
     - detailed placement
     - +62.2
     - 0
     -
     -
     -
     -
   * - 005
     - ``noc_router``
     - detailed placement
     - +65.4
     - 0
     -
     -
     -
     - 34,626 cells, die 153.0 x 128.0 um, 56.4% placed
   * - 005
     - ``noc_mem``
     - detailed placement
     - +62.2
     - 0
     -
     -
     -
     - 25,577 cells, die 121.1 x 128.0 um, 58.4% placed
   * - 005
     - ``noc_segment``
     - detailed placement
     - +87.8
     - 0
     -
     -
     -
     - 22,892 own cells, die 805.0 x 152.0 um

