Closure note
============

The segment is closed in two revisions. The base revision is signed off at 5 ps
of hold uncertainty and 120 ps of signal transition. The automotive revision is
made from it by an ECO on each level's routed database, at 10 ps of hold
uncertainty and 90 ps of signal transition, with the clock tree, macros, pins,
outline and logic frozen. Both revisions of every level were built and signed
off whole by one ``make signoff`` from a clean checkout of 6f70e02 (run 011),
and their views are handed off by ``make handoff`` (the integration notes). Five
of the six runs pass. The automotive top does not: it misses its setup goal by
1.24 ps and its transition limit by 0.66 ps at one pin.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict (run 011, 6f70e02)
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
     - +18.4
     - +3.6
     - 0.52% / 0.57%
   * - ``noc_mem``
     - automotive
     - SIGNOFF PASS, 30 checks
     - +24.4
     - +3.6
     - 0.50% / 0.40%
   * - ``noc_segment``
     - automotive
     - SIGNOFF FAIL, 28 of 31 checks passed (electrical, goals, record)
     - +10.1 (goal +11.3)
     - +7.2
     - 1.07% / 1.17%

Hold is at 5 ps of uncertainty in the base and 10 ps in the automotive revision.
The base's layouts and figures are those of run 010, byte for byte. The
automotive partitions' runs hold ``tool:`` rows in signoff/pending for the four
targets that sign-off has no figure for, under which nothing failed.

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
  in the memory partition, 1,375 at the top) and its slew by resizing and
  buffering, and the setup that rerouting cost inside each level was won back by
  swapping a few cells on the late paths to the low threshold voltage
  (runs/011-eco.rst). The top's own loss through a partition view is open.

Electrical
  No signal is over 120 ps in the base or 90 ps in the automotive partitions at
  any corner, and no clock pin over 70 ps. The top's nets behind tied partition
  outputs needed the ECO to see them as sign-off does (runs/011-eco.rst); one of
  them is still 0.66 ps over at the automotive top.

Power and drop
  The partitions' supply pins are cut into tiles clear of the top's straps, M5
  straps stand at both ends of the die, and the memory partition's straps are
  7.2 um apart (run 010). The drop is under 1.5% at every level. Idle power is
  under 15% of full load at every level once the router's configuration and link
  input registers got clock gates (run 010).

Layout
  The outlines are those fixed at RTL freeze, and every level routes with no
  marker. The ECO moved at most 7 cells of a level and no macro.

Test
  Scan chains of at most 1,000 flops (13, 26 and 89 at the three levels) shift
  in netlist simulation, and no control output is unknown after reset.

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
   * - Automotive top: SS setup against the base
     - +10.09 ps against +11.33 ps (sign-off goal)
     - router 2's timing view asks 1.2 ps more setup at ``scan_in[1]``, because the
       router's ECO rerouted a clock leaf after its hold repair nudged a register
       on it by one site; the top's ECO timed itself against the partitions' ECO
       views and could not see the loss (runs/011-eco.rst)
   * - Automotive top: signal transition
     - 1 pin at 90.66 ps against 90 ps
     - the ECO's 5% margin is taken on its own extraction, which reads the pin
       lower than sign-off does
   * - SS setup of each clock against the base (own check)
     - shift mode: router ``noc_clk`` -0.26 ps, memory partition ``mc_clk``
       -0.01 ps; top ``noc_clk`` -1.24 ps (functional) and -1.15 ps (shift),
       ``fab_clk`` -10.24 and -10.38 ps
     - in the partitions the port budgets count from the register nearest the
       mean clock arrival, which the clock wires' new neighbours moved by a
       fraction of a picosecond; at the top the partitions' ECO views, as for
       the setup goal
   * - Targets that sign-off has no figure for, in the automotive revision:
       setup of each clock and its total against the base, SLVT share,
       hold-cell area, macros kept apart from cells
     - SLVT share, hold-cell area and macros pass (``make checks-eco``); the setup
       of each clock misses (row above)
     - the command's figures give each mode's worst over all clocks, and
       ``[frozen]`` keeps every cell's place or none (``tool:`` rows in
       signoff/pending)
   * - Hold-cell area at the automotive top
     - 9.31% of cell area, under 10%
     - the layout tool pads every narrowly met endpoint whenever hold repair
       runs, and the top had no endpoint under its margin
   * - Hold slack of the automotive memory partition
     - +3.6 ps at FF (sign-off)
     - hold repair may not spend setup below the highest of the clocks' base worst
       slacks, which stops it on a few input paths
   * - Resets run, seed 162 of 200
     - fails in the sign-off's simulator
     - not diagnosed (the sign-off runs seed 1)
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

- In the ECO, keep every clock sink on its site during the repairs themselves,
  so that no clock wire is rerouted, and time the top's ECO against the base
  with the base's partition views, so that a change in a partition's view shows
  as a loss at the top. Take the slew margin at the top to 10%.

- A characterized register-file view at SS and FF, so that the timing, power
  and drop figures through the register files stop being estimates.
- Hold repair in the ECO only where an endpoint misses its margin, with the
  padding left out where none does. That would keep the top's hold cells near the
  base's 8.2% of its area.
- The early clock tap of the register files, which would take most of the input
  delay cells out of the partitions.
- A register on the controller's write data in the top's slice, and root clock
  gates for the top whose enables come from a register ahead of them.
- The resets run's seed 162 diagnosed in both simulators.
