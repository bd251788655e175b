Run 014: tied outputs and SDC readback in the hand-off
======================================================

Two gaps were left in the hand-off of release 1.0. The timing views have no arc
to an output that is tied inside the level, so a user must hold such a port at
its value, but no list of those ports was handed off. And only the top's
functional SDC had been read back once by hand (run 010); the shift-mode files
and the partitions' files never were.

This run adds both to ``make handoff`` and runs it on a copy of run 013's build
(the release layouts of 64bfdf7), from a checkout of this commit's changes. No
layout, netlist or Liberty view changed.

Tied outputs
------------

``handoff/tied.tcl`` loads each finished level and traces every connected
output port back through buffers, to a tie cell or, at the top, to a partition
output that the partition's own list names. The flow already traced the
partitions' outputs in this way for the top's case analysis. The lists it wrote
agree with that trace.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs
     - Tied, base
     - Tied, automotive
   * - ``noc_router``
     - 731
     - 33 (bits 138:128 of the inner, outer and memory ``tx_flit``)
     - 33
   * - ``noc_mem``
     - 949
     - 0
     - 0
   * - ``noc_segment``
     - 1,812
     - 22 (bits 138:128 of ``west_tx_flit`` and ``east_tx_flit``)
     - 22

SDC readback
------------

``handoff/sdc.tcl`` now also writes, for the constraints that it reads, the
clocks and their periods, the number of timed endpoints (register data pins and
output ports with both a setup and a hold slack) and the worst and summed setup
and hold slack over them, at SS with the view's SS parasitics. A second session
reads the written SDC on the same layout and must give the same lines. All twelve
files read back equal:

.. code-block:: text

   base noc_segment func: the written constraints read back with the same timing
   eco noc_segment shift: the written constraints read back with the same timing

   base noc_segment func
   clock fab_clk period 2000.000000
   clock mc_clk period 1250.000000
   clock noc_clk period 1000.000000
   endpoints timed 23970 untimed 9011
   setup worst 16.6586 sum 24619779.463
   hold worst 37.9899 sum 3515319.125

The base top's worst setup and hold at SS equal those read back by hand in run
010 (16.66 and 37.99 ps). ``make handoff-selftest`` writes a copy of the
router's functional file with the period of ``noc_clk`` at 1,010 ps and reads
it back. The comparison failed, as it must:

.. code-block:: text

   handoff-selftest: the readback fails on the bad constraints, as it must
   < clock noc_clk period 1000.000000
   > clock noc_clk period 1010.000000
   < setup worst 14.1913 sum 15089655.348
   > setup worst 24.1913 sum 15241210.368

The comparison sees what changes timing at SS. A constraint that changes only
FF or TT timing, or an exception on a path whose slack it leaves unchanged, is
not seen.

Stream step
-----------

In the fresh checkout beside the copied build, every level's GDS was streamed
again, because the rule compared the stream script's date with the GDS. The
streamed files differed from run 013's only in the dates that the GDS header
and each structure carry. The step now reruns on a stamp of its inputs' content
(the finish stage's stamp, the stream script, the partitions' GDS and abstract
stamps), like every other stage. After the stamps were first written, touching
every script left the layout targets with nothing to do.

The hand-off wrote 72 views (66 before, and six tied-output lists). Made again
in an empty folder from 8b54b45, every view but the GDS files and the new lists
came out byte for byte equal to run 013's hand-off, and the GDS files carry the
dates of this run's streaming. The first selftest rule ran the hand-off's input
stamps, which remove the manifest, so a selftest after ``make handoff`` left
none. It now reads the finished hand-off and stops if the readback is missing;
run after ``make handoff``, it left the 72-view manifest in place.
