Run 013: the shift mode in the ECO, the ECO netlists' scan, resets seed 162, release run
=========================================================================================

Run 012 left one own check of the automotive revision short: the top's
shift-mode ``noc_clk`` setup, +5,511.12 ps against the base's +5,511.23 ps
(runs/012-eco.rst). The ECO stage timed the functional mode only. This run adds
a shift-mode session to the stage, shifts the ECO netlists' scan chains, settles
the resets run's seed 162, and signs off both revisions again from one clean
``make signoff``.

Where the 0.11 ps went
----------------------

The worst shift-mode ``noc_clk`` path at the top runs from ``scan_in[27]``
through three low-threshold buffers into router 2's ``scan_in[1]``. Timed with
the sign-off runs' parasitics, its data cells had the same delays in both
layouts. The port's input delay counts from the register whose clock arrival is
nearest the mean of all registers' (the sign-off command's ``at_mean_arrival``).
In the base that register was ``u_cfg_bus.east_requests[28][10]``, reached at
498.10 ps; in the ECO's layout the mean had moved and the register was
``east_requests[26][45]``, reached at 498.29 ps. The clock nets' routes are the
same in both DEFs; the wires that the ECO routed beside them add a few
hundredths of a femtofarad (``clkbuf_2_1_0_noc_clk`` drives 2.831 fF against
2.786 fF), so every register's clock comes a little later. Reading the
constraints once or twice, before or after the parasitics, gave the same
register in each layout.

Changes to the stage
--------------------

- A session of its own (``eco/shift.tcl``) times the repaired layout in the
  shift mode after the repair session: it frees the partitions' tied outputs as
  sign-off does, extracts, and reads the constraints again on the extracted
  wires, so that the port budgets' reference register is chosen as sign-off
  chooses it. Its targets come from the base in the same way
  (``eco/targets.tcl`` with ``ECO_MODE=shift``).
- The session brings each clock's worst path and every endpoint within 3 ps of
  it to 0.5 ps above the base's figure, as the repair session does for the
  functional mode. Cells are swapped to their low-threshold twins first. Where
  those leave an endpoint short, cells that are low-threshold already take their
  super-low twin, which the layout flow doesn't use. That second tier is allowed
  only in the modes that ``eco_slvt_modes`` names in eco/eco.cfg (the shift mode).
  Swaps share the footprint, so nothing moves or is routed again. The layout is
  written again only where a cell was swapped.
- The recovery procedures moved to ``eco/recover.tcl`` unchanged for the
  functional mode; the router's and the memory partition's ECO DEFs are byte for
  byte those of run 012.

On the layouts of this run (the same in the release run), the session found nothing to do at either partition
(shift-mode ``noc_clk`` +5,618.5 and +5,627.3 ps against targets of +5,615.0 and
+5,624.4 ps in its own timing). At the top it read +5,516.77 ps against a target
of +5,516.70 ps, found no regular-threshold cell on the path, and swapped
``rebuffer16380`` (``BUFx6f``) to its super-low twin, which took the path to
+5,521.18 ps. That is the top's one super-low cell.

The session's two guards were each seen to stop it on a bad input, run by hand on
the top with the stage's own scripts (not part of a make target): a targets
file with an endpoint that the design lacks (``FLOW-ERROR: 1 endpoints of the
targets are not in the design``), and a copy of the procedures whose "faster"
twin is the regular-threshold one, given targets 10 ps higher so that it acts
(``FLOW-ERROR: the shift-mode session lost setup on 1 clocks``, +5,514.69 ps
against +5,521.18 ps at the start).

Before the release run, a partial sign-off of the automotive top
(``--only timing,frozen,electrical`` on these layouts in a scratch checkout)
passed ``frozen``, ``parasitics``, ``electrical``, ``slack`` and ``corners``,
and the own setup check with its parasitics read the shift-mode ``noc_clk`` at
+5,515.54 ps against the base's +5,511.23 ps. The run was stopped in its
constraint audit, which the release run then made whole.

Scan and reset of the ECO netlists
----------------------------------

``make checks-eco`` now also runs the base's scan shift and reset simulations
on each level's ECO netlist (``check-eco-scan-<level>``,
``check-eco-reset-<level>``), with the base's stitch records, since the ECO
restitches no chain. On run 012's ECO netlists, beside this work, every chain
shifted (13, 26 and 89 chains) and every control output was known after each
reset (14, 14 and 28). The base's scan self-test, given the router's ECO netlist,
failed on each of its three bad copies of it (a broken chain, scan enable held
low, a reset removed).

Resets seed 162
---------------

The seed failed with ``controller read of line 19e (tag 11) matches no
request`` at 2,387 ns. It was traced again in the two-state build, with probes
on router 0's fabric requests and on the memory partition's merge, in a scratch
copy of the bench that is not kept. Fabric port 0 sent line 19e at 2,292 ns and
line 380e2 at 2,328 ns, both to the memory node on VC 0. The merge took 19e from
router 0's link at 2,381 ns. The command for line 380e2 that the controller took
at 2,380 ns came in on router 3's link at 2,375 ns, from fabric port 3 (source
node 1b), which had read the same line. Port 0's own 380e2 and 19f had not
reached the memory partition when ``noc_rst_n`` fell at 2,403 ns, and never
did, as a ``noc_clk`` reset allows.

Both ports' reads of 380e2 were outstanding across the controller reset at
2,348 ns, so the model counted both as reads that the reset might have lost.
It bound the command to the first in issue order, port 0's, and so took port
0's earlier 19e as lost; 19e's own command then matched nothing. The fault was
the model's, and the design kept port 0's order. The model now prefers, at each
step of its matching, a request whose stream has no earlier request that would
have to be taken as lost (``match_request`` in model/noc_model_pkg.sv). Seed
162 passes and is a regression run in CI (``make function-regress``); no run is
listed as a miss any more.

