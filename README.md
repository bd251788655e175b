# NoC segment

The hard network-on-chip segment of a large FPGA: four virtual-channel routers
(one partition placed four times), a memory partition that merges them onto the
256-bit user port of the hard DDR5 controller, and a thin top that carries the
links between them. Eight segments stand along the device's I/O rows, joined by
their west and east links. The block is built in ASAP7 and closes at 1.0 GHz at
SS, 0.63 V, 100 C, with 76 register-file macros.

![The segment after routing](doc/images/noc_segment_routed.png)

*The segment after routing (run 010, drawn by flow/picture.tcl as `make pictures` runs it): routers 0 and
1, the memory partition and the mirrored routers 2 and 3 in one row, with the
top's logic and wires in the 11.9 um channels around them.
doc/images/noc_router_routed.png and doc/images/noc_mem_routed.png show the
partitions, and doc/images/noc_segment_eco_routed.png the automotive top. Each
picture drawn again from run 013's layouts came out byte for byte the same file.*

**Release 1.0 (64bfdf7, tagged `v1.0`).** Both revisions of every level are
signed off, and every own check passes. One `make signoff` from a clean clone
of 64bfdf7 (run 013, `SIGNOFF_JOBS=14`) built both revisions of every level from
synthesis and signed each off whole: base router 29 checks, memory partition 29
checks and top 30 checks, SIGNOFF PASS with `--release`; automotive router 30
checks, memory partition 30 checks and top 31 checks, SIGNOFF PASS
(runs/excerpts/013-release-signoff.txt). The automotive levels keep `tool:` rows
in signoff/pending for three targets that the command has no figure for, so they
ran without `--release`; each such target rests on an own check, and each of
those passes. Earlier candidates: 6f70e02 (run 011, the automotive top failed
sign-off) and 6ef12b2 (run 012, one own check of the automotive top 0.11 ps
short), tagged `v1.0-rc1` and `v1.0-rc2`.

The automotive revision is made by a scripted ECO on each level's routed base
(eco/, runs/011-eco.rst, runs/012-eco.rst, runs/013-release.rst). The figures
below come from run 010 for the base, whose figures run 013 gave again to their
recorded precision, and from run 013 for the automotive revision; doc/closure.rst
is the closure note. RTL changes since the freeze at af29e28 each name their
report: the router's gated configuration and input registers (the idle-power
check) and the top's controller port slice (the flat timing check). CI:
`.ci/run` (`make test`), 12 of 12 steps in 9.9 minutes on a clean clone of
64bfdf7, beside the release run. After the release, the hand-off gained the
tied-output lists and a readback of every SDC (run 014), the GDS step reruns on
content alone, and the router bench checks that retired tags stay out of use
(run 015). Both revisions of the router were signed off again with that bench
on run 013's layouts (run 015); no design, constraint or layout input changed,
so run 013 stands for the other levels. CI on a clean clone of 8b54b45, with
that bench: 12 of 12 steps in 12.9 minutes.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| `noc_clk` 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | no negative slack at sign-off | met at sign-off at every level, in both modes at every corner (36 items each): router +17.9 ps, memory partition +23.8 ps, top +11.3 ps | 010 |
| `fab_clk` 500 MHz, `mc_clk` 800 MHz | as above | met at sign-off; flow figures: router `fab_clk` +118 ps, memory partition `mc_clk` +105 ps, top +578 and +111 ps | 010 |
| Hold at FF, 5 ps uncertainty | no negative slack | router +5.0 ps, memory partition +8.4 ps, top +12.3 ps at sign-off | 010 |
| Router throughput | at least 3.96 flits per cycle | 3.999 | segment bench workload, 010 |
| Idle hop, link or memory input pin to output pin | at most 6 cycles | 5.00 | segment bench workload, 010 |
| Utilization on the routed database | router at least 52%, memory partition at least 54% | 57.95% and 62.14% | utilization check, 010 |
| Top channels | at most 12 um | 11.93 um at most (planned at 11.9 um) | utilization check, 010 |
| Outline | router 157.464 x 128.000, memory partition 120.582 x 128.000, segment 821.838 x 151.800 um | as fixed at RTL freeze (sign-off goal `die_area_um2`) | 010 |
| Routing layers | partitions M6, top M7 | as set; no marker after detailed routing at any level | 010 |
| SLVT share | at most 28% at every level | 0.01%, 0.02% and 0.00% of cells | SLVT check, 010 |
| Hold-cell area | under 10% of cell area | router 3.92%, memory partition 3.49%, top 8.16% | hold check, 010 |
| Flat `noc_clk` skew over every register | 100 ps | 74.1 ps at SS and 36.4 ps at FF over 44,081 registers; the 56 register-file clock pins' mean within 3 ps of the registers' | flat skew check, 010 |
| Flat timing of the whole segment, SS setup and FF hold, both modes | no negative slack | setup +28.7 ps, hold +9.2 ps; every one of 293,704 drivers' parasitics read | flat timing check, 010 |
| Idle against full-load standard-cell power | at most 15% | router 7.21% (router 1, workload), memory partition 12.22% and segment 13.26% (full-load run); the top's own cells idle at 4.9 of 10.1 mW | idle power check, 010 |
| IR drop | 1.5% at each level | sign-off: router 0.57%, memory partition 0.50%, top 1.07% (VDD) and 1.17% (VSS); at exactly 1.2 mW per macro: router 1.12%, memory partition 0.89%, top 1.30% | sign-off and IR check, 010 |
| Cells | first estimate: router 22,000, memory partition 18,000, top 13,000, segment 119,000 | 36,968, 24,908 and 23,515 at synthesis; 50,428, 37,725 and 45,442 routed; the segment as placed 284,879 against 119,000 (doc/plan.rst, Partitioning, gives what the estimate left out) | 010 |
| Macros | 76 | 76 | 010 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | segment 26 of 30 and 20 of 20; router's own draw 28 of 30 and 18 of 20 (run 015); memory partition's 28 of 30 and 16 of 20 | 010, 015 |
| Coverage over all bench runs | 90% of lines and of branches at every level | segment 99.4% and 99.2%, router 99.8% and 99.0%, memory partition 99.2% and 99.2% | 010 |
| Gate-level runs | every bench run on the synthesized and the routed netlist | 24 of 24 at every level | 010 |
| Scan | every chain shifts, at most 1,000 flops a chain | 13, 26 and 89 chains pass (longest 857, 538 and 903 flops) | scan shift simulation, 010 |
| Reset | no control output unknown after reset | 14, 14 and 28 control outputs known | four-state reset simulation, 010 |

