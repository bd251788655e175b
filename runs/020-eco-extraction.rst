Run 020: the automotive ECO on sign-off's extraction
=====================================================

Run 019's base layouts stand. A clean build of them gave the same sign-off
figures to the last digit (partial ``slack`` runs: memory partition +23.802 ps and
+8.396 ps, top +12.535 ps and +2.565 ps, as recorded). On the automotive layouts
that the ECO stage made from them, sign-off failed three timing items and two
records that no earlier automotive run had been held to:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off on run 019's ECO
     - Bar
   * - ``noc_mem-eco``
     - functional setup +22.894 ps, on ``scan_in[16]`` to
       ``u_order.g_entry[12].entry_header[42]``
     - the base's +23.802 ps (goal ``setup_slack_func_SS_ns``)
   * - ``noc_segment-eco``
     - hold -2.465 ps at FF in both modes, the scan hop
       ``u_cfg_bus_router0.out_data[43]`` QN to ``out_data[9]`` SI
     - 0
   * - ``noc_segment-eco``
     - functional setup +9.765 ps, ``scan_in[33]`` to ``u_router2/scan_in[7]``
     - the base's +12.535 ps
   * - both
     - ``bench_workload_from_ns`` and ``bench_workload_to_ns`` recorded as
       1,483.5 and 3,483.5 ns
     - the benches' workload window moved to 6,633.5 to 8,633.5 ns with the tag
       hold of run 019, and the automotive records were not taken again

Cause
-----

The ECO stage read +5.31 ps of hold and +13.77 ps of setup at the top, where
sign-off read -2.47 ps and +9.77 ps. In the hold path the two agree on the data
(40.7 ps from clock to QN) and differ on the clocks: sign-off put the launching
register's clock at 269.8 ps and the capturing one's at 309.6 ps, the ECO at
263.9 ps and 295.9 ps. Sign-off's own timing script, run on the ECO's SPEF in
place of sign-off's, gave the ECO's figures, so the difference lies in the
extraction. The layout tool's ``extract_parasitics`` and sign-off's (OpenROAD's,
with the same rules file) differ net by net: over the top's 51,340 signal nets
OpenROAD's total capacitance is a median 0.88 times the layout tool's, and on
the 908 clock nets from 0.52 to 1.25 times (``clknet_0_noc_clk`` 21.1 against
25.0 fF). OpenROAD's extraction of the ECO's DEF equals sign-off's on every net.
The kit's via resistances, which sign-off sets and the technology LEF lacks,
moved the layout tool's figures by under 0.2 ps.

The setup misses come from the same source. The port budgets count from the
register nearest the mean clock arrival, and with sign-off's wires the top's
reference register for ``noc_clk`` clocks later, so the input paths into router
2's scan inputs, which the automotive router's view asks more setup time of,
lost 2.8 ps that the ECO did not see. In the memory partition the ECO's setup
recovery aimed at 2 ps over the base on its own extraction and ended 0.9 ps
under it on sign-off's.

Changes
-------

- The ECO's three sessions (targets on the base, repair, shift mode) write the
  layout as a DEF, extract it in OpenROAD with the kit's via resistances as
  sign-off does (eco/extract.tcl), and time on that SPEF. The base flow keeps the
  layout tool's extraction.
- After routing, the repair session looks at slew, load and hold on the
  extracted wires and, where any misses, repairs slew and then hold again and
  routes the touched nets, at most twice. On sign-off's extraction the memory
  partition's stage left three pins of hold cells' nets at 90.2 to 93.8 ps
  (behind an input buffer that hold repair had made smaller, and a delay cell on
  a 20 um wire); the old extraction had put them under 90 ps. The slew repair
  sized the buffer up and took hold to +1.7 ps, so the round repairs hold after
  it.

.. list-table::
   :header-rows: 1

   * - ECO stage, on sign-off's extraction
     - Before: setup / hold (ps)
     - After repairs and rounds
     - Final, after threshold swaps
     - Cells added, resized
   * - router
     - +19.45 / +3.66
     - hold +10.70
     - setup +21.49, hold +10.70
     - 867, 95
   * - memory partition
     - +23.51 / +3.17, 6 slew misses
     - round 1: 3 slew misses and +5.34 ps; after it 0 and +6.06 ps
     - setup +25.56, hold +6.06
     - 2,835, 202
   * - top
     - +9.20 / -2.48
     - hold +8.30 (1,551 delay cells at a 3 ps margin)
     - setup +14.26, hold +8.30
     - 1,569, 106

The setup targets are the base's worst ``noc_clk`` figures on the same
extraction: router +19.45 ps, memory partition +23.51 ps, and at the top, timed
with the base's partition views, +11.81 ps (the repair session, with the
automotive partitions' views, starts the top at +9.20 ps). Sign-off had read the
bases at +20.75, +23.80 and +12.54 ps.

