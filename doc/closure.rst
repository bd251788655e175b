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
repaired the top's clock tree on its routed layout and built both revisions of
the top again, on run 017's partitions. Run 019 (runs/019-tag-hold.rst) mended
the fabric adapter again, so that resets of both sides hold every tag for the
drain time, and built the router and both revisions of the top again. Run 020
(runs/020-eco-extraction.rst) made the automotive revision of every level again
with an ECO stage that times on sign-off's extraction. Every level of both
revisions is SIGNOFF PASS on these layouts, the base with ``--release``.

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
     - SIGNOFF PASS with ``--release``, 29 checks (run 019)
     - +20.7
     - +5.9
     - 0.67% (worst rail)
   * - ``noc_mem``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks (run 019)
     - +23.8
     - +8.4
     - 0.50% / 0.40%
   * - ``noc_segment``
     - base
     - SIGNOFF PASS with ``--release``, 30 checks (run 019)
     - +12.5
     - +2.6
     - 1.21% (worst rail)
   * - ``noc_router``
     - automotive
     - SIGNOFF PASS, 29 checks (run 020)
     - +23.4
     - +7.8
     - 0.67% (worst rail)
   * - ``noc_mem``
     - automotive
     - SIGNOFF PASS, 29 checks (run 020)
     - +26.0
     - +7.3
     - 0.52% (worst rail)
   * - ``noc_segment``
     - automotive
     - SIGNOFF PASS, 30 checks (run 020)
     - +15.4
     - +6.7
     - 1.21% (worst rail)

Hold is at 5 ps of uncertainty in the base and 10 ps in the automotive revision.
The automotive levels' runs hold ``tool:`` rows in signoff/pending for the three
targets that sign-off has no figure for (version 1.6d, tried again in run 020),
so they run without ``--release``. The shift mode's worst setup lies on
``scan_en`` paths: +4,473 ps at the router, +5,260 ps at the memory partition
and +2,339 ps at the top (run 019).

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
  showed and now pass. Mutants in run 020: 26 of 30 and 19 of 20 in
  control logic at the segment, 27 of 30 and 18 of 20 in the router's own draw,
  29 of 30 and 16 of 20 in the memory partition's. A merge in the memory
  partition that never gave up a write cut by a fence of its port passed every
  run until run 020, whose fences run cuts such a write. The segment's control
  survivor, a busy slot left unretired at ``fab_rst_n``, is caught by the review
  run ``retire_tag_wrap`` (run 018), which sign-off's twelve bench runs do not
  include.

Timing
  Setup at SS and hold at FF close at every level in both modes, at the level
  and flat across the hierarchy (flat setup +14.8 ps and hold +7.5 ps in the
  base in run 019, +18.2 ps and +7.5 ps in the automotive revision in run 020). Since run 016 the shift mode times ``scan_en`` against its budget. The top's controller port got an ``mc_clk``
  register slice, which took flat setup from -20.6 to +28.7 ps (run 010). The
  automotive revision's hold was repaired by delay cells (in run 020 the ECO
  added 867 cells in the router, 2,835 in the memory partition and 1,569 at the
  top, nearly all delay cells; the top's 3 ps hold margin keeps its hold-cell
  area at 8.83%, under 10%) and its slew by resizing and
  buffering, with the clock tree, registers and macros held in
  place. The setup that rerouting cost was won back by swapping 56 cells on the
  late paths to the low threshold voltage, against targets taken from the routed
  base, at the top with the base's partition views (runs/012-eco.rst). A
  session of the ECO of its own times the shift mode on the repaired layout and
  swapped one buffer of the top's scan input to the super-low threshold, which
  took its shift-mode ``noc_clk`` from 0.11 ps under the base's figure to
  4.3 ps over it (runs/013-release.rst). On run 016's base the stage holds each
  endpoint within 8 ps of the base's worst to 2 ps above its base slack and may
  use super-low twins in the functional mode too, because sign-off's choice of
  the port budgets' reference register moved by 1 ps (runs/016-repair.rst). The
  base's routed ECO stage lifts the top's early clock subtrees by one tree buffer
  each, which keeps its port registers within 50 ps of their mean (37.5 ps at SS
  and 40.6 ps at FF in run 018), and lifts the clock pins of the partitions that
  the top's tree clocks early, which took the flat ``noc_clk`` skew from 110.7 to
  91.6 ps at SS (run 018). Where the automotive ECO leaves a clock short of its
  start after low-threshold swaps, its worst endpoint gets super-low twins
  (one cell at the top in run 018). Since run 020 the ECO times on OpenROAD's
  extraction of its DEF, which is sign-off's: the layout tool's own had read the
  top's clocks up to 14 ps earlier and passed a hold of -2.5 ps and setup under
  the base's (runs/020-eco-extraction.rst). It then repairs slew and hold once
  more on the routed wires where they still miss.

