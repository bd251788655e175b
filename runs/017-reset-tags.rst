Run 017: retired tags kept through resets of both sides
=========================================================

A fabric port gave out a live tag again after ``fab_rst_n`` and ``noc_rst_n``
came one after the other, so a late response reached a newer read. This run
mends the adapter, lays out the router and the top again with both revisions,
and signs every level off whole.

Cause and mend
--------------

Each side's reset cleared its own records of retired tags, and a record
survived a reset of one side only because the other side held its own. After
``fab_rst_n`` the ``noc_clk`` side kept the port fenced through ``retire_live``
and its pending slots, and ``noc_rst_n`` cleared both. After ``noc_rst_n`` the
records stood on the ``fab_clk`` side alone, and ``fab_rst_n`` cleared them. In
either order the ``fab_clk`` side then reloaded its tag counter from the
``noc_clk`` side's ``sent_seq``, which ``noc_rst_n`` had set to 0, so the first
read after the two resets left with the retired tag about 600 cycles after its
retirement.

Now the ``fab_clk`` side keeps its tag counter and its records through a reset
of either side alone. Its own reset retires the slots that are busy as it
comes, as the link going down does, and restarts the window at the kept
counter. Both are cleared only while both sides are in reset together, as at
power-on, which the ``fab_clk`` side sees through a new two-flop synchronizer
of the ``noc_clk`` side's synchronized reset. The reload of the tag counter
through ``tag_snapshot`` is gone. The interface specification (Fabric port) and
the integration notes (Resets) say so, and ask for both resets together for at
least 8 ``fab_clk`` cycles at power-on.

Four review runs were added to the segment testbench (in CI through ``make
function-regress``). Each holds the answers to reads of the west memory, puts
``fab_rst_n`` and ``noc_rst_n`` one after the other with step values drawn from
the seed, then sends new reads to the same region and releases the held answers
one cycle after the first new read reaches the west memory.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Before (RTL of run 016)
     - After (seed 1)
   * - ``retire_fab_then_noc``
     - one read retired by its time-out at ``FAB_TIMEOUT`` 2, then ``fab_rst_n``, then ``noc_rst_n``
     - tag 0 sent again 1,002 cycles after its request, the new read answered OKAY with the old read's data
     - first new read with tag 1, all answered OKAY, the last 537 cycles after ``noc_rst_n``
   * - ``retire_noc_then_fab``
     - the same, ``noc_rst_n`` first
     - tag 0 sent again, the same wrong answer
     - tag 1, the last answered 518 cycles after ``fab_rst_n``
   * - ``cut_noc_then_fab``
     - four reads cut by ``noc_rst_n`` with the time-out off, then ``fab_rst_n``
     - tags 0 to 3 sent again, four reads answered with others' data
     - first new read with tag 4, the last answered 526 cycles after ``fab_rst_n``
   * - ``cut_fab_then_noc``
     - four reads cut by ``fab_rst_n``, then ``noc_rst_n``
     - tags 0 to 3 sent again, four wrong answers
     - tag 4, the last answered 545 cycles after ``noc_rst_n``

The runs failed so in both simulators on the old RTL (seeds 1 to 40 in the
two-state build) and pass in both on the new one; seeds 1 to 30 of each pass in
the two-state build. The bound is one and a half drain times of the later reset.

The reference model
-------------------

With the mended adapter, resets seed 149 of the regression failed (``controller
read of line 380cd (tag 8) matches no request``). After ``mc_rst_n``, fab0 and
fab2 both read lines 38115 and 38116. The model gave the first command for
38115 to fab2 and so took fab2's older read of 380cd as lost, and that read's
command came next. The model now lets a command that matches no request revive
a request that an earlier match took as lost, where another source's waiting
request can take the served request's command in its place. The model-rule bad
inputs still fail (``make function-review-bad``), and the resets run passes at
seeds 1 to 200 (``make resets-sweep``).

Layout
------

The router was built again from synthesis and the top from its unchanged
netlist with the new router views. The memory partition's netlist came out
byte for byte that of run 016 (the limit on ``noc_clk`` against ``mc_clk``
changed a comment only), so its layout stands. The router's adapter lost the
13 flops of ``tag_snapshot`` and gained two synchronizer flops, and sign-off's
count of excepted endpoints fell from 18,616 to 18,391, the one figure that left
the router's record.

