Run 010: idle power by clock and part, and the router's free-running registers
==============================================================================

Run 009 left the idle-power check at 14.1% for the router (router 1 in the
workload), 12.6% for the memory partition and 19.4% for the whole segment, both
against the full-load run, with a limit of 15%. In the full-load run each router
idles at 17.4% of its power. We broke the standard-cell power of run 009's routed
layouts down by clock and by part, with the idle check's own activity, found why
the router's share rises under full load, and cut the router's idle power in its
RTL (f44a030). The router was then rebuilt from synthesis to its finished layout,
and the idle check was run again on it. The memory partition and the top were not
rebuilt.

Breakdown of run 009
--------------------

``make power-breakdown`` (``checks/power_cells.tcl`` and
``checks/power_breakdown.py``, see the checks document, Power breakdown) reads the
same routed DEFs, the sign-off's ``TT`` parasitics and the same SAIF files as the
idle check. At every level the parts add up to the power tool's own groups, and
the totals are the idle check's figures: router 1 draws 3.724 mW at idle and
26.379 mW in the workload, the memory partition 1.981 mW at idle and 15.715 mW at
full load, and the top's own cells 4.713 and 9.609 mW.

.. include:: excerpts/010-power-breakdown.rst

Why the router's share rises under full load
--------------------------------------------

Router 1 idles at 3.724 mW in both cases, so the share changes with its loaded
power alone. In the workload, router 1 alone streams through the controller port
and every one of its four outputs carries a flit in every cycle (the bench's
``router_flits_per_cycle`` is 3.998). In the full-load run the four routers share
the controller port, so each router's memory output and fabric response path
carry a flit in one cycle of four, while both link outputs still run at full
rate. The valid pins of router 1 in the two windows (fraction of cycles high):

.. list-table::
   :header-rows: 1

   * - Run
     - ``outer_tx_valid``
     - ``inner_tx_valid``
     - ``mem_tx_valid``
     - fabric responses
     - Flits per cycle
   * - workload
     - 1.00
     - 1.00
     - 1.00
     - 1.00
     - 4.0
   * - full load
     - 1.00
     - 1.00
     - 0.25
     - 0.25
     - 2.5

The other three routers show the same figures in the full-load run (21.37 to
21.40 mW each). The 5.0 mW between the two runs lies in the logic (8.58 against
5.88 mW on ``noc_clk``, 0.87 against 0.23 mW on ``fab_clk``), the registers behind
the gates (1.3 mW) and the tree behind them (0.2 mW). Nothing in the idle figure
depends on the load. Full load is the segment's highest sustained traffic and
stays so, which leaves the idle power itself as the only thing to cut.

Where the router's idle power went
----------------------------------

Of router 1's 3.724 mW at idle, 2.079 mW was drawn by 2,208 registers on the
free-running ``noc_clk`` and 0.975 mW by the ``noc_clk`` tree ahead of the gates,
most of whose leaves fed those registers. The fabric side drew 0.486 mW on
``fab_clk``, the tie cells and the buffers behind them 0.169 mW, and leakage
0.01 mW. The registers fall into four groups:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Idle (mW)
     - Why they were clocked at idle
   * - configuration (``u_config``: route table, address map, time-outs)
     - 664
     - 0.84
     - enable flops on the free-running clock, so that a write is never lost
       behind a port gate, although they change only in reset and on a write
   * - input pin registers (``in_flit_q`` and the destination halves of the two
       links and the memory input)
     - 450
     - 0.54
     - loaded from the pins in every cycle, so that a flit is taken with every
       port gate off, although they are read only behind ``in_valid_q``
   * - storage of the done FIFO (``noc_clk`` side of the fabric adapter)
     - 256
     - 0.32
     - enable flops in the two-clock FIFO module, which the memory partition
       also uses
   * - credits, time-outs, pin and bus registers, idle detection, synchronizers
     - 301
     - 0.38
     - must see every cycle

On ``fab_clk`` the head FIFO's storage (480 flops, 0.30 mW) is the same case as the
done FIFO's. Leakage is under 1% of the idle power at every level, so the kit's threshold
mix offers nothing here.

Fix
---

Both fixes stay inside the router (f44a030):

* The configuration registers take their own clock gate, opened by the registered
  write strobe or by reset. A write opens it whatever the state of the port
  gates, so the case of the design review's DR-11 (writes lost behind a gate)
  does not come back. The bus registers, the fence and the two write pulses stay
  on the free-running clock.
* The data bits of each link and memory input register take a gate opened by
  ``rx_valid`` at the pin. The register still takes a flit in the cycle that it
  arrives, with every port gate off. ``in_valid_q``, ``up`` and the credit return
  stay on the free-running clock.

