Closure note
============

The segment is closed in two revisions. The base revision is signed off at 5 ps
of hold uncertainty and 120 ps of signal transition. The automotive revision is
made from it by an ECO on each level's routed database, at 10 ps of hold
uncertainty and 90 ps of signal transition, with the clock tree, macros, pins,
outline, logic and placement frozen.

Run 017 (runs/017-reset-tags.rst) mended the fabric adapter, which gave out a
retired tag again after ``fab_rst_n`` and ``noc_rst_n`` came one after the other,
and built the router and the top again. Run 018 (runs/018-clock-repairs.rst)
repaired the top's clock tree on its routed layout. Run 019 (runs/019-tag-hold.rst)
mended the fabric adapter again, so that resets of both sides hold every tag for
the drain time. Run 020 (runs/020-eco-extraction.rst) made the automotive
revision time on sign-off's extraction. Run 021 (runs/021-mem-credit.rst)
mended the router's memory output, which fenced itself by its credit time-out
while the memory partition held its credits, and built the router and both
revisions of every level's top and ECO again; the memory partition's base layout
is unchanged. Every level of both revisions is SIGNOFF PASS on these layouts,
the base with ``--release``, except the automotive top, whose functional setup
misses the base's by 4.2 ps (Open).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop, VDD / VSS
   * - ``noc_router``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks (run 021)
     - +23.4
     - +5.6
     - 0.81% (worst rail)
   * - ``noc_mem``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks (run 021)
     - +23.8
     - +8.4
     - 0.51% / 0.40%
   * - ``noc_segment``
     - base
     - SIGNOFF PASS with ``--release``, 30 checks (run 021)
     - +38.8
     - +8.7
     - 1.03% (worst rail)
   * - ``noc_router``
     - automotive
     - SIGNOFF PASS, 29 checks (run 021)
     - +26.9
     - +4.5
     - 0.81% (worst rail)
   * - ``noc_mem``
     - automotive
     - SIGNOFF PASS, 29 checks (run 021)
     - +25.6
     - +5.0
     - 0.51% (worst rail)
   * - ``noc_segment``
     - automotive
     - SIGNOFF FAIL, 29 of 30 checks (run 021): goal ``setup_slack_func_SS_ns``,
       now in signoff/pending (Open)
     - +34.6
     - +3.7
     - 1.03% (worst rail)

Hold is at 5 ps of uncertainty in the base and 10 ps in the automotive revision.
The automotive levels' runs hold ``tool:`` rows in signoff/pending for the three
targets that sign-off has no figure for (version 1.6d, tried again in run 021),
so they run without ``--release``. The shift mode's worst setup is +4,716 ps at
the router, +5,260 ps at the memory partition and +2,471 ps at the top (run 021).

Every timing figure at SS and FF whose path passes a register file, and every
power and drop figure, is an estimate. The register file has only a typical
timing view, which the constraints derate by 10% at each corner, and its power
is what that view states, or the 1.2 mW of the specification in our own IR
check.

Closed, by class
----------------

Function
  The self-checking testbench of the segment, a bench of the router's own at its
  pins and the reference model pass every run at RTL and on the synthesized and
  routed netlists of both revisions, at 99% or more of lines and branches. The
  faults found in runs 010 and 013 were the reference model's, and each failing
  seed stays a regression run in CI. Run 016 found two faults of the design (a
  fabric port that stopped for good on retired tags, and a VC count that the
  partitions did not share with the segment) and one of the router bench (its
  link neighbour took flits in the first cycle of its own reset), and each has
  runs that failed before the mend. Run 017 found a third: a fabric port gave out
  a live tag again after a reset of each side in turn, which four review runs
  showed and now pass. Run 021 found a fourth: a router's memory output fenced
  itself by its credit time-out while the memory partition held its credits,
  and never recovered; four review runs and the router bench's fences run showed
  it and now pass, and so does the full-load run. Mutants in run 021: 26 of 30
  and 19 of 20 in control logic at the segment, 27 of 30 and 18 of 20 in the
  router's own draw, 29 of 30 and 16 of 20 in the memory partition's. A merge in the memory
  partition that never gave up a write cut by a fence of its port passed every
  run until run 020, whose fences run cuts such a write. The segment's control
  survivor, a busy slot left unretired at ``fab_rst_n``, is caught by the review
  run ``retire_tag_wrap`` (run 018), which sign-off's twelve bench runs do not
  include.

Timing
  Setup at SS and hold at FF close at every level in both modes, at the level
  and flat across the hierarchy (flat setup +17.7 ps and hold +8.7 ps in the
  base, +17.7 ps and +3.7 ps in the automotive revision, run 021). Since
  run 016 the shift mode times ``scan_en`` against its budget. The top's
  controller port got an ``mc_clk`` register slice, which took flat setup from
  -20.6 to +28.7 ps (run 010). The routed stages of the base flow and the
  automotive ECO time on OpenROAD's extraction of their DEF, which is sign-off's,
  with the port budgets counted from the register that sign-off picks on those
  wires: the layout tool's extraction had hidden a hold miss of -2.5 ps at the
  top (run 020), and budgets counted before extraction one of -0.2 ps at the
  router (run 021). Both mend a few hold misses by a cell at each endpoint's pin
  (a delay cell in the base, a regular buffer in the automotive revision) before
  any repair_hold, which on the router had added hundreds of cells and moved
  setup time onto the scan inputs that the top drives (run 021). In run 021 the
  ECO added 84 cells in the router, 15 in the memory partition and 23 at the
  top. Low-threshold swaps, with super-low twins where a clock stays short, hold
  each clock's worst path at the base's figure, against targets taken from the
  routed base, at the top with the base's partition views. The base's routed
  stage lifts the top's early clock subtrees by one tree buffer each, which keeps
  its port registers within 50 ps of their mean (32.3 ps in run 021), and lifts
  the clock pins of the partitions that the top's tree clocks early (flat
  ``noc_clk`` skew 65.0 ps at SS in run 021, 110.7 ps in run 017).

