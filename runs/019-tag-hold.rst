Run 019: every tag held after resets of both sides
===================================================

A fabric port cleared its tag counter and its retired-tag records in any
``fab_clk`` cycle in which ``fab_rst_n`` and its copy of the ``noc_clk`` side's
reset were low together. That copy passes two synchronizers in turn, so it stays
low for two or three ``fab_clk`` cycles after the ``noc_clk`` logic has left
reset. Resets that overlapped, a ``fab_rst_n`` that came just after
``noc_rst_n``, or both at once in mid-traffic therefore cleared the records
while a tag retired by a time-out was still live, and the port sent that tag
again. The late response then reached the newer read.

The fix keeps the clear, which power-on needs, and makes the same cycles load a
port-wide count of five drain ticks (``hold_left`` in rtl/noc_fab_slave.sv). No
slot is taken while it runs, so every tag is held for 16 to 20 drain steps after
the ``noc_clk`` side leaves reset, whatever the two resets' timing. The count is
loaded again in every cycle of the resets, so a tick already on its way through
the synchronizer is not counted. The cost is the wait after power-on: a fabric
port sends its first packet about 5,120 ``noc_clk`` cycles after ``noc_rst_n``
rises while ``FAB_TIMEOUT`` is 0.

Review runs
-----------

Five review runs (in CI) retire tag T by a time-out at ``FAB_TIMEOUT`` 2 with
the west neighbour holding its answer, reset both sides, write the map and
``FAB_TIMEOUT`` again, and send new reads. The held answer is released one cycle
after the first new read leaves, or 3,840 cycles after its request if none does.
The runs check that T is not sent again within the drain time (8,192 cycles) of
its SLVERR answer and that every new read gets its own data.

.. list-table::
   :header-rows: 1

   * - Run
     - Resets
     - Run 018's RTL
     - This run
   * - ``retire_overlap_fab_first``
     - ``fab_rst_n`` 16 to 30 cycles, ``noc_rst_n`` asserted 2 to 6 ``fab_clk`` cycles before it rises
     - fails, seeds 1 to 8
     - passes
   * - ``retire_overlap_noc_first``
     - ``noc_rst_n`` 24 to 60 cycles, ``fab_rst_n`` asserted 2 to 6 ``fab_clk`` cycles before it rises
     - fails, seeds 1 to 8
     - passes
   * - ``retire_after_noc_release``
     - ``fab_rst_n`` one ``noc_clk`` cycle after ``noc_rst_n`` rises, with ``fab_clk`` low and high at the rise
     - fails on the trial with ``fab_clk`` high, seeds 1 to 8
     - passes
   * - ``retire_at_noc_release``
     - ``fab_rst_n`` in the cycle in which ``noc_rst_n`` rises, both phases
     - fails, seeds 1 to 8
     - passes
   * - ``retire_together``
     - both in the same cycle, ``noc_rst_n`` twice as long or more
     - fails, seeds 1 to 8
     - passes

On run 018's RTL, T left again 205 to 317 cycles after its time-out::

    node 31 sent tag 0 again ... whose response is still due
    answered with another read's data

With the hold, T leaves again 10,303 to 10,515 cycles after its time-out, and the
last new read is answered at most 10,715 cycles after the later release, against
one and a half drain times (12,288). Both simulators were run on each case.

Both benches now wait 5,150 ``noc_clk`` cycles after their power-on reset and
raise their watchdogs by as much. Without the wait, 2 router runs and 7 segment
runs of the sign-off bench failed on traffic that could not leave the fabric
ports. The workload runs print ``traffic_from_ns`` after the wait, and sign-off
takes power from there, since the idle wait had brought the router's whole-run
figure from 60.1 mW down to 21.4 mW.

Automotive hold repair
----------------------

On the new router the automotive ECO read 1.4 ps of hold, and sign-off -1.1 ps
on ``mem_rx_flit[124]`` to ``u_input_mem.dest_low_q[0]`` and two
``outer_rx_flit`` inputs. Hold repair kept setup above the best base worst slack
of all clocks, so ``fab_clk``'s 124 ps barred it from every ``noc_clk`` path with
less. It now runs a second pass with the guard of the clocks that still miss
the margin.

