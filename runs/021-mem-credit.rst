Run 021: the memory output's credit time-out
=============================================

A router's memory output timed out as a link output does. With
``CREDIT_TIMEOUT`` set, it fenced itself while the memory partition held its
credits, through a controller reset or under full load, and stayed fenced,
since a controller reset does not take the partition's ``up`` down. From then
on that router's fabric port and link inputs never reached the segment's memory
again. The project's own full-load run, which the idle-power check and the top's
own IR check take their activity from, had failed this way since run 019
(fab0's third write answered SLVERR before the memory partition took it).

Cause and mend
--------------

``u_credit_mem`` in rtl/noc_router.sv instantiates ``noc_router_credit`` with
``LINK = 1``, which it needs for the memory partition's ``up`` pin, and
rtl/noc_router_credit.sv built the time-out block whenever ``LINK`` was 1. The
time-out now has a parameter of its own, ``TIMEOUT``, set on the outer and inner
link outputs only (41ccf8a). The interface specification's ``CREDIT_TIMEOUT``
row says that the memory output has no time-out. No other output had one: the
fabric output has neither ``up`` nor a time-out, and the memory partition's
outputs have no credit time-out.

Tests
-----

Written first and committed ahead of the mend (ee69df6), all in CI:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - On the RTL before the mend
     - After
   * - ``mem_credit_mc_reset`` and ``_4vc`` (segment bench, two and four VCs)
     - ``CREDIT_TIMEOUT`` 17 on routers 0 and 3; every fabric port keeps six
       one- and two-beat bursts queued to this segment's memory, the controller
       answers reads after 2 to 60 ``mc_clk`` cycles; 800 cycles in,
       ``mc_rst_n`` low for 2,281 ``mc_clk`` cycles (2,851 ``noc_clk``); 3,000
       cycles of traffic after it, then drain
     - fails: fab0 and fab3 give 7 and 3 R beats and B responses in the 3,000
       cycles after the reset, and the traffic does not drain in 20,000 cycles
     - passes, drained 342 cycles after the traffic stopped
   * - ``mem_credit_fullload`` and ``_4vc``
     - ``CREDIT_TIMEOUT`` 1 on all four routers; one-flit transit packets both
       ways; eight reads and writes of one to eight beats queued at every
       fabric port; twelve rounds of 600 cycles, each drained, with the
       controller at 4 to 10 ``mc_clk`` cycles in even rounds and 4 to 40 in odd
       ones
     - fails in its first round: fab3's reads are never answered
     - passes
   * - router bench ``fences`` (one of its twelve sign-off runs)
     - ``CREDIT_TIMEOUT`` 2; the memory neighbour holds its credits for 480
       cycles, ten times the time-out, while 48 packets wait for the memory
       output; every packet must then arrive whole
     - fails: the held packets are cut and never sent
     - passes

The two-VC and four-VC builds gave the same log for the controller-reset run,
whose requests all travel on VC 0 in both builds, and the same first errors for
the full-load run on the RTL before the mend. The full-load run (``+test=fullload``,
not a sign-off run) passes now, so the idle-power and IR checks run again.

Layout
------

The router was laid out again with the mended RTL; the memory partition's
netlist is unchanged and its layout came out byte for byte the same. The top was
laid out again on the new router.

The first router passed its layout at +6.4 ps of hold and failed sign-off at
-0.2 ps on ``outer_rx_flit[76]``. The flow's routed eco stage had read the
constraints before extraction, so the port budgets counted from another
register than sign-off's; on OpenROAD's extraction, with the constraints read
again, it reads -0.3 ps. The base flow's eco and finish stages now time as the
automotive ECO does (flow/extract.tcl, flow/extract_rc.tcl), and the eco stage
gives up to 50 endpoints under its margin a delay cell at their pin, where
their setup can take it, before it falls back to repair_hold. repair_hold on
the router's four endpoints had added 272 cells, resized 182 and, through the
placement and wires that they moved, cost 16 ps of setup on the configuration
inputs (+23.2 to +6.8 ps); four delay cells cost none.

The top built on the new router had two faults that the routed stage did not
mend:

- Three clock pins at 112.6, 87.3 and 87.1 ps on one leaf net that ran 43 um
  south and 86 um north along the channel between the memory partition and
  router 2. The centre of its slow loads lay inside the memory partition and
  moved back beside the driver, where the repeater drove the same wire. The
  repeaters now go one to each side of the driver (flow/clock_lift.tcl).
- Sign-off's drop at 1.81% on VSS, at a BUFx12f of the clock tree at the west
  end of that channel, 9.4 um of rail from the channel's only VSS strap. Each
  channel between partitions now gets a strap of a net near each end where the
  core straps leave that net more than 4 um away: ten M5 straps in the four
  channels (flow/power_grid.tcl). Drop 1.03% after. On the top built with
  these straps no clock net was slow enough to need a repeater.

The automotive ECO then read the top short of the base by 7 to 24 ps on inputs
into the partitions' scan pins. Its repair session had read the constraints
before extraction (20 ps on the top's reference register), and repair_hold on
the router's 83 endpoints under 5 ps had added 1,151 cells and resized the scan
inputs' port buffers, which raised those pins' setup time in the router's view
from 38 to 113 ps. The repair session now reads the constraints again after
each extraction, and gives endpoints under the margin a BUFx2 at their pin, one
a round for up to four rounds; repair_hold runs only for endpoints under 0 ps.
The router then took 84 cells, the memory partition 15 and the top 23.

.. list-table::
   :header-rows: 1

   * - Stage, on sign-off's extraction
     - Setup (ps)
     - Hold (ps)
     - Cells added
   * - router, base eco stage
     - +23.2 before and after
     - -0.3 before, +5.6 after
     - 4
   * - top, base eco stage (final power grid)
     - +35.9 before, +38.1 after
     - +9.2 before, +8.7 after
     - 3 lift buffers; no clock net needed a repeater
   * - router ECO
     - +23.2 before, +25.2 final
     - +0.6 before, +4.5 final
     - 84
   * - memory partition ECO
     - +26.0 before, +28.3 final
     - +3.1 before, +5.0 final
     - 15
   * - top ECO (automotive partition views)
     - +29.6 before, +35.1 final, against the base's +34.2 on the same
       extraction
     - +3.7 before and final, 14 slew misses before, none after
     - 23, with 30 resized

Sign-off
--------

Whole runs, one at a time, signoff 1.6d, on the layouts of commit a332688.
The base top's record figures were renewed first with ``--record --only`` on
the checks that give them, since its setup moved from +12.5 to +38.8 ps. The
automotive runs took ``--record``.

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
     - +23.4 / +4,715.9 ps
     - +5.6 ps
     - mutants 27 of 30 and 18 of 20; drop 0.81%
   * - ``noc_mem``
     - ``--release``
     - SIGNOFF PASS, 29 checks
     - +23.8 / +5,259.6 ps
     - +8.4 ps
     - as in runs 019 and 020; mutants 29 of 30 and 16 of 20
   * - ``noc_segment``
     - ``--release``
     - SIGNOFF PASS, 30 checks
     - +38.8 / +2,470.9 ps
     - +8.7 ps
     - mutants 26 of 30 and 19 of 20; lines 99.5%, branches 99.3%; port skew
       32.3 ps; drop 1.03%
   * - ``noc_router-eco``
     - ``--record``
     - SIGNOFF PASS, 29 checks
     - +26.9 / +4,772.8 ps
     - +4.5 ps
     - worst transition 83.9 ps; 84 cells added, 1 moved; drop 0.81%
   * - ``noc_mem-eco``
     - ``--record``
     - SIGNOFF PASS, 29 checks
     - +25.6 / +5,296.0 ps
     - +5.0 ps
     - worst transition 84.5 ps; 15 cells added, none moved; drop 0.51%
   * - ``noc_segment-eco``
     - ``--record``
     - SIGNOFF FAIL, 29 of 30 checks
     - +34.6 / +2,674.3 ps
     - +3.7 ps
     - fails goal ``setup_slack_func_SS_ns`` (at least the base's +38.8 ps);
       worst transition 81.1 ps; 23 cells added, 2 moved; port skew 32.2 ps;
       drop 1.03%

The three ECO netlists are proved equivalent to the RTL (scan enable at 0).
``make handoff`` wrote the 72 views of both revisions from these layouts and
read all twelve SDC files back with the same timing.

The automotive top misses its base's functional setup by 4.2 ps. Base and
automotive worst paths both run from the top's scan inputs into router 3's scan
pins (base: ``scan_in[43]``, +38.8 ps; automotive: ``scan_in[44]``, +34.6 ps),
and the automotive router's view asks 96.0 ps of setup there against the base
router's 88.2 ps: the buffers that mend those inputs' hold at 10 ps of
uncertainty. The top's own buffers on these paths are of low and super-low
threshold already. Three attempts in this run read the top at +4.5 ps
(repair_hold in the router, constraints read again), +12.8 ps (a delay cell at
each pin) and +34.6 ps at sign-off (a regular buffer at each pin, repair_hold
only under 0 ps). The ECO's own timing of the base, with the base's views,
read +34.2 ps where sign-off reads +38.8 ps, so the ECO's last run took its
+35.1 ps for a pass. The miss stands in signoff/pending with its reason; the
whole run was made before that row was added, so it reads SIGNOFF FAIL, not
OPEN, and no whole run followed. Flat timing of the same layouts reads
+17.7 ps in both revisions, so the miss lies in the partitions' views at the
top, not in the flat design.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base: router, memory partition, top
     - Automotive: router, memory partition, top
   * - Flat timing, setup / hold / shift-mode setup
     - +17.7 / +8.7 / +2,283.9 ps
     - +17.7 / +3.7 / +2,517.6 ps
   * - Flat ``noc_clk`` skew, SS / FF
     - 65.0 / 46.8 ps
     - 65.0 / 46.9 ps
   * - Idle against full-load power (15%)
     - 7.52%, 12.23%, 13.52%
     - 7.51%, 12.23%, 13.51%
   * - IR drop at 1.2 mW per macro (1.5%)
     - 1.27%, 0.89%, 1.20%
     - 1.27%, 0.89%, 1.20%
   * - Clock transition (70 ps)
     - 52.4, 58.9, 66.0 ps
     - 52.6, 58.9, 66.0 ps
   * - SLVT share
     - 0.00%, 0.02%, 0.00%
     - 0.00%, 0.02%, 0.01%
   * - Hold-cell area (under 10%)
     - 3.81%, 3.49%, 8.80%
     - 3.90%, 3.50%, 8.79%
   * - Utilization, channels
     - 57.79%, 62.14%; 11.93 um
     -
   * - Setup of each clock and mode against the base
     -
     - router and memory partition pass; top ``noc_clk`` functional +34.65
       against +38.81 ps fails
   * - Cells and macros moved
     -
     - 1, 0 and 2 cells, no macro
   * - Scan shift, control outputs after reset
     - 13, 26 and 89 chains (longest 869, 538, 903); 14, 14, 28 outputs known
     - the same on the ECO netlists

Not run or not met
------------------

- The automotive top's functional setup against the base (above), a row of
  signoff/pending.
- The ``tool:`` rows of each automotive level stand: signoff 1.6d, tried again,
  still gives no figure for each clock's setup, the SLVT share or the hold-cell
  area.
- The router's mutant survivor 95 (the fabric time-out not giving way to a tail
  in the same cycle) and four of the memory partition's survivors were not
  analysed and have no test.
- The memory partition's records in runs/signoff.csv were not renewed, since its
  base layout and figures are those of runs 019 and 020; the router's base
  record passed within its 2% and was not renewed either.