The router's bench is its own (tb/noc_router_tb.sv), at its pins; the memory
partition and the top are judged by the segment testbench.

### Automotive revision

Every target above holds for the automotive revision too, and the table gives
what it tightens or adds. Figures come from run 013.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Hold at FF, 10 ps uncertainty, both modes | no negative slack | router +3.5 ps, memory partition +4.0 ps, top +7.2 ps at sign-off | sign-off `slack` |
| Signal transition | 90 ps at every corner (clock pins 70 ps) | none over at any level | sign-off `electrical` |
| Setup at SS, each mode | no worse than the base's | functional: router +21.1 ps (base +17.9), memory partition +26.9 ps (+23.8), top +16.4 ps (+11.3); shift: router +5,276 ps (+5,231), memory partition +5,451 ps (+5,432), top +5,404 ps (+5,363) | sign-off goals `setup_slack_func_SS_ns`, `setup_slack_shift_SS_ns` |
| Setup at SS, worst and total of each mode and clock | no worse than the base's | every clock of both modes at every level; at the top, functional `noc_clk` +16.45 ps against +11.33 ps and `fab_clk` +583.70 ps against +583.62 ps, shift-mode `noc_clk` +5,515.54 ps against +5,511.23 ps; TNS 0 everywhere | own check `check-eco-setup` (`tool:` row) |
| Frozen: clock tree, pins, outline, logic, ports, placement | unchanged against the routed base | unchanged at every level; placement excepts the buffers that the repairs nudged (4 in the router, 1 in the memory partition, none at the top) | sign-off `frozen` |
| Cells moved | at most 2% of each level's cells | router 4, memory partition 1, top 0 (goals 1,008, 754 and 908); no register or clock cell | sign-off goal `cells_moved`, own check `check-eco-moves` |
| Macros and partitions | none moved | none of 17, 8 and 5 | sign-off `frozen` placement, own check `check-eco-moves` |
| SLVT share | at most 28% | 0.01%, 0.02% and 0.00% (the top's one super-low cell) | own check (`tool:` row) |
| Hold-cell area | under 10% of cell area | router 4.41%, memory partition 4.22%, top 8.16% (the base's, no hold cells added) | own check (`tool:` row) |
| Equivalence of the ECO netlists with the RTL | proved | proved at every level | equivalence checker (`make equiv-eco-LEVEL`), sign-off `equiv` and `rtl` |
| Flat timing and `noc_clk` skew across the ECO hierarchy | no negative slack, 100 ps | setup +33.5 ps, hold +5.4 ps; skew 74.3 ps at SS and 36.4 ps at FF | own checks |
| Scan and reset of the ECO netlists | every chain shifts; no control output unknown after reset | 13, 26 and 89 chains shift; 14, 14 and 28 control outputs known | own checks, the base's simulations on the ECO netlists |
| Idle power | at most 15% | router 7.20%, memory partition 12.20%, segment 13.25% | own check |
| IR drop at exactly 1.2 mW per macro | 1.5% at each level | router 1.12%, memory partition 0.89%, top 1.30% | own check; sign-off `ir` router 0.54%/0.57%, memory partition 0.50%/0.40%, top 1.07%/1.17% (VDD/VSS) |

The ECO added 1,654 (642, 958 and 54) cells: 1,594 delay cells (`HB1xp67`, two `HB2xp67`) in the
partitions, and buffers for slew. It resized 107 and swapped 56 to the low
threshold voltage (runs/012-eco.rst), and its shift-mode session swapped one of
the top's buffers to the super-low one (runs/013-release.rst).

## Closed and open

Closed in this state: the specification (doc/interface.rst) and the plan,
two model-checked protocol models, the full RTL of every level at its real
size with all 76 macros, the self-checking testbenches and the reference model,
constraints for both modes at every level and both revisions, and the layout
flow from synthesis through scan, the clock trees, routing, the ECO stage and
the finish to a GDS at every level, with the partitions' LEF and a Liberty view
for each corner written one corner a session. The automotive revision is made
from the routed base by the ECO stage in eco/ and signed off again. Both
revisions' views are handed off by `make handoff` with a manifest
(doc/integration.rst). The outlines are fixed and are sign-off goals.

Closed in runs 011 and 012 (runs/011-eco.rst, runs/012-eco.rst, doc/closure.rst):

- The automotive revision: an ECO stage on a copy of each routed base that
  repairs hold against 10 ps of uncertainty and transition against 90 ps. It
  holds the clock tree, the registers and the macros in place and at their sizes,
  legalizes only new and resized cells, reroutes only the touched nets and stops
  if a clock net is among them. Its setup targets come from the routed base, at
  the top with the base's partition views (eco/targets.tcl), and low-threshold
  swaps bring each clock's worst path, and every endpoint within 3 ps of it, to
  0.5 ps above the base. Hold repair runs only where an endpoint lies within its
  margin. Sign-off configurations of its own (signoff/LEVEL-eco.toml, generated by
  eco/signoff_configs.py, `make eco-configs`) freeze the clock tree, pins,
  outline, logic, ports and placement against the routed base, excepting by
  name the few buffers that the repairs nudged, and hold the moved cells and
  each mode's SS setup as goals.
- Its own checks: moved cells and macros, SS setup of each mode and clock
  against the base, SLVT share, hold-cell area, idle power, IR drop at 1.2 mW per
  macro, and flat timing and skew across the ECO hierarchy (`make checks-eco`),
  each seen failing on a bad input (`make checks-eco-selftest`).
- Equivalence of every ECO netlist with the RTL by the equivalence checker.
- Hand-off views of both revisions, the integration notes and the closure note.

Closed in run 013 (runs/013-release.rst):

- The ECO stage times the shift mode too: a session of its own reads the shift
  constraints on the repaired layout's extraction, so that the port budgets'
  reference register is chosen as sign-off chooses it, and brings each
  shift-mode clock's worst path and the endpoints near it back to 0.5 ps above
  the base by threshold swaps. It took the top's shift-mode `noc_clk` from
  0.11 ps under the base's figure to 4.3 ps over it, with one buffer swapped to
  the super-low threshold.
- The automotive netlists' scan chains shift and their control outputs are known
  after reset, in the base's simulations run on each ECO netlist
  (`check-eco-scan-LEVEL`, `check-eco-reset-LEVEL`).
- Resets seed 162 was a fault of the reference model, which bound a controller
  command to the wrong one of two fabric ports that had read the same line; the
  model was mended and the seed is a regression run.

Closed after release 1.0 (runs/014-handoff.rst, runs/015-router-bench.rst):

- The hand-off lists each level's tied outputs, which its timing view has no
  arc to, and reads every written SDC back on the finished layout, where it
  must time the layout as the project's constraints do (all twelve files in
  run 014; `make handoff-selftest` sees it fail on a changed period).
- The router bench holds 62 tags retired by time-outs at `FAB_TIMEOUT` 16 while
  the tag counter comes round to them three times, and checks that no newer
  packet gets one of them or its late response. It catches router mutant 20
  (a retired tag freed within cycles), so the router's own draw catches 28 of
  30. Base router SIGNOFF PASS with `--release` (29 checks) and automotive
  router SIGNOFF PASS (30 checks), both on run 013's layouts.

Open:

- Three targets of the automotive revision have no figure in the sign-off
  command (version 1.6d, tried again in run 013), so they stand in `tool:` rows
  of signoff/pending at each level and rest on own checks: the worst and total
  setup of each clock (the command gives each mode's worst over all clocks), the
  SLVT share and the hold-cell area.
- The automotive partitions' hold stays at +3.5 ps (router) and +4.0 ps (memory
  partition) at FF at sign-off, on input paths where hold repair may not spend
  more setup (weaknesses below).
- The router's three memory-input macros stand upright, and the planned early
  clock tap of the macros is not built (run 006).
- The top's own cells still idle at about half their full-load power.

Known weaknesses, found by the bench's own probes or by reasoning:

- The own setup check of the automotive revision read the shift mode's worst
  setup higher than sign-off did in run 011 (by 198 ps at the router, 40 ps at
  the memory partition and 0.56 ps at the top, on paths from input ports); the
  cause is not found. Both layouts are timed the same way, so its comparison stands, and
  sign-off's own goal holds the shift mode's worst setup.
- The ECO's hold repair may spend setup slack only down to the highest of the
  clocks' base worst slacks. That stops it on a few of the partitions' input
  paths, whose hold stays at +3.5 ps (router) and +4.0 ps (memory partition) at
  FF at sign-off.
- The ECO's shift-mode session times with its own extraction, which reads the
  port budgets' reference register as sign-off does in this layout but is not
  sign-off's extraction; the session's margin is 0.5 ps in its own timing, and
  our own check with sign-off's parasitics read the top's shift-mode `noc_clk`
  4.3 ps over the base. Super-low twins are allowed only in the shift mode.
- The top's Liberty views in the hand-off are not compared with a flat timing
  of the top, and the timing model leaves out exceptions given with
  `-through` or `-to`.
- The automotive top's power figure in runs/signoff.csv was put together from a
  partial run of its own cells and the partitions' recorded figures, because
  sign-off counts a partition's power into the top only from a whole run of the
  partition (runs/012-eco.rst); the release run's record check compared it.
- Four mutants survive in the segment's draw: a round-robin term at router 1's
  outer output that matters only for a route that turns a packet back out of
  the port it came in on, a bit of a fabric port's drain step counter at reset,
  a write-buffer clock-gate enable stuck at 1, which changes power alone, and
  the response-VC credit take of router 0's memory output, used only by a stray
  response that the memory partition drops.
- The router's own draw leaves two of 30 and two of 20 in control logic: the
  fabric port's clock enable held on (it changes `flit` only while `valid` is
  low), `rx_read` loaded every cycle (read only after a valid flit), a read
  that waits for two free slots on a write's turn, and a retired tag whose
  count never steps down. The last two change only the port's throughput, and
  the specification sets none of these at the pins.
