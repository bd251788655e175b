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
partitions, and doc/images/noc_segment_eco_routed.png the automotive top (run 011,
`make pictures-eco`).*

**Release 1.0 (6f70e02, tagged `v1.0`).** **The automotive revision's top is not signed off:** its run gave SIGNOFF FAIL, with its SS setup 1.24 ps under the base's (+10.09 against +11.33 ps), one pin 0.66 ps over the 90 ps transition limit, and a recorded power figure that was wrong (recorded again since). Every other run passes: the base revision's router, memory partition and top with the release bars (`--release`), and the automotive router and memory partition.

Both revisions of every level were built from synthesis and signed off whole by
one `make signoff` from a clean clone of 6f70e02 (run 011,
`SIGNOFF_JOBS=14`): router 29 checks, memory partition 29 and top 30, all SIGNOFF PASS with `--release`; automotive router 30 and memory partition 30, SIGNOFF PASS; automotive top SIGNOFF FAIL (28 of 31 passed; runs/excerpts/011-release-signoff.txt). The base revision's routed DEFs are byte for byte
those of run 010. The automotive revision is made by a scripted ECO on each level's
routed base (eco/, runs/011-eco.rst). Targets that the command has no figure for
stand in `tool:` rows of signoff/pending, each with the own check that holds it.
The figures below come from that run, and doc/closure.rst is the closure note. RTL
changes since the freeze at af29e28 each name their report: the router's gated
configuration and input registers (the idle-power check) and the top's controller
port slice (the flat timing check). CI: `make test`, 12 of 12 steps in 10.5 minutes on a clean clone of 3ab53bd, beside the release run. Later commits add the self-test cases of three ECO checks and the picture target, and change documents, records and the pending list.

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
| Mutants | 26 of 30 caught, 14 of 20 in control logic | segment 26 of 30 and 20 of 20; router's own draw 27 of 30 and 18 of 20; memory partition's 28 of 30 and 16 of 20 | 010 |
| Coverage over all bench runs | 90% of lines and of branches at every level | segment 99.4% and 99.2%, router 99.8% and 99.0%, memory partition 99.2% and 99.2% | 010 |
| Gate-level runs | every bench run on the synthesized and the routed netlist | 24 of 24 at every level | 010 |
| Scan | every chain shifts, at most 1,000 flops a chain | 13, 26 and 89 chains pass (longest 857, 538 and 903 flops) | scan shift simulation, 010 |
| Reset | no control output unknown after reset | 14, 14 and 28 control outputs known | four-state reset simulation, 010 |

The router's bench is its own (tb/noc_router_tb.sv), at its pins; the memory
partition and the top are judged by the segment testbench.

### Automotive revision

