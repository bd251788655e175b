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

The partitions' trees are balanced to about 9 ps at the tree builder's estimate.
The top's looked far worse at that stage, with latencies from 239 to 555 ps, and
hold repair at the tree added 5,528 cells against that estimate, 6,000 of the
10,528 hold cells in all following the top's own input ports. On the routed and
extracted design the flat check finds every ``noc_clk`` register of the segment
within 74.7 ps at SS (451.3 to 526.0 ps) and 40.3 ps at FF, the top's own
registers within 75 ps, and the register files' clock pins within a few ps of the
registers' mean. So the tree stage's estimate, not the tree, drove the top's
hold cells. What was kept of the top's tree fixes keeps the leaf buffers inside
the fences of their registers, which took the clock slew at the east ingress from
190 to under 70 ps.

Flat timing across the hierarchy
--------------------------------

.. code-block:: text

   flat timing func SS setup: WNS -36.96 ps, TNS -86.85 ps, 6 failing endpoints
   flat timing func FF hold: WNS 9.13 ps, TNS 0.00 ps, 0 failing endpoints
   flat timing shift SS setup: WNS 5213.04 ps
   flat timing shift FF hold: WNS 9.13 ps
   flat skew noc_clk SS: spread 74.7 ps over 44081 registers
   flat skew noc_clk FF: spread 40.3 ps over 44081 registers

The six setup misses all start at ``mc_wdata_ready`` and end at the memory
partition's write-buffer read enables. The top's input buffer and two delay cells
(156 ps) stand in front of the partition's pin, so the 500 ps port budget of the
top and the partition's own 570 ps for ``mc_`` inputs do not add up once hold
cells land in the top's channel. The annotation report lists 1,000 of the 1,022
drivers without parasitics, so 22 went unchecked in this run (the check was run
with ``FLAT_UNCHECKED_DRIVERS_OK=1``, and fails without it).

Sign-off
--------

Each level was signed off whole, one at a time (excerpts in runs/excerpts/).
The top's run was stopped in its DRC, which checks the merged GDS in 266 windows
at about eight windows every five minutes and would have needed over three
hours; every other check of the top had reported.
The pending rows were written after the runs that found their misses, so the
partitions' verdicts read FAIL where they would read OPEN with the rows in place,
and the top's check of its levels fails for that reason.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Missed
     - Time
   * - ``noc_router``
     - FAIL
     - 25
     - ir (VDD drop 1.63% against 1.5%), mutants (19 of 30 in its own draw)
     - 54 min
   * - ``noc_mem``
     - FAIL
     - 25
     - mutants (23 of 30), sdc (the two ``mc_clk`` scan chains' ports carry
       0.57 ns against 0.6 ns)
     - 41 min
   * - ``noc_segment``
     - stopped in drc
     - 24
     - electrical (one net's slew, one port without a buffer), ir (5.50% and
       5.13%, fed only at the edge pins), drc (25,225 markers in the 29 of 266
       windows checked); levels, goals and record not reached
     - 58 min, stopped

Timing passes at both partitions in every mode at every corner (36 items each),
as do the clock checks (16 items), LVS, DRC, the gate simulations from three
random starts and from all ones (24 items), equivalence with the synthesized
netlist and with the RTL, and the crossings. The partitions' own mutant draws
differ from the segment's, which the bench catches at 26 of 30, and their
survivors sit in paths that the twelve runs reach but whose results no check
compares closely enough; they get better tests next.

The project's own checks on these layouts are in doc/checks.rst,
doc/checks_flat.rst and doc/checks_scan.rst.