- The router bench's retired-tag check (run 015) caught its mutant in 22 of 24
  seeds, so against a fault on one tag slot it is probabilistic. It needs the
  adapter to step over doubly retired tags to come round three times within the
  drain time, and covers reads at one router position and `FAB_TIMEOUT` 16.
- While a fabric port's `noc_clk` side idles, its clock gate stops the drain
  ticks, so a tag that a time-out retired can stay out of use past the drain
  time (read from the RTL and seen once in a probe, not bounded by any run). No
  late response can then reach a newer packet, but the tag returns to use only
  once that side runs again.
- In the memory partition's own draw, two of 30 and four of 20 in control logic
  survive; each changes only how long a crossing restart takes, a credit that a
  router ignores while its `up` is low, or a busy flag that another term
  covers, none of which shows at the segment's pins.
- The reference model matches controller commands to requests by line and
  order, with rules that let two sources' requests for one line swap their
  answers; a wrong binding that keeps statuses and data consistent would pass.
  Its fabric time-out rule is a lower bound only: an adapter that answers a slow
  packet with SLVERR too early could pass once 256 x `FAB_TIMEOUT` cycles have
  gone by.
- The model iterates over a selected row with `foreach (list[side][i])` in a
  few places, which the four-state simulator warns about; whether both
  simulators read it alike was not checked.