Both gates are the project's clock-gate wrapper and open in scan shift. The router
now has 13 clock gates (9 before). The bench passed all 14 runs in both
simulators (the sign-off's twelve, ``fullload`` and ``idle``), with the same
figures as before (3.998 flits per cycle, an idle hop of 5 cycles, the full load
drained after 6,116 cycles), and so did the nine review runs in both simulators.

Results
-------

The router was synthesized and laid out at f44a030 with three threads in its own
build folder, and its parasitics were extracted by the sign-off's ``parasitics``
check alone. The idle check then ran on it with the activity of the new RTL.

.. code-block:: text

   run 009: noc_router   idle power              14.12 %   limit <= 15 %      PASS (u_router1)
   now:     noc_router   idle power               7.21 %   limit <= 15 %      PASS (u_router1)

.. list-table::
   :header-rows: 1

   * - Router 1
     - Run 009
     - Now
   * - idle (mW)
     - 3.724
     - 1.826
   * - ``noc_clk`` tree ahead of the gates, at idle (mW)
     - 0.975
     - 0.451
   * - ``noc_clk`` registers on the free-running clock, at idle (mW)
     - 2.079
     - 0.701
   * - registers on free-running clocks
     - 2,208
     - 1,094
   * - workload (mW), idle share
     - 26.379, 14.1%
     - 25.313, 7.2%
   * - full load (mW), idle share
     - 21.366, 17.4%
     - 20.081, 9.1%
   * - setup, SS, after the finish (ps)
     - +10.8
     - +12.2
   * - hold, FF, after the finish (ps)
     - +13.6
     - +9.8
   * - hold cell area
     - 4.00%
     - 3.92%

The full-load power fell by 1.3 mW as well, because the configuration registers
no longer clock under load; the input registers still do on links that carry a
flit in every cycle. The new router's own breakdown, generated the same way, is
in ``excerpts/010-power-breakdown-router.rst``.

The segment's figure was taken again with the new router's results, the memory
partition's and the top's layouts of run 009 and the activity of the new RTL. The
top's layout was not rebuilt, so its own cells are timed with run 009's router
views and the figure is an estimate until the top is rebuilt:

.. code-block:: text

   run 009: noc_segment  idle power              19.43 %   limit <= 15 %      FAIL
   now:     noc_segment  idle power              13.23 %   limit <= 15 %      PASS
            u_router1: full 20.080 mW, idle 1.826 mW (9.09%)
            u_mem: full 15.715 mW, idle 1.981 mW (12.60%)
            top: full 9.612 mW, idle 4.712 mW (49.02%)
            all 6 instances: full 105.793 mW, idle 13.997 mW

On the new layout the sign-off's ``slack`` and ``electrical`` checks pass (setup
+17.9 ps, hold +5.0 ps, against +12.7 and +13.4 ps at run 009), and so do the
project's own scan shift (13 chains, 9,572 flops) and reset simulations, the
utilization (57.95%) and the SLVT share (0.01%).

What is left
------------

The router's remaining idle power is 1.83 mW. The two flop FIFOs of the fabric
adapter draw 0.63 mW of it, because ``noc_cdc_fifo`` writes its storage through
enable flops on the free-running write clock. Gating that storage with the push
would change a module that the memory partition also uses (its command FIFO, 416
flops, draws 0.53 mW of that partition's 1.98 mW), so it is left for a change of
both partitions. The rest stays by design: the ``noc_clk`` tree ahead of the gates
(0.45 mW), the credit, time-out, bus and synchronizer registers (0.38 mW), the
``fab_clk`` tree (0.15 mW) and the tie cells with their buffers (0.17 mW), which
draw the same in every run.

At the top, 1,504 flops of ``u_cfg_bus.east_requests`` draw 1.90 mW of the top's
4.71 mW at idle, and the top's ``noc_clk`` tree ahead of its gates 1.85 mW. The
top's clock gating lies outside this run, which only measured it.

Not run
-------

* The router was not signed off whole. Of the sign-off's checks only
  ``parasitics``, ``slack``, ``electrical``, ``equiv`` and ``crossings`` ran on
  the new layout, and passed. ``clocks`` was started with them and stopped
  unfinished after 30 minutes, so it is counted as not run. The gate-level runs,
  IR drop, DRC, LVS, coverage and the mutant check did not run, and neither did
  the project's IR and flat timing checks. The mutant check draws from the RTL,
  which has changed, so its draw will not be the one of run 008.
* The memory partition and the top were not rebuilt. The top's layout still
  holds run 009's router views.
* The plan (Clock and power structure) and the interface specification
  (Configuration bus) were brought in line with the new gates. The change to the
  clock structure has not yet been through the design review.