With the mended model: the resets sweep, seeds 1 to 200, 0 failed; the random
sweep, seeds 1 to 400, 0 failed (both two-state); the nine review runs pass in
both simulators and the nine regression runs in the two-state one, as CI runs
them; ``make function-review-bad``
fails on each of its five bad inputs as before. Partial sign-off runs of the
segment and the memory partition (``--only bench,coverage,mutants``) on the
mended model gave run 012's figures: 17 and 16 bench items, coverage
99.4/99.2% and 99.2/99.2%, mutants 26 of 30 (the same four survivors) and 28 of
30. The random sweep beyond seed 400 was not rerun with the mended model.

A first release run, from a clean clone of 186bc0a, had signed off five of
the six levels (base router, memory partition and top, automotive router and
memory partition, each SIGNOFF PASS with figures equal to run 012's but for the
bench's run time) when its machine was replaced during the automotive top's
run; its build folder and logs went with the machine. The release run below was
made again, whole, from a clean clone of 64bfdf7, which holds the mended model.

Release run
-----------

One ``make -j3 signoff SIGNOFF_JOBS=14 FLOW_THREADS=5 ECO_THREADS=5`` from a
clean clone of 64bfdf7, started at 09:38 UTC, rebuilt both revisions of every
level from synthesis in 20 minutes. Its first two sign-off runs (base router and
memory partition, both SIGNOFF PASS) found no locked limits beside the clone and
marked the ``lock`` check not applicable. The make was stopped, the locked limits
put beside the clone, and ``make signoff`` started again in the same folder at
10:28; it redid no stage, since every stage's inputs had the same content, and
ran all six sign-off runs whole, one at a time. The base levels, which have no
pending rows, ran with ``--release``; the automotive levels, whose three
``tool:`` rows stay, without.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Minutes
   * - ``noc_router``
     - SIGNOFF PASS (release), 29 checks
     - 28
   * - ``noc_mem``
     - SIGNOFF PASS (release), 29 checks
     - 30
   * - ``noc_router-eco``
     - SIGNOFF PASS, 30 checks
     - 30
   * - ``noc_mem-eco``
     - SIGNOFF PASS, 30 checks
     - 30
   * - ``noc_segment``
     - SIGNOFF PASS (release), 30 checks
     - 85
   * - ``noc_segment-eco``
     - SIGNOFF PASS, 31 checks
     - 91

.. include:: excerpts/013-release-signoff.txt

Every figure that runs/signoff.csv records for the six runs (those of run 012)
came out equal to the file's precision, but for the automotive top's worst functional setup, +16.45 ps
against run 012's +12.03 ps (the record check passed it; runs/signoff.csv now
holds the new figure). The top's own check below gives the same rise at its
functional ``noc_clk``. The one buffer that the shift-mode session swapped is the
only change to the top's layout; the top's partition views time ``scan_in``
pins against ``noc_clk`` in the functional mode too, which would explain the
rise, but the functional worst paths of the two runs were not compared. The setup at SS against
the base, as sign-off gives it: the functional mode
+21.06, +26.88 and +16.45 ps against +17.87, +23.80 and +11.33 ps, the shift
mode +5,276, +5,451 and +5,404 ps against +5,231, +5,432 and +5,363 ps. Hold at
FF is +3.5, +4.0 and +7.2 ps at 10 ps of uncertainty. No pin is over 90 ps.
The equivalence checker proved the three ECO netlists equal to the RTL beside
the runs. The own checks of both revisions followed (``make checks``,
``make checks-eco``), and ``make signoff`` ended at 15:39 UTC with status 0, every own check passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (router, memory partition, top)
     - Automotive (router, memory partition, top)
   * - SLVT share
     - 0.01%, 0.02%, 0.00%
     - 0.01%, 0.02%, 0.00% (one super-low cell)
   * - Hold-cell area
     - 3.92%, 3.49%, 8.16%
     - 4.41%, 4.22%, 8.16%
   * - Idle power
     - 7.21%, 12.22%, 13.26%
     - 7.20%, 12.20%, 13.25%
   * - IR drop at 1.2 mW per macro
     - 1.12%, 0.89%, 1.30%
     - 1.12%, 0.89%, 1.30%
   * - Cells moved, macros moved
     -
     - 4, 1, 0 cells; no macro
   * - SS setup of each mode and clock against the base
     -
     - every clock of both modes at every level; the top's shift-mode ``noc_clk`` +5,515.54 ps against the base's +5,511.23 ps, its functional ``noc_clk`` +16.45 ps against +11.33 ps
   * - Scan shift (chains), reset (control outputs known)
     - 13, 26, 89 chains; 14, 14, 28 outputs
     - 13, 26, 89 chains; 14, 14, 28 outputs
   * - Flat setup, hold (ps)
     - +28.71, +9.16
     - +33.51, +5.37
   * - Flat ``noc_clk`` skew, SS and FF (ps)
     - 74.1, 36.4
     - 74.3, 36.4

Utilization and channels of the base passed as in run 010 (57.95% and 62.14%,
11.93 um).

``make -j2 handoff``, run beside the sign-off runs once the layouts were
finished, wrote the views of both revisions (66 files) with their manifest,
which names 64bfdf7. ``make pictures`` and ``make pictures-eco`` drew every
layout picture again from this run's layouts, each byte for byte the committed
file. CI (``.ci/run``, which installs what it uses and runs ``make test``)
passed 12 of 12 steps in 9.9 minutes on a clean clone of 64bfdf7 with an empty
home folder, beside the release run.