- Write data passes straight through the top's controller port slice, so the
  path from `mc_wdata_ready` into the memory partition stays combinational and
  is timed against the partition's input budget.
- The bench measures the idle hop from link input to link output only. The
  router's own bench measured 3.00 flits per cycle with three links; the
  throughput figure comes from the segment bench.
- During a remap the bench accepts either target for each line, not once per
  burst. The credit time-out bound and the two-cycle fence latency are not
  timed. Around one-sided resets an outstanding transaction may end OKAY or
  SLVERR, and the bench accepts both; a write that the controller took whole
  just before `mc_rst_n` may be acknowledged OKAY and lost with the
  controller's reset, as the specification now says.
- A fence inside a packet is placed by trying successive cycles of a stream.
  At a fabric port no pin shows where the fence fell.
- With FAB_TIMEOUT off, a response lost behind a fence holds its slot, so a
  fabric port stalls after 31 more packets, until a fabric reset gives the slot
  up one drain time later. A fabric slot keeps only one retired tag, so a
  second time-out within the drain time takes the slot out of use for up to
  one and a half drain times.
- The planned early clock tap of the register files is not built (run 006), so
  their input hold is met with delay cells alone.
- The top's structure check counts the reserved flit bits as tied and unread
  ports, listed with that reason; its crossing check takes the partitions'
  reset pins on trust, since each partition's own run checks what lies behind
  them.