Every target above holds for the automotive revision too, and the table gives
what it tightens or adds. Figures come from run 011.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Hold at FF, 10 ps uncertainty, both modes | no negative slack | router +3.6 ps, memory partition +3.6 ps, top +7.2 ps at sign-off | sign-off `slack` |
| Signal transition | 90 ps at every corner (clock pins 70 ps) | none over in the partitions; **top: one pin at 90.66 ps, missed** | sign-off `electrical` |
| Setup at SS, each mode | no worse than the base's | router +18.4 ps (base +17.9), memory partition +24.4 ps (+23.8), both passing; **top +10.1 ps against +11.3 ps, missed**; shift mode +5,276, +5,451 and +5,404 ps against +5,231, +5,432 and +5,363 ps | sign-off goals `setup_slack_func_SS_ns`, `setup_slack_shift_SS_ns` |
| Setup at SS, worst and total of each mode and clock | no worse than the base's | **missed**: the functional mode passes for every clock of both partitions; shift mode router `noc_clk` -0.26 ps, memory partition `mc_clk` -0.01 ps; top functional `noc_clk` -1.24 ps and `fab_clk` -10.24 ps, shift `noc_clk` -1.15 ps and `fab_clk` -10.38 ps; TNS 0 everywhere | own check `check-eco-setup` (`tool:` row) |
| Frozen: clock tree, pins, outline, logic, ports | unchanged against the routed base | unchanged at every level (5 of 5 items each) | sign-off `frozen` |
| Cells moved | at most 2% of each level's cells | router 7, memory partition 1, top 0 (goals 1,008, 754 and 908) | sign-off goal `cells_moved`, own check `check-eco-moves` |
| Macros and partitions | none moved | none of 17, 8 and 5 | own check `check-eco-moves` (`tool:` row) |
| SLVT share | at most 28% | 0.01%, 0.02% and 0.00% | own check (`tool:` row) |
| Hold-cell area | under 10% of cell area | router 4.41%, memory partition 4.22%, top 9.31% | own check (`tool:` row) |
| Equivalence of the ECO netlists with the RTL | proved | proved at every level | equivalence checker (`make equiv-eco-LEVEL`), sign-off `equiv` and `rtl` |
| Flat timing and `noc_clk` skew across the ECO hierarchy | no negative slack, 100 ps | setup +28.2 ps, hold +5.1 ps; skew 74.1 ps at SS and 36.3 ps at FF | own checks |
| Idle power | at most 15% | router 7.20%, memory partition 12.20%, segment 13.25% | own check |
| IR drop at exactly 1.2 mW per macro | 1.5% at each level | router 1.12%, memory partition 0.89%, top 1.30% | own check; sign-off `ir` router 0.52%/0.57%, memory partition 0.50%/0.40%, top 1.07%/1.17% (VDD/VSS) |

The ECO added 3,005 (642, 958 and 1,405) cells, almost all of them `HB1xp67` delay cells, and
rerouted 6,571 (1,344, 1,955 and 3,272, as sign-off counts them) nets (runs/011-eco.rst).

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

Closed in run 011 (runs/011-eco.rst, doc/closure.rst):

- The automotive revision: an ECO stage on a copy of each routed base that
  repairs hold against 10 ps of uncertainty and transition against 90 ps, holds
  every unchanged cell in place, reroutes only the touched nets and wins back by
  low-threshold swaps the few tenths of a picosecond of setup that rerouting
  cost. The top's ECO reads the partitions' ECO views. Sign-off configurations of
  its own (signoff/LEVEL-eco.toml, generated by eco/signoff_configs.py) freeze
  the clock tree, pins, outline, logic and ports against the routed base and hold
  the moved cells and each mode's SS setup as goals.
- Its own checks: moved cells and macros, SS setup of each mode and clock
  against the base, SLVT share, hold-cell area, idle power, IR drop at 1.2 mW per
  macro, and flat timing and skew across the ECO hierarchy (`make checks-eco`),
  each seen failing on a bad input (`make checks-eco-selftest`).
- Equivalence of every ECO netlist with the RTL by the equivalence checker.
- Hand-off views of both revisions, the integration notes and the closure note.

Open:

- The automotive top is not signed off (SIGNOFF FAIL in run 011). Its SS setup
  is +10.09 ps against the base's +11.33 ps: router 2's ECO view asks 1.2 ps
  more setup at `scan_in[1]`, because the router's ECO rerouted a clock leaf
  after its hold repair nudged a register on it, and the top's ECO, timed against
  the partitions' ECO views, did not see the loss. One pin is 0.66 ps over the
  90 ps transition limit, which the ECO's own extraction read under its 5%
  margin. Its recorded power figure was wrong (recorded with partial partition
  runs) and is recorded again from the release run. Both misses stand in
  signoff/pending; two attempts at the setup loss were tried and taken out
  (runs/011-eco.rst).
- The own setup check of the automotive revision misses by the same causes:
  shift-mode `noc_clk` at the router (-0.26 ps) and `mc_clk` at the memory
  partition (-0.01 ps), where the port budgets' reference register moved with
  the clock wires' new neighbours, and at the top `noc_clk` (-1.24 ps functional,
  -1.15 ps shift) and `fab_clk` (-10.24 and -10.38 ps, on paths with over 570 ps
  of slack) through the partitions' views.