The automotive top's ECO first repaired hold to 5 ps over the 10 ps
uncertainty, as in run 016. The new base top ended its fabric slices' input
paths at +8.3 to +10 ps, so the ECO padded 1,725 of them and the top's
hold-cell area rose to 11.03% against a limit of 10% (the base alone has
9.65%). In run 016 the base's worst hold was +10.0 ps and the ECO added 55
cells. The top's ECO margin is now 3 ps (``eco_top_hold_margin``), which still
covers the shift mode's mean clock arrival 2 ps earlier. On the final top
(after the clock lift below) its worst hold was 3.27 ps in the ECO's own timing,
so it added no hold cell, and the area is 9.67% in both revisions. The
partitions keep 5 ps, and their ECO outputs came out byte for byte as before the
change.

.. list-table::
   :header-rows: 1

   * - Level
     - ECO cells added
     - Resized
     - Moved
   * - ``noc_router``
     - 601
     - 19
     - 0
   * - ``noc_mem``
     - 958
     - 22
     - 1
   * - ``noc_segment``
     - 50
     - 53
     - 0

The top's first whole run on its new layout failed one item of ``clocks``, and
was stopped there:
sign-off holds the registers on port paths within 5% of the period (50 ps) of
their mean clock arrival, and the west receive stage arrived 50.45 ps early
(``port_skew/func/SS/noc_clk``, 5 of 556 port registers over). The tree had left
the whole west end early: at sign-off ``u_west_rx_stage`` averaged 44 ps before
the mean of every ``noc_clk`` register, ``u_west_ingress`` 39 ps and
``u_cfg_west_hop`` 40 ps, with the late end at +49 ps. A first mend lifted early
subtrees at the tree stage by the tree builder's estimate, in which the west end
was only about 20 ps early. It lifted two other subtrees and made the skew worse
(52.67 ps, 30 registers over, in a partial run). The lift now runs in the routed
ECO stage of the base flow, on its extraction, where it found the west end
(``clknet_8_0_0_noc_clk``, 349 registers, 25.5 ps early on average and 56 ps at
most) and two smaller subtrees, and put one ``BUFx4`` tree buffer at the root of
each before the stage's hold and slew repair (``clock_lift`` = 25 ps, the top
only).

The re-streamed partitions first made their fresh sign-off reports stale for the
top, because sign-off ties a partition's report to its GDS by content and each
stream wrote new time stamps. The GDS is now written without them, so the same
layout gives the same bytes, and the partitions' layouts and GDS came out byte for
byte as in their whole runs after every change to the top's flow.

The automotive top's ECO also stopped once on its own rule that no clock may end
worse than it started: ``mc_clk`` read 0.002 ps lower after the repairs, on a port
path whose two cells were low-threshold already. The stage now compares figures
to the 0.01 ps to which it prints them, the resolution of the revision's own
setup check.

No ECO script, patch or metal change became unneeded with the new layouts. The
base's hold and transition ECO (``flow/eco.tcl``) and the automotive stage
(``eco/``) are scripted stages that read whatever routed database they are
given, and both ran on run 017's layouts.

Sign-off
--------

Every level was laid out at 4 threads a run, and each whole run went one at a
time at 11 or 12 jobs, partitions first. The partitions' layouts and GDS are
byte for byte those that their whole runs read, after every later change to the
top's flow.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict
     - Setup SS, func / shift (ps)
     - Hold FF (ps)
     - Drop VDD / VSS
   * - ``noc_router``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks
     - +16.13 / +4,341
     - +9.61
     - 0.61% / 0.45%
   * - ``noc_mem``
     - base
     - SIGNOFF PASS with ``--release``, 29 checks
     - +23.80 / +5,260
     - +8.40
     - 0.50% / 0.40%
   * - ``noc_segment``
     - base
     - SIGNOFF PASS with ``--release``, 30 checks
     - +4.93 / +2,748
     - +8.37
     - 1.09% / 1.19%
   * - ``noc_router``
     - automotive
     - SIGNOFF PASS, 30 checks
     - +22.02 / +4,615
     - +4.40
     - 0.61% / 0.45%
   * - ``noc_mem``
     - automotive
     - SIGNOFF PASS, 30 checks
     - +31.76 / +5,297
     - +4.05
     - 0.50% / 0.40%
   * - ``noc_segment``
     - automotive
     - SIGNOFF FAIL, 30 passed, ``electrical`` failed
     - +7.37 / +3,122
     - +3.37
     - 1.06% / 1.19%

