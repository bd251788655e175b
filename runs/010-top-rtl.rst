Run 010: the top's controller port slice and root clock gates
==============================================================

Two misses of run 009 were traced to the top's RTL, which was frozen at af29e28,
and are mended here: the flat setup miss at ``mc_wdata_ready`` (commits 9b03871
and d0ec392) and the top's idle power (8826839, 6202279 and ca63072). This run
reaches synthesis, equivalence, the early sign-off and the function checks. No
layout was built, so the figures that need one are estimates on run 009's routed
top.

Controller port slice
---------------------

Run 009's own flat timing check reported::

   flat timing func SS setup: WNS -20.61 ps, TNS -41.16 ps, 2 failing endpoints: FAIL
     worst mc_wdata_ready -> u_mem/u_wbuf_0.u_macro/ren_in

The top had no ``mc_clk`` register. Its views therefore counted the ``mc_``
budgets from the bare clock and the flow padded hold with two delay cells at the
pin, while flat timing counted the same budgets from the memory partition's
registers, 186 ps later at SS, and found those cells in a setup path.

The top now has an ``mc_clk`` slice of its own (``u_mc_slice``). Commands pass a
full slice with ``mc_cmd_ready`` registered, and read data one register, so both
take one more ``mc_clk`` cycle and a read's round trip is two cycles longer. The
``mc_`` budgets stay at 500 ps and now count from the slice's registers at every
level. The slice's valid bits are reset through a new ``mc_clk`` synchronizer,
and its 351 flops form one new scan chain (``TOP_SCAN_CHAINS`` 11, ``top_scan``
ending in ``mc_clk 1``), which the constraints check against the design's scan
ports.

Write data was first given a full slice too. The memory partition then counts a
line as taken once it is in the slice and acknowledges the write, so a
controller that stalls write data sees the acknowledgement before it has the
line, and an ``mc_rst_n`` can drop a line that was acknowledged. The review run
``slot_reuse`` failed on exactly that in both simulators::

   ERROR 145000: fab0 B before the memory took line 2bc, port 0 write id 1 addr af00 len 1

and the bench's ``resets`` case, which holds one write across ``noc_rst_n``,
failed as well (a read reached the controller while the line waited in the
slice). Write data therefore passes straight through. Because the partition
sends a line's data once the slice has taken its command, a beat is shown at
the pins only while a write command taken there still lacks its data; without
that, the random runs failed with ``controller port: write data ahead of its
command``. The write data path from ``mc_wdata_ready`` into the partition stays
combinational, as the plan's 570 ps budget for the partition assumed, and is now
counted from the top's own registers at both levels.

Root clock gates
----------------

Run 009's idle check reported::

   noc_segment  idle power              19.43 %   limit <= 15 %      FAIL

The top's own cells drew 4.71 mW when idle and 9.61 mW at full load (TT, run
009's extraction). Split by what each cell clocks, the idle figure was:

.. list-table::
   :header-rows: 1

   * - Part of the top (idle)
     - Cells
     - Run 009 (mW)
     - With root gates, estimated (mW)
   * - flops on the free-running clocks, 1,921 in the configuration path
     - 2,047
     - 2.58
     - 0
   * - reset synchronizer flops
     - 8
     - 0.01
     - 0.01 (10 flops)
   * - tree that clocks top registers only
     - 729
     - 1.59
     - 0
   * - tree shared by several groups
     - 24
     - 0.16
     - 0
   * - tree that reaches a partition clock pin or a synchronizer
     - 63
     - 0.51
     - 0.51 at most
   * - clock gates
     - 50
     - 0.01
     - 0.00 (nine root gates)
   * - logic and leakage
     -
     - 0.02
     - 0.03
   * - total
     -
     - 4.71
     - about 0.55

Every register of the top but the reset synchronizers is now behind one of nine
root gates, and the free-running valid, credit and ``up`` registers and the
configuration path stop with the rest.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Enable, the OR over its stages of
   * - ``u_root_gate_west``, ``u_root_gate_east``
     - ``noc_clk``
     - link stages: reset, ``in_valid``, ``out_valid``, a credit in or held,
       ``up`` differing from its copy; ingress: reset, a flit in, a request
       held, its strap copy differing, owed or pending credits, done pulses,
       and its record of owed writes differing from the neighbour's ``up``
   * - ``u_root_gate_mem_link``
     - ``noc_clk``
     - the four memory link stages, as above
   * - ``u_root_gate_cfg``
     - ``noc_clk``
     - configuration stages: reset, a valid or done in or held; arbiter: reset,
       a request in or held, queue not empty, a bus valid or done held; strap
       stages: output differing from input
   * - ``u_root_gate_fab0`` to ``u_root_gate_fab3``
     - ``fab_clk``
     - the slice's five channels: reset, ``in_valid``, ``out_valid``, skid entry
       held
   * - ``u_root_gate_mc``
     - ``mc_clk``
     - command channel as above, a write beat shown at the pins, a read beat in
       or held

The configuration stages and the arbiter's bus registers had loaded every
cycle. They now load only with a valid, through local gates, which changes
nothing that a partition reads. The local gates of the wide data registers stay,
since the root gates open for credits and valids alone.