## Use

The project needs the installed `signoff` command (sign-off), the tools that
tools/README.rst names (synthesis, layout, simulation and equivalence), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and, for the
protocol models, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench and coverage at every level with mutants at the top, the router through global placement and its equivalence with the RTL, early sign-off of every level, and every level placed for the floorplan check |
| `make synth-noc_router` (and the other levels) | synthesis at SS |
| `make place-noc_segment` | every level through detailed placement, partitions first |
| `make layout-noc_segment` (and the other levels) | every level through the clock tree, routing, the ECO stage and the finish to its GDS, with each partition's LEF and a Liberty view for each corner |
| `make layout-eco-noc_segment` (and the other levels) | the automotive revision: the ECO stage on a copy of each routed base, partitions first, then its finish, GDS and partition views in build/eco/ |
| `make equiv-eco-noc_router` (and the other levels) | the ECO netlist of a level proved equal to the RTL by the equivalence checker |
| `make checks` | the project's own checks on the finished levels: scan shift and reset simulations, flat timing and `noc_clk` skew across the hierarchy, utilization and channels, SLVT share, hold-cell area, idle power and IR drop at 1.2 mW per macro (doc/checks.rst, doc/checks_flat.rst, doc/checks_scan.rst) |
| `make checks-selftest` | each of those checks on its bad input in tests/cases/, where it must fail |
| `make checks-eco` | the ECO revision against its base: cells moved and macros, SS setup of each mode and clock, then SLVT share, hold-cell area, idle power, IR drop and the flat checks on the ECO's files (doc/checks.rst) |
| `make checks-eco-selftest` | the ECO revision's checks on their bad inputs in tests/cases/eco/ |
| `make model` | the Murphi models of the link and tag protocols (outside CI) |
| `make function-review` | the review runs of tb/review.mk in the four-state simulator, or with `REVIEW_SIMULATOR=verilator` (outside CI); fails when any run fails |
| `make function-review-bad` | each check that the review runs added, on its bad input in tests/cases/, where it must fail |
| `make function-regress` | the seeds at which the random and resets runs once failed, each a run of its own (in CI, in the sign-off's simulator) |
| `make random-sweep`, `make resets-sweep` | the random run over seeds 1 to 1,000 and the resets run over seeds 1 to 200 in the sign-off's simulator (outside CI) |
| `make eco-margin-noc_router` (and the other levels) | the nets over 90 ps of slew at SS and the hold endpoints under 5 ps at FF on the signed-off layout, the margin for the ECO revision |
| `make power-breakdown` | idle and full-load power of each level by clock and by part, as a table |
| `make signoff` | both revisions of every level from a clean checkout to GDS, then a whole `signoff run` of each, one at a time, partitions first; levels with nothing open in signoff/pending run with `--release`. The ECO netlists' equivalence runs beside them, and `make checks` and `make checks-eco` on the results (outside CI; `SIGNOFF_JOBS` sets the command's jobs: in run 013 with 14, the base router took 28 minutes, the memory partition 30, the automotive partitions 30 each, the base top 85 and the automotive top 91, after 20 minutes of layout) |
| `make eco-configs` | the automotive sign-off configurations, from the base's whole runs and the ECO stage's changes (generated, committed) |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF, SDC and the tied outputs of every level) in build/handoff, with their manifest; each SDC is read back and must time the layout as the project's constraints do (doc/integration.rst) |
| `make handoff-selftest` | the SDC readback on a copy of the router's functional SDC with another `noc_clk` period, where it must fail |
| `make pictures` | the layout pictures in doc/images from the finished levels |
| `make ir-sources` | the top's feed points, from its routed DEF, into its sign-off configuration |

