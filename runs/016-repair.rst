Run 016: retired tags that stopped a fabric port, NUM_VCS at the partitions, scan_en in the shift mode
=======================================================================================================

Three faults of release 1.0 needed changes to the RTL and the constraints, so
this run builds both revisions of every level again and signs each off whole.

Retired tags that never expired
-------------------------------

A fabric port could stop for good on its retired-tag records. The drain count
and the drain ticks ran on the port's gated ``noc_clk``, which closes once the
port idles. After ``fab_rst_n`` following a time-out, the record of that
time-out (``retire_live``) was cleared in the cycle after the count ended, which
the closed gate never gave, so the port stayed fenced. The ``fab_clk`` side
counted three ticks per record, and the 17 steps that the gate stayed open after
the last time-out gave two, so after two rounds of 32 time-outs every slot was
blocked, no burst went and no tick came again. While the link was down, the
tag counter stepped over blocked slots, so with all 32 blocked ``tag_next`` and
``tag_oldest`` chased each other and the side never counted itself flushed, and
its records aged only while the link was up.

The mend:

- The prescaler, the drain count, its steps and the ticks run on the free
  ``noc_clk``. ``now`` stays on the gated clock, because a pending slot keeps
  the gate open.
- A tick is the rise of a level that falls a step later, so ``noc_rst_n``, which
  pulls the level low, never makes one. The ``fab_clk`` side takes ticks whether
  its link is up or not.
- Ticks come every quarter of the drain time and a record counts five, so it
  lasts 16 to 20 steps. With half-drain ticks and three to a record, a slot
  retired by ``noc_rst_n`` came back exactly one and a half drain times after
  the reset's release, since the first tick after a reset comes a whole tick
  period later, and the next read was answered about 100 cycles past the bound
  (6,239 and 6,263 cycles against 6,144 in the first version of the mend).
- Only the slots busy as the link went down are retired. While it is down the
  splitters use any slot and the tag counter skips nothing, so the port drains
  and comes up with slots still blocked.

Five review runs were added to the segment testbench, and each failed on the RTL
of release 1.0 in both simulators:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (RTL of release 1.0)
     - After: next read answered, cycles (bound 6,144)
   * - ``retire_fab_reset``
     - not answered 6,144 cycles after ``fab_rst_n`` that followed a time-out
     - 4,395, 4,399 and 4,231 after ``fab_rst_n``
   * - ``retire_two_rounds``
     - not answered after the second round's last time-out
     - 4,760
   * - ``retire_round_reset``
     - not answered after ``noc_rst_n`` on twice retired slots
     - 5,215
   * - ``retire_two_resets``
     - not answered after the second ``noc_rst_n``
     - 5,237
   * - ``retire_long_burst``
     - not answered after ``noc_rst_n`` inside a 64-line burst
     - 378 (remote) and 1,046 (local)

The runs are in CI (``make function-regress``) and in ``make function-review``;
the figures are from the two-state build, and the four-state simulator passed
them too.

NUM_VCS at the partitions
-------------------------

The segment instantiated its routers and its memory partition without
``NUM_VCS``, so with four VCs they ran two inside four-VC links. A first mend
(1f97bf2) passed the parameter to the five instances and let synthesis of the
top take the values off the netlist; sign-off then failed the top, because it
wants hardened blocks instantiated without parameters, and the memory
partition's netlist could not be put in for its black box (``PINNOTFOUND``).
The count now comes from ``noc_pkg`` at every level (``DEFAULT_NUM_VCS``, set by
the define ``NOC_NUM_VCS``), the segment's ``NUM_VCS`` is a local parameter, and
the partitions are instantiated without overrides, so a partition always has
the segment's count. The top's and the memory partition's two-VC netlists came
out byte for byte those of release 1.0, and the memory partition's routed DEF
equals run 013's. The review run ``four_vcs`` builds the bench with
four VCs; on the RTL before it failed with 260 errors (VC 2 and 3 packets lost
with their credits, a 17th flit on a 16-credit VC, answers on a request VC,
fabric requests on VC 0), and it now passes in both simulators.

scan_en in the shift mode
-------------------------