Sign-off
--------

Whole runs, one at a time, on the layouts of commit 2631627 (the bases are run
019's layouts, rebuilt from the same files). The automotive runs took
``--record``, which writes runs/signoff.csv in place of judging it, so ``record``
reads not applicable there.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup SS, functional / shift
     - Hold FF
     - Notes
   * - ``noc_router``
     - ``--release``
     - SIGNOFF PASS, 29 checks
     - +20.7 / +4,472.8 ps
     - +5.9 ps
     - as in run 019; mutants 27 of 30 and 18 of 20
   * - ``noc_mem``
     - ``--release``
     - SIGNOFF PASS, 29 checks
     - +23.8 / +5,259.6 ps
     - +8.4 ps
     - as in run 019; mutants 29 of 30 and 16 of 20
   * - ``noc_segment``
     - ``--release``
     - SIGNOFF PASS, 30 checks
     - +12.5 / +2,338.9 ps
     - +2.6 ps
     - mutants 26 of 30 and 19 of 20 with the new fences case; lines 99.5%,
       branches 99.3%; port skew 39.4 ps; drop 1.21%
   * - ``noc_router-eco``
     - ``--record``
     - SIGNOFF PASS, 29 checks
     - +23.4 / +4,691.7 ps
     - +7.8 ps
     - worst transition 85.6 ps; 867 cells added, 1 moved; drop 0.67%
   * - ``noc_mem-eco``
     - ``--record``
     - SIGNOFF PASS, 29 checks
     - +26.0 / +5,294.7 ps
     - +7.3 ps
     - worst transition 88.1 ps; 2,835 cells added, none moved; drop 0.52%
   * - ``noc_segment-eco``
     - ``--record``
     - SIGNOFF PASS, 30 checks
     - +15.4 / +2,888.7 ps
     - +6.7 ps
     - worst transition 81.9 ps; 1,569 cells added, none moved; port skew
       39.1 ps; drop 1.21%

Each automotive level's setup goal is its base's figure (+20.7, +23.8 and
+12.5 ps functional). The ``tool:`` rows of signoff/pending stand: sign-off
1.6d, tried again, still gives no figure for each clock's setup, the SLVT share
or the hold-cell area, and our own checks stand in.

The three ECO netlists are proved equivalent to the RTL (scan enable at 0).
Our own checks of the automotive revision (``make checks-eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - Router
     - Memory partition
     - Top
   * - Setup of each clock and mode against the base, worst and total
     - every clock at or above, no negative total
     - every clock at or above, no negative total
     - every clock at or above, no negative total
   * - SLVT share
     - 0.02%
     - 0.02%
     - 0.00%
   * - Hold-cell area (under 10%)
     - 4.87%
     - 5.63%
     - 8.83%
   * - IR drop at 1.2 mW per macro (1.5%)
     - 1.37%
     - 0.90%
     - could not run: its activity is the full-load run's
   * - Clock transition (70 ps)
     - 50.3 ps
     - 59.2 ps
     - 60.7 ps
   * - Cells and macros moved
     - 1 cell, no macro
     - none
     - none
   * - Scan shift, control outputs after reset
     - 13 chains (longest 869), 14 outputs known
     - 26 chains (longest 538), 14 outputs known
     - 89 chains (longest 903), 28 outputs known
   * - Idle power
     - could not run
     - could not run
     - could not run

Flat timing of the whole automotive segment passes: setup +18.2 ps, hold
+7.5 ps, shift-mode setup +2,608.8 ps, and ``noc_clk`` skew 63.2 ps at SS and
47.7 ps at FF over 44,025 registers.

Bench
-----

The segment bench's fences run now ends with a write from the west neighbour
whose head reaches the memory partition's merge while the neighbour holds the
rest (a new neighbour control, ``hold_open``). The partition's port to router 0
is then fenced, so the data and the tail are dropped there, and after the fence
is lifted six more requests from the west on the same VC and four writes of
fab1 through port 1 must all be answered. No run had left a write open in the
merge without its tail. With ``act_close`` in rtl/noc_mem_merge.sv reduced to
``locked && (head && (!front_valid[cand] && close_port[...]))``, a change that
had passed every run in CI, the fences run fails in the two-state build (the
ten requests never drain); on the RTL it passes, draining in 105 cycles.

Not run or not met
------------------

- The idle-power check, in both revisions, and the top's own IR check in the
  base, could not run: both need the full-load run, which still fails as in run
  019 (fab0's third write answered SLVERR before the memory partition takes it,
  with traffic 5,150 cycles after power-on). Not looked into in this run.
- ``make handoff`` was not run; the views in build/ are older than these
  layouts.
- The base flow still times on the layout tool's own extraction. Its routed
  top read +10.4 ps of hold where sign-off reads +2.6 ps; sign-off is the judge,
  and the base passes it.
