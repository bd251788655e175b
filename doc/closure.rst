Closure note
============

The segment is closed in two revisions. The base revision is signed off at 5 ps
of hold uncertainty and 120 ps of signal transition. The automotive revision is
made from it by an ECO on each level's routed database, at 10 ps of hold
uncertainty and 90 ps of signal transition, with the clock tree, macros, pins,
outline, logic and placement frozen. Both revisions of every level were built
and signed off whole by one ``make signoff`` from a clean checkout of 64bfdf7
(run 013), and their views are handed off by ``make handoff`` (the integration
notes). All six runs give SIGNOFF PASS, and every own check of both revisions
passes, those that stand in for the three targets that sign-off has no figure
for included.

After the release, the router bench gained a check that retired tags stay out
of use (runs/015-router-bench.rst), and both revisions of the router were
signed off again with it on run 013's layouts (run 015): base SIGNOFF PASS with
``--release`` (29 checks), automotive SIGNOFF PASS (30 checks). The hand-off gained
each level's tied outputs and a readback of every SDC (runs/014-handoff.rst).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict (run 013, 64bfdf7)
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
     - +16.4
     - +7.2
     - 1.07% / 1.17%

Hold is at 5 ps of uncertainty in the base and 10 ps in the automotive revision.
The automotive levels' runs hold ``tool:`` rows in signoff/pending for the three
targets that sign-off has no figure for, under which nothing failed, so they ran
without ``--release``. Run 011 (6f70e02) had left the automotive top failing
(runs/012-eco.rst gives what changed), and run 012 (6ef12b2) one own check of
it short by 0.11 ps (runs/013-release.rst).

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
  seed stays a regression run in CI. Mutants: 26 of 30 at the segment, 28 of 30 in the
  router's own draw (27 before run 015's retired-tag check), 28 of 30 in the
  memory partition's.

Timing
  Setup at SS and hold at FF close at every level in both modes, at the level
  and flat across the hierarchy. The top's controller port got an ``mc_clk``
  register slice, which took flat setup from -20.6 to +28.7 ps (run 010). The
  automotive revision's hold was repaired by delay cells (639 in the router, 953
  in the memory partition, none at the top, which met its margin) and its slew
  by resizing and buffering, with the clock tree, registers and macros held in
  place. The setup that rerouting cost was won back by swapping 56 cells on the
  late paths to the low threshold voltage, against targets taken from the routed
  base, at the top with the base's partition views (runs/012-eco.rst). A
  session of the ECO of its own times the shift mode on the repaired layout and
  swapped one buffer of the top's scan input to the super-low threshold, which
  took its shift-mode ``noc_clk`` from 0.11 ps under the base's figure to
  4.3 ps over it (runs/013-release.rst).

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
  in netlist simulation, and no control output is unknown after reset, on the
  netlists of both revisions (run 013).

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
     - each passes in our own checks (``make checks-eco``, run 013)
     - the command's figures give each mode's worst over all clocks (``tool:``
       rows in signoff/pending; version 1.6d, tried again in run 013)
   * - Hold slack of the automotive partitions
     - +3.5 ps (router) and +4.0 ps (memory partition) at FF (sign-off)
     - hold repair may not spend setup below the highest of the clocks' base worst
       slacks, which stops it on a few input paths
   * - Idle power of the top's own cells
     - 4.9 of 10.1 mW (the segment as a whole passes at 13.26%)
     - the top's free-running link and slice registers
   * - Surviving mutants
     - 4 of 30 at the segment; 2 of 30 and 2 of 20 in control logic in the
       router's draw; 2 of 30 and 4 of 20 in the memory partition's
     - each changes behaviour that the specification does not set at the pins
       (README)
   * - Retired tags while a fabric port idles
     - a tag retired by a time-out can stay out of use past the drain time
       (seen once in a probe: still retired about 14,000 cycles after a time-out,
       against a drain time of 4,096 cycles)
     - the drain ticks come from the port's gated ``noc_clk`` side, which stops
       when it idles; no late response can reach a newer packet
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

- Keep the ECO's new wires a track away from clock nets, so that the clock
  arrivals that port budgets count from stay where the base had them.
- A characterized register-file view at SS and FF, so that the timing, power
  and drop figures through the register files stop being estimates.
- The early clock tap of the register files, which would take most of the input
  delay cells out of the partitions.
- A register on the controller's write data in the top's slice, and root clock
  gates for the top whose enables come from a register ahead of them.
- Keep a fabric port's drain ticks running while its ``fab_clk`` side holds a
  retired tag, so that the tag returns to use after the drain time.
- A hold repair at the partitions that may spend the setup of paths below the
  highest clock's base slack where their own clock has room, to lift the
  automotive partitions' +3.5 and +4.0 ps.