The estimate takes run 009's routed top with its idle and full-load activity,
lists every clock cell by the registers below it, and drops the parts that
stand behind a root gate, assuming the rebuilt tree gives each gate its own
trunk. Counted by the root gate check over each run's power window, every root
gate was closed at all 2,000 ``noc_clk`` edges of the idle window (1,000 for
``fab_clk``, 1,600 for ``mc_clk``). In the full-load window
``u_root_gate_cfg`` was closed at every edge, ``u_root_gate_mc`` at 103 of
1,600 and the others at none. The top's full load therefore falls too, by the
configuration path's flops (2.44 mW) and its tree (1.17 mW), to about 6.3 mW
with the new slice, whose 0.3 mW is taken from its flop count and not from a
run. The segment's idle share should then be about

.. math::

   \frac{4 \times 3.72 + 1.98 + 0.55}{4 \times 21.40 + 15.72 + 6.3} = 16.2\%

against 19.4% before, which still misses the 15% limit. With no idle power at
all in the top it would be 15.7%. The routers' idle draw decides the rest: each
would have to fall from 3.72 to about 3.40 mW.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (c17872f, or run 009 where named)
     - After (ca63072)
   * - Synthesized cells of the top (limit 26,000)
     - 22,725
     - 23,515 with the slice, 23,602 with the root gates
   * - Registers, of them on a free-running clock
     - 8,591, 2,055
     - 8,942, 10
   * - Clock gates on a source clock, behind a root gate
     - 50, 0
     - 9, 60
   * - Bench, 12 runs, Verilator and the four-state simulator
     - pass (run 009)
     - pass, at 9b03871 and at ca63072
   * - Sign-off ``design``, ``bench``, ``size``, ``lock``, ``coverage``
     - pass, coverage 99.5% of branches, 751 of 755 (run 009)
     - pass, coverage 99.3% of branches, 754 of 759
   * - Sign-off ``mutants``
     - 26 of 30 (run 009)
     - 26 of 30, the same four survivors
   * - Equivalence of the synthesized top
     - not rerun
     - equivalent
   * - Early sign-off on the synthesized top
     - not rerun
     - pass
   * - Review runs (``make function-review``)
     - 9 of 9, four-state simulator
     - 9 of 9, both simulators
   * - Root gate runs (``make function-gating``), both simulators
     -
     - 14 of 14

``make function-gating`` runs the bench with the root gates held open and fails
a run in which a register of a group changes at an edge where its gate would
have been closed. Its bad input (``make function-gating-bad``) leaves the
returning credits out of the link stage's enable and fails at 285 ns. Leaving
the write beat out of the controller port slice's enable was also seen failing,
at 923 ns. Coverage lost one branch of the memory partition
(``rtl/noc_mem_merge.sv:207``, a lock held while the controller side is down),
which the shifted controller port timing no longer reaches.

What was not checked
--------------------

* No layout was built. The flat setup miss at ``mc_wdata_ready`` is expected to
  go, because both levels now count the ``mc_`` budgets from the same registers,
  but that is not measured. Sign-off's ``crossings``, timing and power checks
  need the routed top and were not run. The scan chains were not stitched or
  shifted.
* The root gates must be placed beside the clock pins (``noc_clk`` and
  ``mc_clk`` at the middle of the south edge, ``fab_clk`` at the middle of the
  north edge). The layout flow places them by their connections today; an entry
  for ``u_root_gate_`` in ``channel_groups`` is one way to hold them there.
  Their enables from the west and east link pins cross about 410 um to the
  south middle, with 218 and 193 ps of slack in synthesis before any wire.
  Synthesis's layout estimate also fell from 97 to 13 ps of spare time, on the
  output ``east_rx_up``, whose register is now clocked after its root gate.
* The scan stitcher and the idle check's activity map must follow a clock
  through two gates (root, then local). Neither was run.
* The bench's ``resets`` case fails at some seeds other than its own, before
  this change as after it (seeds 2 to 25: 9, 13, 20 and 21 at c17872f; 5, 13, 16
  and 21 at ca63072). Among them is ``response OKAY before the controller
  answered`` shortly after an ``mc_rst_n`` (seed 9 before, seed 5 after). A
  line's last beat taken at the controller model's first reset edge, which the
  model does not record, would give it, but that was not checked. None of these
  failures is diagnosed.
* The idle figures above are estimates from run 009's layout, not a run of the
  idle check.

The root gates in the layout, and why they were taken out
---------------------------------------------------------

The top was then laid out with the gates fixed beside their clock pins (the
``noc_clk`` and ``mc_clk`` gates at x 395 to 401 um on the south edge, the
``fab_clk`` gates at x 408 to 414 um on the north edge). At global routing the
``noc_clk`` group missed setup by 539 ps::

   clock network delay (propagated)   606.6
   input external delay               500.0   east_rx_valid (in)
   ...
   u_root_gate_east.u_icg/ENA          1574.0  data arrival time
   u_root_gate_east.u_icg/CLK          1122.3  (clock at the gate)
   slack (VIOLATED)                    -538.7

The trunk behind each gate now carried the clock across the die, so the top's
registers saw it 607 ps after the pin, while the gate itself saw it at 122 ps.
Port budgets count from the registers' mean arrival, so an enable from a link
pin reaches its root gate about one insertion delay too late, and no wire or
repair can recover that at 1 GHz. The ``fab_clk`` and ``mc_clk`` groups met
timing (+275 and +100 ps), but they hold little of the idle power. The root
gates, their placement in the flow and their check were therefore taken out
again (ef5f32a), and the top keeps run 009's local gates with the new
controller port slice. The segment's idle share is measured on that layout in
runs/010-closure.rst.