- The scan shift and reset simulations ran on the base's netlists only; the
  automotive netlists are proved equal to the RTL with scan enable at 0, and
  their chains were not shifted.
- Four targets of the automotive revision have no figure in the sign-off
  command, so they stand in `tool:` rows of signoff/pending at each level and
  rest on own checks: the worst and total setup of each clock (the command
  gives each mode's worst over all clocks), the SLVT share, the hold-cell area,
  and the macros' places apart from the other cells (`[frozen]` keeps every
  cell's place or none).
- The automotive top's hold cells take 9.31% of its cell area
  against under 10%, because the layout tool pads narrowly met endpoints
  whenever hold repair runs, and the top got 1,375 such cells with no endpoint
  under its margin.
- One seed of the resets run (162 of 1 to 200, in the sign-off's simulator)
  fails and is not diagnosed; it is a listed miss of the review runs.
- The router's three memory-input macros stand upright, and the planned early
  clock tap of the macros is not built (run 006).
- The top's own cells still idle at about half their full-load power.

Known weaknesses, found by the bench's own probes or by reasoning:

- The own setup check of the automotive revision reads the shift mode's worst
  setup higher than sign-off does (by 198 ps at the router, 40 ps at the memory
  partition and 0.56 ps at the top, on paths from input ports); the cause is not
  found. Both layouts are timed the same way, so its comparison stands, and
  sign-off's own goal holds the shift mode's worst setup.
- The ECO's hold repair may spend setup slack only down to the highest of the
  clocks' base worst slacks. That stops it on a few of the memory partition's
  input paths, whose hold stays at +3.6 ps at FF at sign-off.
- The top's Liberty views in the hand-off are not compared with a flat timing
  of the top, and the timing model leaves out exceptions given with
  `-through` or `-to`. No list of the partitions' tied outputs is handed off.
- The automotive top's power figure in runs/signoff.csv was recorded with the
  partitions' partial runs in place of whole ones (runs/011-eco.rst).
- Four mutants survive in the segment's draw: a round-robin term at router 1's
  outer output that matters only for a route that turns a packet back out of
  the port it came in on, a bit of a fabric port's drain step counter at reset,
  a write-buffer clock-gate enable stuck at 1, which changes power alone, and
  the response-VC credit take of router 0's memory output, used only by a stray
  response that the memory partition drops.
- The router's own draw leaves three: the fabric port's clock enable held on
  (it changes `flit` only while `valid` is low), `rx_read` loaded every cycle
  (read only after a valid flit), and the retired-tag counter wrapping, which
  would only lower throughput after drain ticks; the specification sets none of
  these at the pins.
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
| `make signoff` | both revisions of every level from a clean checkout to GDS, then a whole `signoff run` of each, one at a time, partitions first; levels with nothing open in signoff/pending run with `--release`. The ECO netlists' equivalence runs beside them, and `make checks` and `make checks-eco` on the results (outside CI; `SIGNOFF_JOBS` sets the command's jobs: in run 011 with 14, the base router took 29 minutes, the memory partition 25, the automotive partitions 23 and 18, the base top 47 and the automotive top 56, after 8 minutes of layout) |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty, netlist, SPEF and SDC of every level) in build/handoff, with their manifest (doc/integration.rst) |
| `make pictures` | the layout pictures in doc/images from the finished levels |
| `make ir-sources` | the top's feed points, from its routed DEF, into its sign-off configuration |

`build/` may be a link to a scratch disk. Every stage saves its database there
and reruns only when the content of its inputs changes.

## Testbenches

The router's own bench (tb/noc_router_tb.sv) drives its outer, inner, memory
and fabric ports and its configuration bus against the reference model's
router model: every route value, every VC of every input, neighbour resets
apart from the router's, fences, fabric resets and address-map changes
(runs/010-router-bench.rst).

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