Electrical
  No signal is over 120 ps in the base or 90 ps in the automotive revision at
  any corner, and no clock pin over 70 ps (router 49.0 ps, memory partition
  58.9 ps, top 66.1 ps at SS, run 018). Sign-off holds clock pins to the signal
  limit, so our own clock transition check judges them; in run 017 the top's
  clock gate ``u_west_tx_stage.u_flit_gate.u_icg`` had reached 98.2 ps, which
  no check caught then. The base's routed stage gives a clock net with a load
  over 75 ps a repeater, beside several far loads or beside the driver for one
  (runs/018-clock-repairs.rst). The top's nets behind tied partition
  outputs needed the ECO to see them as sign-off does (runs/011-eco.rst), and
  the top a 10% slew margin (runs/012-eco.rst).

Power and drop
  The partitions' supply pins are cut into tiles clear of the top's straps, M5
  straps stand at both ends of the die, and the memory partition's straps are
  7.2 um apart (run 010). The drop is under 1.5% at every level. Idle power is
  under 15% of full load at every level once the router's configuration and link
  input registers got clock gates (run 010).

Layout
  The outlines are those fixed at RTL freeze, and every level routes with no
  marker. In run 020 the ECO moved 1, 0 and 0 cells (a buffer) and no
  register, clock cell or macro; sign-off's ``frozen`` check holds every other
  cell's place.

Test
  Scan chains of at most 1,000 flops (13, 26 and 89 at the three levels) shift
  in netlist simulation, and no control output is unknown after reset, on the
  netlists of both revisions (the automotive ones in run 020).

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
   * - Idle power check, both revisions, and the top's own IR check
     - not measured on run 019's or run 020's layouts
     - both take activity from the full-load run, which fails: with traffic
       5,150 cycles after power-on, fab0's third write is answered SLVERR
       before the memory partition takes it, on run 018's adapter too; with the
       traffic 1,000 cycles later it passes. Cause not found. Sign-off's own
       drop analysis passes at every level
   * - Targets that sign-off has no figure for, in the automotive revision:
       setup of each clock and its total against the base, SLVT share,
       hold-cell area
     - each passes in our own checks (``make checks-eco``, run 020): every
       clock at or above the base's, SLVT at most 0.02%, hold cells 4.87%,
       5.63% and 8.83% of cell area
     - the command's figures give each mode's worst over all clocks (``tool:``
       rows in signoff/pending; version 1.6d, tried again in run 020)
   * - Low hold slack
     - base top +2.6 ps at FF (run 019)
     - the base flow read +10.4 ps after its routed stage on the layout tool's
       extraction, which differs from sign-off's net by net (run 020); the base
       flow keeps it, and only the ECO times on sign-off's
   * - Idle power of the top's own cells
     - 4.8 of 10.0 mW in run 016 (the segment as a whole passes at 13.31% in run 017)
     - the top's free-running link and slice registers
   * - Surviving mutants
     - 4 of 30 and 1 of 20 in control logic at the segment; 3 of 30 and 1 of
       20 in the router's draw; 2 of 30 and 3 of 20 in the memory partition's
     - each changes behaviour that the specification does not set at the pins,
       and the router's survivor 18 (a term of ``write_open`` on a write's turn)
       none at all, by a reading of the RTL (README). The segment's control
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
     - 286,612 cells placed against the estimate of 119,000 (run 019)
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
- Time the base flow's routed stages on sign-off's extraction too, as the ECO
  does since run 020, so that the base top's hold is repaired against the
  figure that sign-off reads.