Electrical
  No signal is over 120 ps in the base or 90 ps in the automotive revision at
  any corner, and no clock pin over 70 ps (router 52.4 ps, memory partition
  58.9 ps, top 66.0 ps at SS in the base, run 021). Sign-off holds clock pins to the signal
  limit, so our own clock transition check judges them; in run 017 the top's
  clock gate ``u_west_tx_stage.u_flit_gate.u_icg`` had reached 98.2 ps, which
  no check caught then. The base's routed stage gives a clock net with a load
  over 75 ps a repeater for each side of the driver that its slow loads lie on,
  beside several far loads or beside the driver for one
  (runs/018-clock-repairs.rst, runs/021-mem-credit.rst). The top's nets behind tied partition
  outputs needed the ECO to see them as sign-off does (runs/011-eco.rst), and
  the top a 10% slew margin (runs/012-eco.rst).

Power and drop
  The partitions' supply pins are cut into tiles clear of the top's straps, M5
  straps stand at both ends of the die, and the memory partition's straps are
  7.2 um apart (run 010). Each channel between partitions has a strap of each
  net within 4 um of both its ends (run 021; a clock buffer 9.4 um of rail from
  its VSS strap had read 1.81%). The drop is under 1.5% at every level, at
  sign-off and in our own check at 1.2 mW per macro (top 1.20%). Idle power is
  under 15% of full load at every level (router 7.52%, memory partition 12.23%,
  segment 13.52% in run 021) once the router's configuration and link input
  registers got clock gates (run 010).

Layout
  The outlines are those fixed at RTL freeze, and every level routes with no
  marker. In run 021 the ECO moved 1, 0 and 2 cells and no
  register, clock cell or macro; sign-off's ``frozen`` check holds every other
  cell's place.

Test
  Scan chains of at most 1,000 flops (13, 26 and 89 at the three levels) shift
  in netlist simulation, and no control output is unknown after reset, on the
  netlists of both revisions (run 021).

Equivalence
  Every synthesized netlist, the router after global placement (in CI) and the
  automotive revision's netlists of all three levels are proved equal to the RTL,
  with scan enable held at 0.

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Targets that sign-off has no figure for, in the automotive revision:
       setup of each clock and its total against the base, SLVT share,
       hold-cell area
     - each passes in our own checks (``make checks-eco``, run 021): every
       clock at or above the base's, SLVT at most 0.02%, hold cells 3.90%,
       3.50% and 8.79% of cell area, except the automotive top's ``noc_clk``
       setup (next row)
     - the command's figures give each mode's worst over all clocks (``tool:``
       rows in signoff/pending; version 1.6d, tried again in run 021)
   * - Automotive top's functional setup against the base's
     - +34.6 ps against +38.8 ps at SS (run 021); flat timing +17.7 ps in both
       revisions
     - the top's scan inputs into router 3, where the automotive router's view
       asks 96.0 ps of setup against the base's 88.2 ps, for the buffers that
       mend those inputs' hold at 10 ps of uncertainty. Three attempts in run 021
       (+4.5, +12.8 and +34.6 ps); a row of signoff/pending
   * - Idle power of the top's own cells
     - 4.8 of 10.0 mW in run 016 (the segment as a whole passes at 13.31% in run 017)
     - the top's free-running link and slice registers
   * - Surviving mutants
     - run 021: 4 of 30 and 1 of 20 in control logic at the segment; 3 of 30
       and 2 of 20 in the router's draw; 1 of 30 and 4 of 20 in the memory
       partition's
     - each changes behaviour that the specification does not set at the pins,
       and the router's survivor 18 (a term of ``write_open`` on a write's turn)
       none at all, by a reading of the RTL (README). The router's survivor 95
       (the fabric time-out not giving way to a tail in the same cycle) and
       four of the memory partition's have no test and were not analysed in
       run 021. The segment's control
       survivor 99 leaves one busy slot unretired at ``fab_rst_n``. The review
       run ``retire_tag_wrap`` catches it (run 018), but the sign-off bench
       holds its twelve runs without it, so sign-off still counts it
   * - Register-file input hold
     - met by delay cells alone
     - the early clock tap of the register files was dropped (run 006)
   * - Controller write data
     - combinational from ``mc_wdata_ready`` into the memory partition
     - the top's slice registers commands and read data only
   * - Size
     - 286,076 cells placed against the estimate of 119,000 (run 021)
     - scan, the clock trees and repair, and logic that the estimate left out
       (plan, Partitioning)

What a next revision would try
------------------------------

- Clock nets of the top that run along a partition's edge: route them inside
  the channel, where M6 is free (a routing guide or a blockage over the edge's
  M7 tracks), or build the north and south ends of a channel from separate
  tree branches, so that no load hangs behind a wire that turns back and the
  routed stage needs no repeater (it added two in run 018).

- Keep the ECO's new wires a track away from clock nets, so that the clock
  arrivals that port budgets count from stay where the base had them.
- A characterized register-file view at SS and FF, so that the timing, power
  and drop figures through the register files stop being estimates.
- The early clock tap of the register files, which would take most of the input
  delay cells out of the partitions.
- A register on the controller's write data in the top's slice, and root clock
  gates for the top whose enables come from a register ahead of them.
- Meet the automotive partitions' input hold without delay on the paths that
  the top drives into them, or budget those inputs for it at the top, so that
  the automotive top's setup does not hang on the partitions' repairs.