Both modes fixed ``scan_en`` by case analysis, so its budgets timed nothing and
no signed-off mode checked the enable tree. The shift mode now leaves it free,
and the functional mode holds it at 0. On run 013's router layout a partial
sign-off (timing only) passed, the shift mode's worst ``scan_en`` path at
+4.71 ns (into a ``fab_clk`` flop's ``SE`` pin, under the crossing bound).

The ECO stage on the new base
-----------------------------

The automotive top's ECO stopped twice. Its first stop: the top's ``noc_clk``
started at +26.16 ps with the automotive partitions' views, 9.5 ps above the
base's +16.66 ps, lost 0.03 ps to slew buffers, and the stage, which stops on any
clock worse than its start, had aimed its recovery at the base alone. Each
clock's target is now the higher of the two. Its second stop came once the
router's adapter had changed again: three endpoints at router scan inputs were
1.7, 0.2 and 0.2 ps short of the base, because the automotive router's view asks
more setup time at its scan inputs (94.5 ps at ``u_router1/scan_in[1]``), and the
top's two buffers on each path were low-threshold already. The super-low twins
are now allowed in the functional mode too (``eco_slvt_modes``), and four of the
top's buffers took them, which brought ``noc_clk`` to +34.83 ps against the
base's +31.94 ps.

The router bench's neighbour reset
----------------------------------

The first sign-off of the new router failed its bench at ``test=random seed=1
router=0`` (``output 0: head on VC 0 inside an open packet``, 36 cycles after an
outer neighbour reset). The bench's link neighbour forgot its open packets as
its reset began but took flits until its own ``up`` had fallen, so a flit that
the router launched in that cycle opened a packet that the reset had ended. The
random run failed so at 33 of 120 seeds and routers (seeds 1 to 30, routers 0 to
3) on release 1.0's RTL and at 35 on the mended adapter; the sign-off's seeds
had passed by chance. A neighbour in reset now drops every flit, as the interface
specification has a receiver in reset do, and all 120 pass on both.

The ECO's setup margin
----------------------

On the new router the automotive revision first read ``noc_clk`` 1 ps short of
the base at sign-off, although the ECO's own timing had it 0.5 ps above: sign-off
takes the port budgets' reference register on its own extraction, which put the
worst path on another endpoint. Timing the targets again after a second
extraction in the stage was tried and took the router's slew repair out of
balance (nets over 90 ps), so it was taken back before 87f1a9a. The stage now
holds every endpoint within 8 ps of its clock's base worst to 2 ps above its
base slack (``eco_setup_window`` 8, ``eco_setup_margin`` 2), which covers such a
move of the reference.

ECO changes in run 016: router 1,003 cells added, 20 resized, 16 moved; memory
partition 958, 22 and 1; top 55, 58 and 0. No register, clock cell or macro
moved.

No ECO script, patch or metal change became unneeded with the new layouts: the
base's hold and transition ECO (``flow/eco.tcl``) and the automotive revision's
stage (``eco/``) are scripted stages that read whatever routed database they are
given, and both ran on run 016's layouts.

Sign-off
--------

Every level was built from synthesis in an empty build folder at 4 threads a
run (the flow repeats exactly at a pinned thread count). Whole runs, one at a
time, partitions first:

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Commit
     - Verdict
     - Setup SS, func / shift (ps)
     - Hold FF (ps)
     - Drop VDD / VSS
   * - ``noc_router``
     - base
     - d3198c2
     - SIGNOFF PASS with ``--release``, 29 checks
     - +10.46 / +4,644
     - +8.42
     - 0.62% / 0.51%
   * - ``noc_mem``
     - base
     - d3198c2
     - SIGNOFF PASS with ``--release``, 29 checks
     - +23.80 / +5,260
     - +8.40
     - 0.50% / 0.40%
   * - ``noc_segment``
     - base
     - d3198c2
     - SIGNOFF PASS with ``--release``, 30 checks
     - +27.63 / +2,397
     - +10.00
     - 1.05% / 1.44%
   * - ``noc_router``
     - automotive
     - 3e62e82
     - SIGNOFF PASS, 30 checks
     - +15.50 / +4,741
     - +4.53
     - 0.62% (worst rail)
   * - ``noc_mem``
     - automotive
     - 3e62e82
     - SIGNOFF PASS, 30 checks
     - +31.76 / +5,297
     - +4.05
     - 0.50% (worst rail)
   * - ``noc_segment``
     - automotive
     - 3e62e82's inputs
     - SIGNOFF PASS, 31 checks
     - +31.06 / +2,977
     - +5.00
     - 1.44% (worst rail)

The shift mode's worst setup lies on ``scan_en`` paths at every level now that
the shift mode leaves ``scan_en`` free. The top's VSS drop of 1.44% is the
closest figure to its limit (1.5%); our own figure at 1.2 mW per macro is
1.47%.

Mutants: the segment's draw catches 26 of 30 and, with the errors run's
retired-tag case (ec0c814), 20 of 20 in control logic (control mutant 94,
``tick_steps[0]`` stuck at 0, survived before it). Survivors: 8 (a round-robin
term), 12 (bit 5 of the drain step count at reset), 18 (a write-buffer gate
enable stuck at 1) and 21 (a credit take of a response VC). The router's own
draw catches 27 of 30 and 19 of 20 (survivors 7, 8 and 18, and control mutant
98). Survivor 18, new in this run, drops ``!write_open`` from the term that
clears ``write_turn``; read from the RTL after the run, it differs from the
design only while a write is open between its beats, when no read can go and
nothing else reads ``write_turn``, and the write's last beat clears it in both,
so no test can tell the two apart. The memory partition's draw is unchanged: 28 of 30 and 16 of
20.

Own checks on run 016's layouts (``make checks``): scan shift of 13, 26 and 89
chains (longest 868, 538 and 903 flops) and reset (14, 14 and 28 control
outputs) on both revisions; utilization 58.07% and 62.14%, channels 11.93 um;
SLVT 0.00%, 0.02% and 0.00%; hold-cell area 4.03%, 3.49% and 9.05%; idle power
router 7.66%, memory partition 12.22%, segment 13.57% (the segment's run after the rebuild below); IR at 1.2 mW per
macro 1.24%, 0.89% and 1.47%; flat setup +21.56 ps, hold +9.16 ps, shift-mode
setup +2,161.86 ps; flat skew 58.3 ps at SS and 38.4 ps at FF over 44,077
registers.

The ECO netlists of all three levels are proved equal to the RTL with scan
enable at 0 (``make equiv-eco-LEVEL``, run 016), and their scan chains shift and
their control outputs are known after reset.

The automotive top's whole run
------------------------------

The automotive top's first run on these layouts was partial (bench, size,
placement, routing, timing). For its whole run, every level was built again
from synthesis in an empty build folder at 4 threads a run (about 7 minutes for
both revisions). Partial timing runs of the three base levels (``--only slack``,
which also give the extraction that our own checks read) gave the base's
sign-off slacks to the last digit: +10.462 / +8.418 ps, +23.802 / +8.396 ps and
+27.631 / +9.997 ps. The automotive levels were then signed off whole, one run at
a time at 11 jobs, on 3e62e82's inputs: router SIGNOFF PASS, 30 checks, in 17
minutes; memory partition SIGNOFF PASS, 30 checks, in 14; top SIGNOFF PASS, 31
checks, in 35 (its ``levels`` check read the two partitions' reports). The top's
figures: setup +31.06 ps (goal +27.63 ps) and +2,977 ps in the shift mode (goal
+2,397 ps, on ``scan_en``), hold +5.00 ps at FF, no pin over 90 ps (worst
83.6 ps), drop 1.05% / 1.44%, no cell moved (goal 931), 26 of 30 and 20 of 20
mutants with the same four survivors as the base. Its power, 278.56 mW, is now
the figure of its record too: a power-only run with ``--record`` on the
partitions' whole-run reports renewed the row of 277.85 mW, which a partial run
had put together.

The equivalence of the three ECO netlists was proved again on the rebuilt files,
and our own checks of the automotive revision (``make checks-eco``) ran on them
with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Router
     - Memory partition
     - Top
   * - Cells moved (at most 2%)
     - 16 of 53,678
     - 1 of 40,437
     - 0 of 53,928
   * - SS setup, functional, worst clock against the base (ps)
     - +15.50 / +10.46
     - +31.76 / +23.80
     - +31.06 / +27.63
   * - SS setup, shift, worst clock against the base (ps)
     - +4,740.88 / +4,644.26
     - +5,296.82 / +5,259.56
     - +2,976.56 / +2,397.13
   * - SLVT share (at most 28%)
     - 0.00%
     - 0.02%
     - 0.02%
   * - Hold-cell area (under 10%)
     - 4.80%
     - 4.22%
     - 9.04%
   * - Idle power (at most 15%)
     - 7.64%
     - 12.20%
     - 13.55%
   * - IR drop at 1.2 mW per macro (1.5%)
     - 1.24%
     - 0.89%
     - 1.47%

Every clock of both modes is at or above its base figure, with no negative
total. Across the hierarchy: flat setup +23.47 ps, hold +6.43 ps, shift-mode
setup +2,717.97 ps, and ``noc_clk`` skew 58.0 ps at SS and 38.4 ps at FF over
44,077 registers. The own shift-mode figures now agree with sign-off's to the
0.1 ps that it prints. ``make handoff`` wrote the 72 views of both revisions
from these layouts and read every SDC back on its layout.

CI: ``.ci/run`` on clean clones of ec0c814 (8 minutes), 3e62e82 (7 minutes) and, after the automotive top's whole run, 0fb7efc (7 minutes), 12 of 12 steps each.

Not run in run 016: the random and resets sweeps over 1,000 and 200 seeds, and
the protocol models.