.. list-table::
   :header-rows: 1

   * - Automotive ECO, stage's extraction
     - Hold, one guard
     - Hold, second pass
     - Setup ``noc_clk`` (base)
   * - router
     - +1.43 ps (guard 124.2 ps)
     - +10.05 ps (guard 17.0 ps)
     - +19.1 ps (+17.0)
   * - memory partition
     - +3.57 ps (guard 105.5 ps)
     - +6.90 ps (guard 21.7 ps)
     - +23.7 ps (+21.7)
   * - top
     - +5.31 ps, no repair
     - as before
     -

Sign-off read the automotive router at +5.7 ps and the memory partition at
+4.0 ps (partial runs, below).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup SS
     - Hold FF
     - Notes
   * - ``noc_router``
     - whole, ``--release``
     - SIGNOFF PASS, 29 checks
     - +20.7 ps (shift +4,472.8 ps)
     - +5.9 ps
     - drop 0.67% (worst rail); power 60.36 mW from the traffic window; mutants 27 of 30 and 18 of 20
   * - ``noc_mem``
     - whole, ``--release``
     - SIGNOFF PASS, 29 checks
     - +23.8 ps (shift +5,259.6 ps)
     - +8.4 ps
     - layout of run 013; bench and power on the new benches; mutants 29 of 30 and 16 of 20
   * - ``noc_segment``
     - whole, ``--record``
     - SIGNOFF FAIL, 28 passed, failed ``levels``
     - +12.5 ps (shift +2,338.9 ps)
     - +2.6 ps
     - the memory partition's report then predated the adapter; drop 1.21%; port skew 39.5 ps
   * - ``noc_segment``
     - whole, ``--release``
     - SIGNOFF PASS, 30 checks
     - +12.5 ps (shift +2,338.9 ps)
     - +2.6 ps
     - same layout, after the memory partition's run
   * - ``noc_router-eco``
     - ``slack``
     - passes
     - +20.8 ps
     - +5.7 ps
     - no whole run
   * - ``noc_mem-eco``
     - ``slack``, ``electrical``
     - pass
     - +22.9 ps
     - +4.0 ps
     - no whole run
   * - ``noc_segment-eco``
     - none
     -
     -
     -
     - no sign-off run

The ECO netlists of all three levels are proved equivalent to the RTL (scan
enable at 0). Our own checks on the base layouts: flat setup +20.8 ps and hold
+2.5 ps (shift +2,059.6 ps), flat ``noc_clk`` skew 63.6 ps at SS and 47.9 ps at
FF, clock transition 50.2, 58.9 and 60.7 ps, SLVT 0.02, 0.02 and 0.00%,
hold cells 4.20, 3.49 and 7.51% of cell area, IR at 1.2 mW per macro 1.37% and
0.89% at the partitions.

Layout
------

Only the router's netlist changed (37,288 cells from synthesis against 36,634).
The router and the top were laid out again from synthesis, and the memory
partition keeps its layout of run 013. The router's flow read +17.0 ps of setup
and +9.4 ps of hold after routing, the top's +11.4 ps and +10.7 ps. The top's
routed stage lifted no partition clock pin this time and gave one clock net a
repeater.

Not run or not met
------------------

- The automotive levels have no whole sign-off run on these layouts, and
  ``make checks-eco`` was not run.
- The idle-power check could not run: its full-load run (not a sign-off run)
  fails. With the traffic starting 5,150 cycles after power-on, fab0's third
  write is answered SLVERR before the memory partition takes it, and the run
  stops at its watchdog. It fails the same way with run 018's adapter, and with
  a wait of 6,144 cycles it passes, so the hold is not its cause. Not yet found.
- The own IR check of the top and ``make handoff`` were not run on these
  layouts, and the automotive top's picture is run 018's.