`build/` may be a link to a scratch disk. Every stage saves its database there
and reruns only when the content of its inputs changes.

## Testbenches

The router's own bench (tb/noc_router_tb.sv) drives its outer, inner, memory
and fabric ports and its configuration bus against the reference model's
router model: every route value, every VC of every input, neighbour resets
apart from the router's, fences, fabric resets and address-map changes
(runs/010-router-bench.rst), and tags retired by time-outs held out of use
while the tag counter comes round to them three times (runs/015-router-bench.rst).

The segment testbench (tb/) drives the segment from two neighbour segments, four AXI
masters and a DDR controller model, and checks every response, command and
pass-through packet against the reference model (model/). The sign-off command
allows twelve runs, so the directed corner cases in
tb/noc_segment_tb_corners.svh and the memory partition's cases in
tb/noc_segment_tb_mem_cases.svh run at the end of the run that shares their
subject.

| Run | What it drives |
|---|---|
| `workload` | the idle hop both ways, fabric injection latency, and four conflict-free streams through router 1 for the throughput figure |
| `resets` | each reset alone in mid-traffic with accesses in the first cycle after, two resets close together, `mc_rst_n` while a write is collected, the shortest `fab_rst_n`, and a write whose data the controller has not taken across `noc_rst_n`, which must hold back new commands |
| `link_reset` | a neighbour reset in mid-packet on each edge, traffic in the first cycle after, the full VC depth after the credit reload, and the memory port to router 0 fenced over requests, over responses before they start and inside responses, with its credits checked both ways |
| `fences` | fences on link, fabric and memory ports under streams, the credit time-out, fences inside fabric write and memory response packets, and a memory port fenced over a full buffer with its credits compared before and after |
| `config` | writes from reset with the clock gates off and inside a stream, region order, both edges in one cycle, every route entry, and east writes queued across a neighbour reset |
| `ordering` | 4 KB bursts, same-ID order, RREADY and BREADY held low, round robin at a contended output and at the memory merge, a congested VC, and BREADY held behind multi-line writes |
| `remap` | an address map change under traffic, then a fabric reset, and 32 reads outstanding at the controller twice |
| `errors` | DECERR and unsupported bursts, controller errors, poisoned, stray, cut and malformed packets, FAB_TIMEOUT, stray acknowledgements ahead of DECERR answers, and responses cut at the memory port to router 1 with router 3's response credits compared before and after |
| `protocol` | the counterexamples of the two protocol models |
| `random`, seeds 1 to 3 | mixed traffic from every source, and a controller tag withheld past FAB_TIMEOUT |

Two more runs serve the idle-power check and are not among the sign-off's:
`idle` (configured, clocks running, no traffic) and `fullload` (both transit
streams through every router and every fabric port's reads and writes to the
segment's memory, with the controller port at its limit).

## Documents

- doc/plan.rst: the plan, with partitioning, pipelines, clocking, constraints,
  port budgets and floorplan
- doc/interface.rst: ports, registers, packets and outcomes, enough to verify from
- doc/integration.rst: notes for chip integration: hand-off views, placement, pins and budgets, clocks, resets, straps, scan and supplies
- doc/closure.rst: the closure note: each level and revision with its verdict, what was closed and what stays open
- doc/design_review.rst: the review findings and what covers each
- doc/protocol_models.rst: the model-checked protocols and their rules
- doc/checks.rst, doc/checks_flat.rst and doc/checks_scan.rst: the project's
  own checks, what each measures and how it was seen to fail
- signoff/pending: the sign-off command's misses, one row each
- runs/: the run table and a record of each run that decided something
- tools/README.rst: the tools, their versions and which step each runs
