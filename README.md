# NoC segment

The hard network-on-chip segment of a large FPGA: four virtual-channel routers
(one partition placed four times), a memory partition that merges them onto the
256-bit user port of the hard DDR5 controller, and a thin top that carries the
links between them. Eight segments stand along the device's I/O rows, joined by
their west and east links. The block is built in ASAP7 and closes at 1.0 GHz at
SS, 0.63 V, 100 C, with 76 register-file macros.

![The segment after routing](doc/images/noc_segment_routed.png)

*The segment after routing (run 021, drawn by flow/picture.tcl as `make pictures` runs it): routers 0 and
1, the memory partition and the mirrored routers 2 and 3 in one row, with the
top's logic and wires in the 11.9 um channels around them.
doc/images/noc_router_routed.png and doc/images/noc_mem_routed.png show the
partitions (run 021's router and run 013's memory partition, unchanged
since), and doc/images/noc_segment_eco_routed.png the automotive top of run 021.*

**State: run 021 (runs/021-mem-credit.rst, figures from the layouts of a332688): every level of both revisions is SIGNOFF PASS, the base with `--release`, except the automotive top, which misses its base's functional setup by 4.2 ps (Open).** Release 1.0 (64bfdf7, tagged `v1.0`, run 013)
had both revisions of every level signed off, and runs 016 to 019 repaired the
fabric port's retired tags and the top's clock tree. Run 020 made the
automotive ECO time on sign-off's extraction. Run 021 mended a router whose
memory output fenced itself by its credit time-out while the memory partition
held its credits, through a controller reset or under full load, and never
recovered; the router and both revisions of the top were laid out again, and the
automotive revision of every level was made again.