The automotive top passed 30 checks and failed ``electrical``: on the west end's
leaf net ``clknet_leaf_8_noc_clk``, below the ``BUFx4`` that the clock lift put
where the tree had a ``BUFx12f`` driver, two clock pins reach 98.17 ps
(``u_west_tx_stage.u_flit_gate.u_icg/CLK``) and 90.85 ps at SS, 94.75 ps at TT
and 95.27 ps at FF, against the revision's 90 ps; the base's 120 ps passes. The
ECO stage holds clock nets, so the mend belongs in the base's lift, most likely a
buffer of the driver's strength, and was not tried in this run. The items stand
in signoff/pending.

The router's first whole run on its new layout failed only ``record``: its count
of excepted endpoints moved from 18,616 to 18,391, and a record run of the
``exceptions`` check renewed it. The records of the top and the automotive
levels were renewed from partial record runs (slack, size, placement, routing,
power) of the final layouts. Excerpts: runs/excerpts/017-signoff.txt.

Mutants: the router's own draw catches 27 of 30 and 19 of 20 with the survivors
of run 016 (7, 8, 18 and control 98). The memory partition's catches 28 of 30
and 17 of 20. The segment's catches 26 of 30 with the four survivors of run 016
(8, 12, 18, 21) and 19 of 20 in control logic: survivor 99 inverts
``slot_busy[4]`` in router 2's ``slot_cut``, so ``fab_rst_n`` leaves that busy
slot unretired. It shows only once the port's kept tag counter comes round all
8,192 tags within the drain time, and no bench run issues that many packets from
one port around the two resets (README, weaknesses).


Our own checks on run 017's layouts (``make checks``, ``make checks-eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - Router
     - Memory partition
     - Top or segment
   * - Scan shift (chains, longest)
     - 13, 868
     - 26, 538
     - 89, 903
   * - Reset (control outputs known)
     - 14
     - 14
     - 28
   * - Utilization, channels
     - 57.94%
     - 62.14%
     - 11.93 um
   * - SLVT share, base / automotive
     - 0.03% / 0.03%
     - 0.02% / 0.02%
     - 0.00% / 0.01%
   * - Hold-cell area, base / automotive
     - 4.23% / 4.70%
     - 3.49% / 4.22%
     - 9.67% / 9.67%
   * - Idle power, base / automotive
     - 7.37% / 7.35%
     - 12.22% / 12.20%
     - 13.31% / 13.29%
   * - IR drop at 1.2 mW per macro, base / automotive
     - 1.23% / 1.23%
     - 0.89% / 0.89%
     - 1.22% / 1.22%

Flat across the hierarchy, base: setup +8.63 ps, hold +8.35 ps, shift-mode
setup +2,482.86 ps. The flat ``noc_clk`` skew fails: 110.7 ps at SS over 44,025
registers against 100 ps (81.4 ps at FF). Router 0's registers arrive from
446.4 ps and the memory partition's from 451.8 ps, while the top's own reach
557.1 ps (``u_mem0_req_stage.in_credit[1]``); by block the means run from
456.9 ps (router 0) to 508.8 ps (router 3) and 512.3 ps (top). Run 016's top had
58.3 ps. The clock lift judges the top's own registers only, so it neither
caused nor mended this; lifting the early partitions' clock pins by the flat
arrival of their registers is the next step, and was not tried in this run.
The automotive revision across the hierarchy: setup +2.30 ps, hold +3.35 ps,
shift-mode setup +2,858.39 ps, and skew 110.0 ps at SS (81.5 ps at FF), the same
miss. Every clock of both modes is at or above its base figure at every level,
with no negative total (``make checks-eco``), and the ECO netlists' scan chains
shift and their control outputs are known after reset.

The ECO netlists of all three levels are proved equal to the RTL with scan
enable at 0 (``make equiv-eco-LEVEL``, run 017, the top on its final ECO).


Not run in run 017: the random sweep over 1,000 seeds and the protocol models.
