Closure note
============

The segment is closed in two revisions. The base revision is signed off at 5 ps
of hold uncertainty and 120 ps of signal transition. The automotive revision is
made from it by an ECO on each level's routed database, at 10 ps of hold
uncertainty and 90 ps of signal transition, with the clock tree, macros, pins,
outline, logic and placement frozen. Both revisions of every level were built
and signed off whole by one ``make signoff`` from a clean checkout of 6ef12b2
(run 012), and their views are handed off by ``make handoff`` (the integration
notes). All six runs give SIGNOFF PASS. One target of the automotive revision
that sign-off has no figure for, the setup of each clock against the base, is
missed by our own check at the top's shift-mode ``noc_clk``, +5,511.12 ps against the base's +5,511.23 ps (-0.11 ps).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict (run 012, 6ef12b2)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop, VDD / VSS
   * - ``noc_router``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks
     - +17.9
     - +5.0
     - 0.54% / 0.57%
   * - ``noc_mem``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks
     - +23.8
     - +8.4
     - 0.50% / 0.40%
   * - ``noc_segment``
     - base
     - SIGNOFF PASS with ``--release``, 30 checks
     - +11.3
     - +12.3
     - 1.07% / 1.17%
   * - ``noc_router``
     - automotive
     - SIGNOFF PASS, 30 checks
     - +21.1
     - +3.5
     - 0.54% / 0.57%
   * - ``noc_mem``
     - automotive
     - SIGNOFF PASS, 30 checks
     - +26.9
     - +4.0
     - 0.50% / 0.40%
   * - ``noc_segment``
     - automotive
     - SIGNOFF PASS, 31 checks
     - +12.0
     - +7.2
     - 1.07% / 1.17%

Hold is at 5 ps of uncertainty in the base and 10 ps in the automotive revision.
The base's layouts and figures are those of run 010, byte for byte. The
automotive levels' runs hold ``tool:`` rows in signoff/pending for the three
targets that sign-off has no figure for, under which nothing failed, so they ran
without ``--release``. Run 011 (6f70e02) had left the automotive top failing;
runs/012-eco.rst gives what changed.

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
  faults found in run 010 were the reference model's, and each failing seed stays
  a regression run in CI. Mutants: 26 of 30 at the segment, 27 of 30 in the
  router's own draw, 28 of 30 in the memory partition's.

Timing
  Setup at SS and hold at FF close at every level in both modes, at the level
  and flat across the hierarchy. The top's controller port got an ``mc_clk``
  register slice, which took flat setup from -20.6 to +28.7 ps (run 010). The
  automotive revision's hold was repaired by delay cells (639 in the router, 953
  in the memory partition, none at the top, which met its margin) and its slew
  by resizing and buffering, with the clock tree, registers and macros held in
  place. The setup that rerouting cost was won back by swapping 56 cells on the
  late paths to the low threshold voltage, against targets taken from the routed
  base, at the top with the base's partition views (runs/012-eco.rst).

Electrical
  No signal is over 120 ps in the base or 90 ps in the automotive revision at
  any corner, and no clock pin over 70 ps. The top's nets behind tied partition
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
  marker. The ECO moved 4, 1 and 0 cells (buffers only) and no register, clock
  cell or macro; sign-off's ``frozen`` check holds every other cell's place.

Test
  Scan chains of at most 1,000 flops (13, 26 and 89 at the three levels) shift
  in netlist simulation, and no control output is unknown after reset. Both ran
  on the base's netlists; the automotive netlists' chains were not shifted.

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
   * - SS setup of each clock against the base (own check), automotive top,
       shift mode, ``noc_clk``
     - +5,511.12 ps against the base's +5,511.23 ps (-0.11 ps), on a path with 5.5 ns of slack
     - the shift mode's input budget counts from a register's clock arrival,
       which sign-off's extraction reads a fraction of a picosecond later beside
       the rerouted nets; the ECO times the functional mode only. Three
       approaches were made (runs/011-eco.rst, runs/012-eco.rst)
   * - Targets that sign-off has no figure for, in the automotive revision:
       setup of each clock and its total against the base, SLVT share,
       hold-cell area
     - SLVT share and hold-cell area pass (``make checks-eco``); the setup of
       each clock misses at one clock (row above)
     - the command's figures give each mode's worst over all clocks (``tool:``
       rows in signoff/pending; version 1.6d, tried again in run 012)
   * - Hold slack of the automotive partitions
     - +3.5 ps (router) and +4.0 ps (memory partition) at FF (sign-off)
     - hold repair may not spend setup below the highest of the clocks' base worst
       slacks, which stops it on a few input paths
   * - Scan shift of the automotive netlists
     - not run
     - the ECO adds buffers and swaps cells only, and its netlists are proved
       equal to the RTL with scan enable at 0, which says nothing of shift
   * - Resets run, seed 162 of 200
     - fails in the sign-off's simulator
     - a fabric port's read of one ID reaches the controller after a later burst
       of another ID across a controller reset; design or model not settled
       (runs/010-function.rst; the sign-off runs seed 1)
   * - Idle power of the top's own cells
     - 4.9 of 10.1 mW (the segment as a whole passes at 13.26%)
     - the top's free-running link and slice registers
   * - Surviving mutants
     - 4 at the segment, 3 in the router's draw, 2 in the memory partition's
     - each changes behaviour that the pins don't show (README)
   * - Register-file input hold
     - met by delay cells alone
     - the early clock tap of the register files was dropped (run 006)
   * - Controller write data
     - combinational from ``mc_wdata_ready`` into the memory partition
     - the top's slice registers commands and read data only
   * - Size
     - 284,879 cells placed against the estimate of 119,000
     - scan, the clock trees and repair, and logic that the estimate left out
       (plan, Partitioning)

What a next revision would try
------------------------------

- Time the ECO in both modes, so that the shift mode's paths near each clock's
  worst get setup targets of their own.
- A characterized register-file view at SS and FF, so that the timing, power
  and drop figures through the register files stop being estimates.
- The early clock tap of the register files, which would take most of the input
  delay cells out of the partitions.
- A register on the controller's write data in the top's slice, and root clock
  gates for the top whose enables come from a register ahead of them.
- The resets run's seed 162 diagnosed in both simulators.