Base router, memory partition and top: SIGNOFF PASS with `--release`, 29, 29
and 30 checks (setup +23.4, +23.8 and +38.8 ps; hold +5.6, +8.4 and +8.7 ps).
Automotive router and memory partition: SIGNOFF PASS, 29 checks each, with
`--record` (setup +26.9 and +25.6 ps, each above its base; hold +4.5 and +5.0 ps
at 10 ps of uncertainty). Automotive top: SIGNOFF FAIL, 29 of 30 checks, on the
goal that its functional setup be no worse than the base's (+34.6 against
+38.8 ps; hold +3.7 ps), now a row of signoff/pending after three attempts
(Open). The three ECO netlists are proved
equivalent to the RTL. Our own checks pass on both revisions (`make checks`,
`make checks-eco`, run 021), the idle-power check and the top's own IR check
included, which take their activity from the full-load run that now passes,
except the automotive top's setup against the base (the same miss). `make
handoff` wrote the 72 views of both revisions from these layouts and read all
twelve SDC files back with the same timing.

The automotive revision is made by a scripted ECO on each level's routed base
(eco/). Figures below come from run 021's layouts where a row names 021, and
otherwise from the run that a row names; doc/closure.rst is the closure note.
RTL changes since the freeze at af29e28 each name their report: the router's
gated configuration and input registers (the idle-power check), the top's
controller port slice (the flat timing check), the fabric adapter of runs 016,
017 and 019, and the router's memory output of run 021 (the review runs
`mem_credit_*`). Tools: see tools/README.rst for which tool runs each step. CI:
`.ci/run` (`make test`), 12 of 12 steps in 13 minutes on clean clones of a332688 (the layouts' commit) and of c8e7a49; the later commits change the README alone.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| `noc_clk` 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | no negative slack at sign-off | met at sign-off at every level, in both modes at every corner (36 items each): router +23.4 ps, memory partition +23.8 ps, top +38.8 ps | 021 |
| `fab_clk` 500 MHz, `mc_clk` 800 MHz | as above | met at sign-off; flow figures on sign-off's extraction: router `fab_clk` +175.4 ps, memory partition `mc_clk` +112.5 ps, top +483.7 and +113.3 ps | 021 |
| `scan_en` in the shift mode, 4,000 ps budget | no negative slack | the shift mode's worst setup at sign-off: router +4,716 ps, memory partition +5,260 ps, top +2,471 ps | 021 |
| Hold at FF, 5 ps uncertainty | no negative slack | router +5.6 ps, memory partition +8.4 ps, top +8.7 ps at sign-off | 021 |
| Router throughput | at least 3.96 flits per cycle | 3.999 | segment bench workload, 021 (sign-off's `bench_router_flits_per_cycle`) |
| Idle hop, link or memory input pin to output pin | at most 6 cycles | 5.00 | segment bench workload, 021 (sign-off's `bench_idle_hop_cycles`) |
| Utilization on the routed database | router at least 52%, memory partition at least 54% | 57.79% and 62.14% | utilization check, 021 |
| Top channels | at most 12 um | 11.93 um at most (planned at 11.9 um) | utilization check, 021 |
| Outline | router 157.464 x 128.000, memory partition 120.582 x 128.000, segment 821.838 x 151.800 um | as fixed at RTL freeze (sign-off goal `die_area_um2`) | 021 |
| Routing layers | partitions M6, top M7 | as set; no marker after detailed routing at any level | 021 |
| Port registers' clock arrival | within 50 ps of their mean (sign-off `clocks`) | top 32.3 ps at its worst corner | 021 |
| Clock transition | 70 ps at every clock pin | at SS: router 52.4 ps, memory partition 58.9 ps, top 66.0 ps, none over | clock transition check, 021 (017: the top's west clock gate at 98.2 ps, unchecked) |
| SLVT share | at most 28% at every level | 0.00%, 0.02% and 0.00% of cells | SLVT check, 021 |
| Hold-cell area | under 10% of cell area | router 3.81%, memory partition 3.49%, top 8.80% | hold check, 021 |
| Flat `noc_clk` skew over every register | 100 ps | 65.0 ps at SS, 46.8 ps at FF, over 43,953 registers | flat skew check, 021 (017: 110.7 ps) |
| Flat timing of the whole segment, SS setup and FF hold, both modes | no negative slack | setup +17.7 ps, hold +8.7 ps; shift-mode setup +2,283.9 ps | flat timing check, 021 |
| Idle against full-load standard-cell power | at most 15% | router 7.52%, memory partition 12.23%, segment 13.52% | idle power check, 021 |
| IR drop | 1.5% at each level | sign-off, worst rail: router 0.81%, memory partition 0.51%, top 1.03%; at exactly 1.2 mW per macro: router 1.27%, memory partition 0.89%, top 1.20% | sign-off and IR check, 021 |
| Cells | first estimate: router 22,000, memory partition 18,000, top 13,000, segment 119,000 | 37,197, 24,908 and 23,515 at synthesis; 50,519, 37,725 and 46,275 placed; the segment as placed 286,076 against 119,000 (doc/plan.rst, Partitioning, gives what the estimate left out) | 021 |
| Macros | 76 | 76 | 021 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | segment 26 of 30 and 19 of 20; router's own draw 27 of 30 and 18 of 20; memory partition's 29 of 30 and 16 of 20 | 021 |
| Coverage over all bench runs | 90% of lines and of branches at every level | segment 99.5% and 99.3%, router 99.8% and 99.2%, memory partition 99.5% and 99.6% | 021 |
| Gate-level runs | every bench run on the synthesized and the routed netlist | 24 of 24 at every level | 021 |
| Scan | every chain shifts, at most 1,000 flops a chain | 13, 26 and 89 chains pass (longest 869, 538 and 903 flops) | scan shift simulation, 021 |
| Reset | no control output unknown after reset | 14, 14 and 28 control outputs known | four-state reset simulation, 021 |

The router's bench is its own (tb/noc_router_tb.sv), at its pins; the memory
partition and the top are judged by the segment testbench.

### Automotive revision

The table gives what the automotive revision tightens or adds, as run 021
signed it off whole on its ECO layouts (runs/021-mem-credit.rst).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Hold at FF, 10 ps uncertainty, both modes | no negative slack | router +4.5 ps, memory partition +5.0 ps, top +3.7 ps at sign-off | sign-off `slack` |
| Signal transition | 90 ps at every corner | none over; worst at SS: router 83.9 ps, memory partition 84.5 ps, top 81.1 ps | sign-off `electrical` |
| Setup at SS, each mode | no worse than the base's | functional: router +26.9 ps (base +23.4), memory partition +25.6 ps (+23.8), **top +34.6 ps, under the base's +38.8 ps (Open)**; shift: router +4,772.8 ps (+4,715.9), memory partition +5,296.0 ps (+5,259.6), top +2,674.3 ps (+2,470.9) | sign-off goals `setup_slack_func_SS_ns`, `setup_slack_shift_SS_ns` |
| Setup at SS, worst and total of each mode and clock | no worse than the base's | every clock of both modes at or above the base's worst, no negative total, at the router and the memory partition; at the top `noc_clk` functional +34.65 ps against +38.81 ps fails, every other clock passes | own check `check-eco-setup` (`tool:` row) |
| Frozen: clock tree, pins, outline, logic, ports, placement | unchanged against the routed base | unchanged at every level, placement excepting the cells that the repairs nudged (one at the router, two at the top) | sign-off `frozen` |
| Cells moved | at most 2% of each level's cells | router 1, memory partition 0, top 2 (goals 1,010, 754 and 925); no register or clock cell | sign-off goal `cells_moved`, own check `check-eco-moves` |
| SLVT share | at most 28% | router 0.00%, memory partition 0.02%, top 0.01% | own check (`tool:` row) |
| Hold-cell area | under 10% of cell area | router 3.90%, memory partition 3.50%, top 8.79% | own check (`tool:` row) |
| Equivalence of the ECO netlists with the RTL | proved | proved at every level on run 021's ECO netlists, with scan enable at 0 | equivalence checker (`make equiv-eco-LEVEL`), sign-off `equiv` and `rtl` |
| Flat timing and `noc_clk` skew across the ECO hierarchy | no negative slack, 100 ps | setup +17.7 ps, hold +3.7 ps, shift-mode setup +2,517.6 ps; skew 65.0 ps at SS (46.9 ps at FF) over 43,953 registers | own checks |
| Scan and reset of the ECO netlists | every chain shifts; no control output unknown after reset | 13, 26 and 89 chains shift (longest 869, 538 and 903); 14, 14 and 28 control outputs known | own checks, the base's simulations on the ECO netlists |
| Clock transition | 70 ps at every clock pin | router 52.6 ps, memory partition 58.9 ps, top 66.0 ps at SS | own check |
| Idle power | at most 15% | router 7.51%, memory partition 12.23%, segment 13.51% | own check |
| IR drop | 1.5% at each level | sign-off `ir` (worst rail): router 0.81%, memory partition 0.51%, top 1.03%; own check at exactly 1.2 mW per macro: router 1.27%, memory partition 0.89%, top 1.20% | sign-off, own check |

In run 021 the ECO added 122 cells (84 in the router, 15 in the memory
partition and 23 at the top): a regular-threshold buffer at each endpoint pin
whose hold lay under the margin, besides buffers and resized drivers for slew
and threshold swaps. The automotive top's functional setup misses the base's
by 4.2 ps on its scan inputs into router 3, whose automotive view asks 7.8 ps
more setup at its scan pins (Open). Flat timing of the same layouts reads
+17.7 ps in both revisions.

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

Closed in run 016 (runs/016-repair.rst), on new layouts of the router and the
top and the memory partition's unchanged one, both revisions:

- A fabric port no longer stops for good on its retired-tag records. The drain
  count and ticks run on the free `noc_clk`, the `fab_clk` side takes a tick on
  each rise of its level whether the link is up or not, ticks come every quarter
  of the drain time with five to a record (16 to 20 steps), and while the link
  is down the port drains into any slot and comes up with slots still blocked.
  Five review runs (`retire_*`, in CI) failed before and pass: the next read is
  answered 4,231 to 5,237 cycles after a `fab_rst_n`, two rounds of time-outs,
  `noc_rst_n` over twice retired slots or a 64-line burst, against 6,144.
- The VC count comes from `noc_pkg` at every level (define `NOC_NUM_VCS`), so
  the routers and the memory partition always have the segment's; the sign-off
  command wants hardened blocks instantiated without parameters, which rules out
  passing `NUM_VCS` to them. The review run `four_vcs` (in CI) sends on every
  VC of a four-VC segment; it failed with 260 errors before and passes.
- `scan_en` is free in the shift mode, so sign-off times it from the pin to
  every scan flop and clock gate against its 4,000 ps budget at every level.
- The router bench's link neighbour drops what reaches it while it is in
  reset, as a receiver must; the random run had failed at 33 of 120 seeds and
  routers on release 1.0's RTL through that fault of the bench.
- The ECO stage holds a clock that starts above the base's figure to its start,
  and allows super-low twins in the functional mode too.
- Every level of both revisions is signed off whole on these layouts (base with
  `--release`; automotive router and memory partition 30 checks each, top 31),
  the ECO netlists are proved equivalent to the RTL, the own checks of both
  revisions pass on them (`make checks`, `make checks-eco`), and `make handoff`
  wrote the 72 views of both revisions from them and read every SDC back.

Closed in run 017 (runs/017-reset-tags.rst), on new layouts of the router and
the top and the memory partition's unchanged one, both revisions:

- A fabric port keeps its retired tags through resets of either side, one after
  another and in either order: its `fab_clk` side keeps the tag counter and the
  records through a reset of either side alone, its own reset retires the busy
  slots, and only both resets together, as at power-on, clear them. Four review
  runs (`retire_fab_then_noc`, `retire_noc_then_fab`, `cut_noc_then_fab`,
  `cut_fab_then_noc`, in CI) failed before with a live tag sent again and a new
  read answered with the old one's data, and pass.
- The interface specification limits `noc_clk` to at least half of `mc_clk`,
  which the memory partition's completion crossings need.
- The reference model can revive a request that it took as lost when another
  source's request for the same line took its command (resets seed 149).
- The base's routed ECO stage lifts the top's clock subtrees whose registers
  arrive more than 25 ps before the clock's mean, on its extraction, which
  keeps the port registers within sign-off's 50 ps (26.4 ps); the automotive
  top's ECO repairs hold to a 3 ps margin, which keeps its hold-cell area under
  10% (9.67%); and GDS streams without time stamps, so a rebuilt layout keeps
  its sign-off reports valid.
- Base levels SIGNOFF PASS with `--release` (29, 29 and 30 checks); automotive
  router and memory partition SIGNOFF PASS (30 checks each); the three ECO
  netlists proved equivalent to the RTL; the own checks of both revisions run on
  these layouts.

Closed in run 018 (runs/018-clock-repairs.rst), on new layouts of both
revisions of the top and run 017's partitions:

- The automotive top is signed off (SIGNOFF PASS, 31 checks). The base's routed
  ECO stage gives each clock net with a load over 75 ps a repeater: beside the
  far loads of the west channel's leaf net `clknet_leaf_8_noc_clk`, which had
  reached 98.2 ps at its clock gate, and beside the driver, in the middle of the
  channel, for the one far load of `clknet_12_19__f_noc_clk`, whose wire had
  turned back round router 2's edge. The lift buffers take their driver's cell.
- Flat `noc_clk` skew is 91.6 ps at SS (110.7 ps in run 017): the routed ECO
  stage lifts the clock pins of the partitions that the top clocks early, by
  their registers' arrival in the whole segment, from a latency table that each
  partition writes with its abstract.
- The automotive ECO repairs the worst endpoint of a clock that low-threshold
  swaps leave short, with the mode's tiers.
- The review run `retire_tag_wrap` (in CI) comes round all 8,192 tags of a
  fabric port after `fab_rst_n` and `noc_rst_n` and catches a port whose own
  reset leaves a busy slot's tag unretired, which passed every earlier run.
- A clock transition check of our own (`make check-clock-slew-LEVEL`, in `make
  checks` and `make checks-eco`) holds every clock pin to the specification's
  70 ps, which sign-off does not judge (its `electrical` check holds clock pins
  to the signal limit). Every level of both revisions passes it, the top at
  66.1 ps; run 017's top had a clock gate at 98.2 ps that no check saw.

Closed in run 019 (runs/019-tag-hold.rst), on new layouts of the router and
both revisions of the top and the memory partition's unchanged base layout:

- Resets of both sides that meet at a fabric port, overlapping, touching within
  the synchronizers' delay or asserted together, no longer let it give out a
  live tag. They still clear the records, as power-on needs, and also load a
  port-wide count of five drain ticks, so no tag is given out for 16 to 20 drain
  steps after `noc_rst_n`. Five review runs (`retire_overlap_fab_first`,
  `retire_overlap_noc_first`, `retire_after_noc_release`,
  `retire_at_noc_release`, `retire_together`, in CI) failed on run 018's RTL in
  both simulators, with the retired tag sent again and the new read answered
  with the old read's data, and pass. The interface specification (Fabric
  port), the plan and the integration notes (Resets) give the hold and the first
  packet's wait after power-on, about 5,120 `noc_clk` cycles.
- Both benches start their traffic after that wait, and sign-off takes power
  from the workload's traffic (`traffic_from_ns`), not from the whole run.
- The automotive ECO's hold repair guards setup only for the clocks that it
  repairs, in a second pass, so the new router's hold is no longer barred by
  `fab_clk`'s 124 ps (sign-off read -1.1 ps before, +5.7 ps after).
- The base router and memory partition are SIGNOFF PASS with `--release` (29
  checks each). The base top is SIGNOFF PASS with `--release` (30 checks), after a first whole run had failed only `levels` on the memory partition's stale report.

Closed in run 020 (runs/020-eco-extraction.rst), on new ECO layouts of every
level and run 019's bases:

- The automotive ECO times on sign-off's extraction. With the same rules file,
  the layout tool's extraction and OpenROAD's, which sign-off runs, differed net
  by net (the top's median net 12% apart, its clock nets from 0.52 to 1.25
  times), so the ECO had passed a scan hop of the top at +5.3 ps of hold that
  sign-off read at -2.5 ps, and setup that sign-off read under the base's at the
  top (+9.8 against +12.5 ps) and the memory partition (+22.9 against
  +23.8 ps). Its three sessions now write the layout as a DEF and time on
  OpenROAD's extraction of it, with the kit's via resistances as sign-off sets
  them (now flow/extract.tcl; tools/README.rst says why this step leaves the layout
  tool).
- After routing, the ECO repairs slew and then hold once more where the routed
  wires still miss, at most twice; on sign-off's extraction the memory
  partition's stage had left three pins of hold cells' nets at 90.2 to 93.8 ps.
- The automotive records take the benches' workload window of the tag hold
  (6,633.5 to 8,633.5 ns) and the new layouts' figures.
- Every level of both revisions is signed off whole on these layouts, the ECO
  netlists are proved equivalent, and `make checks-eco` passes except the
  idle-power and the top's IR checks, which could not run until run 021.
- The segment bench's fences run ends with a write from the west whose head
  reaches the memory partition's merge while the rest is held back; the port is
  fenced so that the rest is dropped, and once the fence is lifted the same VC's
  next requests and fab1's writes must all be answered. A merge that never gives
  up such a write (`act_close` reduced to `locked && head && !front_valid &&
  close_port`) had passed every run in CI; it fails the fences run now, in
  sign-off's bench too.

Closed in run 021 (runs/021-mem-credit.rst), on new layouts of the router and
both revisions of the top, new ECO layouts of every level and the memory
partition's unchanged base layout:

- A router's memory output no longer times out: the credit time-out belongs to
  the outer and inner link outputs alone, and the memory output waits for the
  memory partition's credits for as long as the partition holds them, through a
  controller reset or under full load. Before, with `CREDIT_TIMEOUT` set, it
  fenced itself and stayed fenced, since a controller reset does not take the
  partition's `up` down, so its router's fabric port and link inputs never
  reached the memory again. The review runs `mem_credit_mc_reset` and
  `mem_credit_fullload` (each also with four VCs, in CI) and the router bench's
  `fences` run failed on the RTL before and pass. The full-load run passes, so
  the idle-power check of both revisions and the top's own IR check run again.
- The base flow's routed eco stage times on sign-off's extraction with the port
  budgets counted on it, and mends a few hold misses by a delay cell at each pin
  before it falls back to repair_hold: the first router of this run had passed
  its layout at +6.4 ps of hold and failed sign-off at -0.2 ps.
- Each channel between partitions gets a supply strap near each end where a net
  had none within 4 um; a clock buffer 9.4 um of rail from its VSS strap had
  read 1.81% of drop at sign-off. Slow clock loads on both sides of their driver
  get a repeater each.
- The automotive ECO counts the port budgets on its extraction in the repair
  session too, and mends hold by a buffer at each pin before repair_hold, which
  had put 75 ps of setup time on the router's scan inputs in its view.

Open:

- The automotive top's functional setup at SS is +34.6 ps, under the base's
  +38.8 ps, below which the automotive revision may not fall (sign-off
  goal `setup_slack_func_SS_ns` fails; own check `check-eco-setup-noc_segment`
  fails). The worst paths run from the top's scan inputs into router 3's scan
  pins, where the automotive router's view asks 96.0 ps of setup against the
  base router's 88.2 ps, for the buffers that mend those inputs' hold at 10 ps
  of uncertainty; the top's own buffers on them are already of low and
  super-low threshold. Three attempts in run 021 read +4.5, +12.8 and +34.6 ps
  (repair_hold in the router, then a delay cell at each pin, then a regular
  buffer at each pin and no repair_hold). The miss stands in signoff/pending
  with this reason; the whole run before that row was added failed on it alone.
  Flat timing of the same layouts reads +17.7 ps in both revisions.
- Three targets of the automotive revision have no figure in the sign-off
  command (version 1.6d, tried again in run 021), so they stand in `tool:` rows
  of signoff/pending at each level and rest on own checks: the worst and total
  setup of each clock (the command gives each mode's worst over all clocks), the
  SLVT share and the hold-cell area.
- The router's three memory-input macros stand upright, and the planned early
  clock tap of the macros is not built (run 006).
- The top's own cells still idle at about half their full-load power.

Known weaknesses, found by the bench's own probes or by reasoning:

- The own setup check of the automotive revision read the shift mode's worst
  setup higher than sign-off did in run 011 (by 198 ps at the router, 40 ps at
  the memory partition and 0.56 ps at the top, on paths from input ports); the
  cause is not found. In run 016, where that worst path starts at `scan_en`, the
  two agree to the 0.1 ps that sign-off prints, at every level. Both layouts are timed the same way, so
  its comparison stands, and sign-off's own goal holds the shift mode's worst setup.
- The ECO's extraction equals sign-off's on the nets of the DEF that it
  writes, but the top's timing still reads the partitions' Liberty views, which
  the base flow writes on the layout tool's extraction; sign-off reads the same
  views, so the two agree, but neither is a flat timing of the partitions' wires.
  The flat checks time the whole segment on sign-off's parasitics and pass.
- The top's Liberty views in the hand-off are not compared with a flat timing
  of the top, and the timing model leaves out exceptions given with
  `-through` or `-to`.
- Four mutants survive in the segment's draw in run 021: a round-robin term at router 1's
  outer output that matters only for a route that turns a packet back out of
  the port it came in on, a bit of a fabric port's drain step counter at reset,
  a write-buffer clock-gate enable stuck at 1, which changes power alone, and
  the response-VC credit take of router 0's memory output, used only by a stray
  response that the memory partition drops. Control survivor 99 inverts
  `slot_busy[4]` in router 2's `slot_cut`, so `fab_rst_n` leaves a busy slot 4
  unretired. The review run `retire_tag_wrap` catches it in both simulators (on
  a copy of the adapter with that term inverted for router 2 only: tag 4 sent
  again 41,134 cycles after the reset, within the 65,536-cycle drain time, and a
  read answered with the held read's data), but sign-off's bench keeps its twelve
  runs without it, so sign-off still counts a survivor. The run does not check
  that the held read itself was answered SLVERR, since the bench's fabric master
  is reset with the port.
- The router's own draw in run 021 leaves three of 30 and two of 20 in control
  logic (one more of the 20 was proved equivalent). Of the 30: the fabric port's
  clock enable held on (it changes `flit` only while `valid` is low), `rx_read`
  loaded every cycle (read only after a valid flit), and a changed term of
  `write_open` on a write's turn (survivor 18). Of the 20: a read that waits for
  two free slots, which changes only the port's throughput, and the fabric
  packet time-out no longer giving way to a tail that arrives in the same cycle
  (survivor 95, `!tail_in` held at 1). No run puts a response's tail in the very
  cycle that the oldest slot's time-out fires; that mutant was read from the RTL
  and has no test. The `write_open` mutant lets `write_turn` clear in any cycle
  without a write beat, where the design clears it only while no write is open;
  the two differ only while a write is open between its beats, when no read can
  go (`read_want` needs `!write_open`) and `write_turn` is read by nothing else,
  and the open write ends with a beat that pushes and clears `write_turn` in
  both. So no test can tell it apart: read from the RTL, not proved by a tool.
- The router bench's retired-tag check (run 015) caught its mutant in 22 of 24
  seeds, so against a fault on one tag slot it is probabilistic. It needs the
  adapter to step over doubly retired tags to come round three times within the
  drain time, and covers reads at one router position and `FAB_TIMEOUT` 16.
- In the memory partition's own draw in run 021, one of 30 and four of 20 in
  control logic survive (two of the 30 and two of the 20 were proved equivalent,
  three of the 20 set aside). Sign-off names them: a constant bit inverted in
  `cross_next`'s `other == CROSS_CLEAR`, `mc_dwell[1]` stuck at 1, bit 0 of a
  receiver's `popped` reset value inverted, `neighbour_was_up` inverted in port
  1's receiver, and `mc_cmd_ready` held at 0 in the controller port's command
  take. The last takes a command only while the port's command register is
  empty, one cycle more a command, and no run measures that port's rate; the
  other four were not analysed in run 021 and have no test of their own.
- The reference model matches controller commands to requests by line and
  order, with rules that let two sources' requests for one line swap their
  answers, and that let a command revive a request taken as lost when another
  source's waiting request can take the served one's command; a wrong binding
  that keeps statuses and data consistent would pass.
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
- `noc_rst_n` sets `FAB_TIMEOUT` back to 0, and until it is written again a
  fabric port's retired tags age at the 4,096-cycle drain time, so a response
  held longer under a larger `FAB_TIMEOUT` set before the reset may reach a new
  packet. The review runs write `FAB_TIMEOUT` again right after the resets.
- With FAB_TIMEOUT off, a response lost behind a fence holds its slot, so a
  fabric port stalls after 31 more packets, until a fabric reset gives the slot
  up one drain time later. A fabric slot keeps only one retired tag, so a
  second time-out within the drain time takes the slot out of use for up to
  one and a quarter drain times.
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
| `make checks` | the project's own checks on the finished levels: scan shift and reset simulations, flat timing and `noc_clk` skew across the hierarchy, utilization and channels, SLVT share, hold-cell area, idle power, IR drop at 1.2 mW per macro and clock transition (doc/checks.rst, doc/checks_flat.rst, doc/checks_scan.rst) |
| `make checks-selftest` | each of those checks on its bad input in tests/cases/, where it must fail |
| `make checks-eco` | the ECO revision against its base: cells moved and macros, SS setup of each mode and clock, then SLVT share, hold-cell area, idle power, IR drop and the flat checks on the ECO's files (doc/checks.rst) |
| `make checks-eco-selftest` | the ECO revision's checks on their bad inputs in tests/cases/eco/ |
| `make model` | the Murphi models of the link and tag protocols (outside CI) |
| `make function-review` | the review runs of tb/review.mk in the four-state simulator, or with `REVIEW_SIMULATOR=verilator` (outside CI); fails when any run fails |
| `make function-review-bad` | each check that the review runs added, on its bad input in tests/cases/, where it must fail |
| `make function-regress` | the seeds at which the random and resets runs once failed, each a run of its own, the fifteen retired-tag runs, the four-VC run `four_vcs` and the four memory-credit runs (in CI, in the sign-off's simulator) |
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

The review runs of tb/review.mk (`make function-review`) add directed cases
beside these: among them `retire_fab_reset`, `retire_two_rounds`,
`retire_round_reset`, `retire_two_resets` and `retire_long_burst`, where a fabric
port must take and answer a read within one and a half drain times after
time-outs and resets have retired its tags; `retire_fab_then_noc`,
`retire_noc_then_fab`, `cut_noc_then_fab` and `cut_fab_then_noc`, where tags
retired by a time-out or cut by the first reset must stay out of use through
`fab_rst_n` and `noc_rst_n` one after the other, in both orders, while their
answers arrive among new reads; `retire_tag_wrap`, where a tag cut by
`fab_rst_n` must stay out of use while the port comes round all 8,192 tags
within the drain time; `retire_overlap_fab_first`, `retire_overlap_noc_first`,
`retire_after_noc_release`, `retire_at_noc_release` and `retire_together`, where
a tag retired by a time-out must stay out of use for the drain time through
resets of both sides that overlap, touch within a cycle or come together; `four_vcs`, built with
`NOC_NUM_VCS=4`, which sends on every VC from both neighbours, holds a
neighbour's credits, and checks the request and response VCs of the memory
partition and the fabric ports; and `mem_credit_mc_reset` and
`mem_credit_fullload`, each also in the four-VC build (`_4vc`), where the
memory partition holds the routers' memory credits for longer than
`CREDIT_TIMEOUT`: through a controller reset of 2,281 `mc_clk` cycles with
`CREDIT_TIMEOUT` 17 on routers 0 and 3, and under full load, started twelve
times, with `CREDIT_TIMEOUT` 1 on all four. Every request that the partition
takes after the reset must be answered OKAY and every port must drain. The
router bench's `fences` run holds the memory output's credits for ten times a
time-out of 2 and asks for every packet in full.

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
