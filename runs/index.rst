Runs
====

One row for each run that decided something. Slack is the worst ``noc_clk``
setup slack at the SS corner, with ideal clocks until a clock tree is built.
Hold is the worst hold slack at the FF corner, overflow the global route's and
DRC the markers left after detailed routing, for the runs that reached them.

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

   * - 006
     - ``noc_router``
     - finish
     - +13.6
     - 0
     - +13.5
     - 1,196 nets over 803 tracks at the fabric edge, then none
     - 0
     - 34,626 cells at synthesis; fabric pins moved over their macros
   * - 006
     - ``noc_mem``
     - finish
     - +11.9
     - 0
     - +11.3
     - none
     - 0
     - 25,577 cells at synthesis
   * - 006
     - ``noc_segment``
     - global route
     - +9.4
     - 0
     - +11.7
     - 1,286 nets over 998 tracks, then four gcell edges over the adjusted capacity
     - 16 (M6 straps at router 2's pins), then not routed
     - 
   * - 007
     - ``noc_router``
     - sign-off
     - +12.4
     - 0
     - +10.6
     - 5 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 50,895 cells, die 157.5 x 128.0 um, 58.1% routed
   * - 007
     - ``noc_mem``
     - sign-off
     - +16.4
     - 0
     - +8.7
     - 41 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 37,804 cells, die 120.6 x 128.0 um, 62.3% routed
   * - 007
     - ``noc_segment``
     - sign-off
     - +16.1
     - 0
     - +11.0
     - four gcell edges over the adjusted capacity
     - 0
     - 47,961 own cells, die 822.4 x 152.0 um
   * - 008
     - ``noc_router``
     - mutants, bench and coverage on RTL
     -
     -
     -
     -
     -
     - 22 of 30 mutants caught (19 before), 17 of 20 in control logic
   * - 009
     - ``noc_router``
     - sign-off (OPEN)
     - +10.8
     - 0
     - +13.6
     - 5 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 50,668 cells, die 157.5 x 128.0 um, 57.9% routed; straps 7.2 um apart
   * - 009
     - ``noc_mem``
     - sign-off (PASS)
     - +16.4
     - 0
     - +8.7
     - 41 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 37,804 cells, die 120.6 x 128.0 um, 62.3% routed
   * - 009
     - ``noc_segment``
     - sign-off (OPEN)
     - +36.3
     - 0
     - +11.4
     - 125 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 45,464 own cells, die 821.8 x 151.8 um, hold cells 9.2%; variants of the hold repair in runs/009
   * - 010
     - ``noc_router``
     - sign-off (PASS)
     - +12.2
     - 0
     - +9.8
     - 12 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 50,428 cells, 57.95% routed; own bench 27 of 30 mutants; gated configuration and input registers, idle 7.21% (runs/010-router-bench, runs/010-idle-power)
   * - 010
     - ``noc_mem``
     - sign-off (PASS)
     - +21.7
     - 0
     - +8.8
     - 99 gcell edges over the adjusted capacity, none over the real one
     - 0
     - 37,725 cells, 62.14% routed; straps 7.2 um apart, own drop 0.89%
   * - 010
     - ``noc_segment``
     - sign-off (every check but ``levels`` (the memory partition's report was stale))
     - +14.2
     - 0
     - +14.4
     - 1 gcell edge over the adjusted capacity
     - 0
     - 45,442 own cells, hold cells 8.16%; tiled partition pins and edge straps, drop 1.07%/1.17%; ``mc_clk`` slice, flat setup +28.7 ps (runs/010-closure)
   * - 010
     - function
     - RTL, review sweeps
     -
     -
     -
     -
     -
     - model faults behind seeds 1 (routed), 166, 167, 598 and five resets seeds; random sweep 0 of 1,000 fail, resets sweep 1 of 200 (runs/010-function)
   * - 010
     - ``noc_router`` floorplan
     - detailed route
     -
     -
     -
     - 7 / 9 gcell edges (upright / turned)
     - 0 / 543
     - memory-input macros upright against turned, which left markers at their pins; upright kept (runs/010-router-macros)
   * - 010
     - ``noc_segment`` root gates
     - global route
     - -538.7
     - -1.44
     - -0.02
     -
     -
     - root clock gates at the clock pins; enables late by one insertion delay, taken out (runs/010-top-rtl)
   * - 011
     - ``noc_router`` automotive
     - ECO, sign-off
     - +12.7
     - 0
     - +8.4
     -
     - 0
     - 642 cells added (639 hold), 7 moved, 13 swapped to LVT; hold cells 4.41% (runs/011-eco)
   * - 011
     - ``noc_mem`` automotive
     - ECO, sign-off
     - +22.4
     - 0
     - +3.5
     -
     - 0
     - 958 cells added (953 hold), 1 moved, 14 swapped to LVT; hold cells 4.22% (runs/011-eco)
   * - 011
     - ``noc_segment`` automotive
     - ECO, sign-off
     - +13.4
     - 0
     - +9.0
     -
     - 0
     - 1,405 cells added (1,375 hold), none moved, 2 swapped to LVT; hold cells 9.31%; sign-off FAIL, setup +10.1 ps against +11.3 ps and one pin at 90.66 ps (runs/011-eco)
   * - 012
     - ``noc_router`` automotive
     - ECO, sign-off
     - +15.7
     - 0
     - +8.4
     -
     - 0
     - 642 cells added (639 hold), 4 moved, 28 swapped to LVT; clock tree, registers and macros held; hold cells 4.41% (runs/012-eco)
   * - 012
     - ``noc_mem`` automotive
     - ECO, sign-off
     - +24.5
     - 0
     - +3.6
     -
     - 0
     - 958 cells added (953 hold), 1 moved, 23 swapped to LVT; hold cells 4.22% (runs/012-eco)
   * - 012
     - ``noc_segment`` automotive
     - ECO, sign-off
     - +14.5
     - 0
     - +9.4
     -
     - 0
     - 54 cells added (no hold repair, the margin met), none moved, 5 swapped to LVT against the base's partition views; hold cells 8.16% (the base's); sign-off PASS, setup +12.0 ps against +11.3 ps (runs/012-eco)
   * - 013
     - ``noc_segment`` automotive
     - ECO with its shift-mode session, sign-off
     - +14.5
     - 0
     - +9.4
     -
     - 0
     - as run 012, and one buffer on the path to router 2's ``scan_in[1]`` swapped to SLVT by the shift-mode session (shift ``noc_clk`` +5,521.2 ps against its target of +5,516.7 ps in the session's own timing); sign-off PASS (runs/013-release)
   * - 013
     - all, both revisions
     - release: one ``make signoff`` from a clean clone of 64bfdf7
     -
     -
     -
     -
     - 0
     - six whole runs SIGNOFF PASS (base with ``--release``), figures equal to run 012's recorded ones, every own check passing (runs/013-release)
   * - 014
     - all, both revisions
     - hand-off on a copy of run 013's build
     -
     -
     -
     -
     -
     - 72 views with each level's tied outputs; all twelve SDC files read back with the same timing as the project's constraints (runs/014-handoff)
   * - 015
     - router, both revisions
     - sign-off on run 013's layouts, router bench with the retired-tag check
     - +17.9
     - 0
     - +5.0
     -
     - 0
     - SIGNOFF PASS (base with ``--release``, 29 checks; automotive 30 checks); router draw 28 of 30 (runs/015-router-bench)
   * - 016
     - all, both revisions
     - GDS and sign-off after the repair of retired tags, the partitions' VC count and ``scan_en`` timing
     - +11.9, +21.7, +31.9
     - 0
     - +8.2, +8.8, +11.3
     -
     - 0
     - base SIGNOFF PASS with ``--release`` at every level; automotive router and memory partition SIGNOFF PASS (30 checks each), top SIGNOFF PASS (31 checks) after a rebuild from an empty build folder (runs/016-repair)
   * - 017
     - all, both revisions
     - GDS and sign-off after the fabric adapter kept its retired tags through resets of both sides
     - +13.1, +21.7, +15.3
     - 0
     - +9.4, +8.8, +8.3
     -
     - 0
     - base SIGNOFF PASS with ``--release`` at every level; automotive router and memory partition SIGNOFF PASS (30 checks each); automotive top SIGNOFF FAIL on two clock pins over 90 ps; flat skew 110.7 ps against 100 ps (runs/017-reset-tags)
   * - 018
     - top, both revisions
     - GDS and sign-off after the routed stage repaired the top's clock tree (repeaters on two channel nets, partition clock pins lifted)
     - +9.3 (top)
     - 0
     - +8.3 (top)
     -
     - 0
     - base top SIGNOFF PASS with ``--release`` (30 checks), automotive top SIGNOFF PASS (31 checks), partitions as in run 017; flat skew 91.6 ps; clock transition 66.1 ps at worst against 70 ps, our own new check (runs/018-clock-repairs)
   * - 019
     - router and top, both revisions
     - GDS after the fabric adapter's tag hold; automotive ECO with a second hold pass
     - +17.0 (router), +11.4 (top)
     - 0
     - +9.4 (router), +10.4 (top)
     -
     - 0
     - base router and memory partition SIGNOFF PASS with ``--release``; base top SIGNOFF PASS with ``--release`` (30 checks); automotive levels not signed off whole (runs/019-tag-hold)
   * - 020
     - automotive revision, all levels
     - GDS of the ECO timed on sign-off's extraction, with a routed round for slew and hold
     - +21.5, +25.6, +14.3
     - 0
     - +10.7, +6.1, +8.3
     -
     - 0
     - every level of both revisions SIGNOFF PASS on run 019's bases, the base with ``--release``; ECO figures are the stage's own, on sign-off's extraction (runs/020-eco-extraction)
   * - 021
     - router and top, both revisions; every level's ECO
     - GDS after the router's memory output lost its credit time-out; base routed stage and ECO timed with the port budgets counted on sign-off's extraction; channel straps near each end
     - +23.2 (router), +38.1 (top)
     - 0
     - +5.6 (router), +8.7 (top)
     -
     - 0
     - every level of both revisions SIGNOFF PASS, the base with ``--release``; ECO figures are the stage's own on sign-off's extraction (runs/021-mem-credit)

From run 006 on, slack and hold are the flow's own figures after the stage
reached, with propagated clocks on its extraction. Run 007 is the first full pass;
RTL is frozen from it (commit af29e28), and an RTL change from there needs a
reason from a report, a review or a failing test.
