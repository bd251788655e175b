# NoC segment

The hard network-on-chip segment of a large FPGA: four virtual-channel routers
(one partition placed four times), a memory partition that merges them onto the
256-bit user port of the hard DDR5 controller, and a thin top that carries the
links between them. Eight segments stand along the device's I/O rows, joined by
their west and east links. The block is built in ASAP7 and closes at 1.0 GHz at
SS, 0.63 V, 100 C, with 76 register-file macros.

![The segment after routing](doc/images/noc_segment_routed.png)

*The segment after routing (run 007, drawn by `make pictures`): routers 0 and
1, the memory partition and the mirrored routers 2 and 3 in one row, with the
top's logic and wires in the 12 um channels around them.
doc/images/noc_router_routed.png and doc/images/noc_mem_routed.png show the
partitions.*

**Not signed off.** Every level has been taken from RTL to GDS and through a
whole `signoff run` (run 007). The router and the memory partition each pass 25
checks and miss two; the top passes 24 and misses two, and its DRC, stopped
unfinished, had found markers (runs/007). Every miss stands in
signoff/pending, one row each, written after the run that found it,
so the three verdicts read FAIL where they would read OPEN with the rows in
place. RTL is frozen at commit af29e28: from there an RTL
change needs a reason from a report, a review or a failing test. Figures below
come from run 007 (partitions built at 86ae834, the top at bbb4eed, which
differ from af29e28 only in layout scripts), from CI (`make test`, 11 of 11
steps in 15.4 minutes on a clean clone of 8a6d39e) and from the commits that
each row names.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| `noc_clk` 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | no negative slack at sign-off | met at sign-off at every level, in both modes at every corner (36 items each). The flow's own figures: router +12.4 ps, memory partition +16.4 ps, top +16.1 ps | 007 |
| `fab_clk` 500 MHz, `mc_clk` 800 MHz | as above | router `fab_clk` +254 ps, memory partition `mc_clk` +103 ps, top +587 and +43 ps (flow) | 007 |
| Hold at FF, 5 ps uncertainty | no negative slack | router +10.6 ps, memory partition +8.7 ps, top +11.0 ps (flow); sign-off as for setup | 007 |
| Router throughput | at least 3.96 flits per cycle | 3.998 | bench workload, af29e28 |
| Idle hop, link or memory input pin to output pin | at most 6 cycles | 5.00 | bench workload, af29e28 |
| Utilization on the routed database | router at least 52%, memory partition at least 54% | 58.1% and 62.3% | utilization check, 007 |
| Top channels | at most 12 um | 11.90 to 12.10 um: the south channels are 12.10 um, a miss (pending) | utilization check, 007 |
| Routing layers | partitions M6, top M7 | as set; no marker after detailed routing at any level | 007 |
| SLVT share | at most 28% at every level | 0.00%, 0.03% and 0.00% of cells | SLVT check, 007 |
| Hold-cell area | under 10% of cell area | router 4.1%, memory partition 3.6%, top 12.2% (a miss) | hold check, 007 |
| Flat `noc_clk` skew over every register | 100 ps | 74.7 ps at SS and 40.3 ps at FF over 44,081 registers; the 56 register-file clock pins within 2 ps of the registers' mean | flat skew check, 007 |
| Flat timing of the whole segment, SS setup and FF hold, both modes | no negative slack | setup -37.0 ps at 6 endpoints (`mc_wdata_ready` to the memory partition's write buffers, behind the top's hold cells), hold +9.1 ps; shift mode met | flat timing check, 007 |
| Idle against full-load standard-cell power | at most 15% | router 14.1% (router 1), memory partition 22.6%, segment 25.2% | idle power check, 007 |
| IR drop | 1.5% at each level | sign-off: router 1.63% (a miss), memory partition 1.36%, top 5.50% (a miss: fed only at its edge pins); at exactly 1.2 mW per macro: 1.93%, 2.26% and 3.24% | sign-off and IR check, 007 |
| Cells | router about 22,000, memory partition 18,000, top 13,000 | 37,075, 24,908 and 22,725 at synthesis; 50,895, 37,804 and 47,961 routed | 001, 007 |
| Macros | 76 | 76 | 007 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 26 of 30 and 20 of 20 | d24c0fa |
| Coverage over all bench runs | 90% of lines and of branches at every level | segment 99.7% and 99.6%, router 99.8% and 99.6%, memory partition 99.5% and 99.6% | coverage check, 9c23e14 |
| Scan | every chain shifts, at most 1,000 flops a chain | 13, 26 and 88 chains pass (longest 857, 538 and 903 flops) | scan shift simulation, 007 |
| Reset | no control output unknown after reset | 14, 14 and 28 control outputs known | four-state reset simulation, 007 |

## Closed and open

Closed in this state: the specification (doc/interface.rst) and the plan,
two model-checked protocol models, the full RTL of every level at its real
size with all 76 macros, the self-checking testbench and its reference model
(twelve runs, all passing in Verilator and four-state in the simulator, with
coverage in CI), constraints for both modes at every level, and the layout flow
from synthesis through scan, the clock trees, routing, the ECO stage and the
finish to a GDS at every level, with the partitions' LEF and a Liberty view for
each corner written one corner a session. The partitions' outlines are fixed
(doc/plan.rst, Sizes). The second review's five cases are settled: two were
fixed in the RTL (crossing restart, retired tags), three held.

Open:

- Every miss of the whole sign-off runs, one row each in signoff/pending, with
  its figure and cause.
- The top's hold cells: 12.2% of its cell area, against 10%. The tree stage
  repaired hold against the tree builder's estimate of the top's tree, which
  spread its registers over 239 to 555 ps, while the routed tree spreads them
  over 451 to 526 ps (flat, SS). The 5,528 hold cells of that stage have not yet
  been checked against the routed tree, which an ECO that takes out cells with
  hold to spare would do.
- Flat setup misses by 37 ps at six endpoints, from `mc_wdata_ready` through
  the top's input buffer and two of its hold cells (156 ps) into the memory
  partition's write buffers. The port budgets of the two levels leave no room
  for hold cells in the top's channel.
- IR drop: the sign-off command feeds the top only at its 76 edge pins and reads
  5.5%; the plan's feed points over the M7 straps are not in the configuration
  yet. At exactly 1.2 mW per macro the project's own figure misses at every
  level (1.93%, 2.26% and 3.24%), and the router misses at sign-off too (1.63%),
  at its west edge.
- Idle power: the memory partition idles at 22.6% and the segment at 25.2% of
  the workload's power, against 15%. The workload loads the memory partition
  lightly (8.8 mW), and its free-running registers and tree draw 1.9 mW at idle.
- The top's DRC: its whole run was stopped in the DRC after 58 minutes, with 29
  of 266 windows checked and 25,225 markers in them (most V5.M6.AUX.2, the via
  between M5 and M6), while both partitions' decks are clean. Not yet diagnosed.
- One top-level net breaks the 120 ps slew limit at sign-off (222 ps at SS), and
  the port `fab0_wvalid` has no buffer.
- The partitions' own mutant draws: the router's bench catches 22 of 30 (at
  least 26), with the eight survivors left judged unobservable at the pins
  (runs/008); the memory partition's catches 29 of 30 since run 007.
- The top's south channels measure 12.10 um, because the placer moves each
  partition 0.096 um up onto its pin tracks.
- Sizes: every level is over its planned cell count (runs/001). The retired-tag
  records (design review DR-20) add about 1,640 cells to each router.
- The three memory-input macros of the router stand upright on its south edge,
  not turned to face the logic, because the power grid could not reach a
  turned macro's rails (runs/002). The planned early clock tap of the macros
  was dropped, because it clocked them later (run 006).
- The ECO revision: not started.

Known weaknesses, found by the bench's own probes or by reasoning:

- Four mutants survive. A round-robin term at router 1's outer output matters
  only for a route that turns a packet back out of the port it came in on,
  which no minimal route does. A write-buffer clock-gate enable stuck at 1
  changes power alone, but its proof did not finish in time. The response-VC
  credit take of router 0's memory output is used only by a stray response that
  the memory partition drops at once. The reset value of a fabric port's drain
  step counter only moves its first drain step within one step, which no run
  can tell.
- In the memory partition's own draw, one mutant of 30 and four of 20 in control
  logic survive, and none shows at the segment's pins. Two change only how long
  the crossing restart takes, which the specification leaves open: the
  `mc_clk` side leaving its clear step on the other side's stop instead of its
  clear, and a dwell of one cycle instead of three. The dwell guards against a
  synchronizer that resolves the two state bits in different cycles, which the
  simulator's synchronizers never do. The extra credit that the receiver from
  router 3 returns after a reset reaches the router while the receiver's `up`
  is still low, so the router ignores it, and the receiver sees no flush
  outside reset because the router and the partition both take `noc_rst_n`.
  For the same reason the receiver from router 1 flushing for as long as the
  router's `up` is low, instead of once, acts only while both start up, when
  nothing can arrive. The write buffer's term in the merge's busy flag is
  covered by the transaction table's, which is high whenever a write line is
  stored.
- The bench measures the idle hop from link input to link output only. The
  memory input's hop can't be told apart from the memory partition's latency at
  the pins.
- Controller commands carry no source, so the bench matches them to requests by
  address and order; two sources' reads of one line swapped would pass.
- During a remap the bench accepts either target for each line, not once per
  burst. The credit time-out bound and the two-cycle fence latency are not
  timed. Around one-sided resets an outstanding transaction may end OKAY or
  SLVERR, and the bench accepts both, so a write that the memory partition
  was collecting at `mc_rst_n` is not checked for its status. With two VCs,
  VC_ENABLE is written but has no effect to check.
- A fence inside a packet is placed by trying successive cycles of a stream.
  At the memory port the bench sees the poisoned tail arrive, but at a fabric
  port no pin shows where the fence fell, and a fault planted in the fabric
  input's front register after a poisoned tail was not caught. In the BREADY
  case every line ends OKAY, so a merged error status held behind a waiting B
  is not checked.
- Three coverage points are not reached, and no exclusion is set for them.
  The fabric side's down state with the network side still ready needs a
  `fab_rst_n` shorter than the 8 cycles that the specification requires. The
  memory partition's flush on a router's `up` falling needs a router reset
  apart from the memory partition, but both take `noc_rst_n`. The fabric
  input register's hold branch needs a clock edge while its gate's enable is
  low, which only scan shift gives.
- With FAB_TIMEOUT off, a response lost behind a fence holds its slot, so a
  fabric port stalls after 31 more packets, until a fabric reset gives the slot
  up one drain time later. The time-out must be set wherever fences are used.
- A fabric slot keeps only one retired tag. A second time-out on a slot within
  the drain time takes the whole slot out of use for up to one and a half drain
  times, so a master that keeps sending to a lost destination slows its own
  port. After `fab_rst_n` the port also stays fenced for the drain time after
  the last time-out, and a `noc_rst_n` followed within the drain time by a
  `fab_rst_n` loses the fabric side's records of the tags that the first reset
  cut.
- The allocation and credit loop of the router misses its synthesis estimate
  by 12 ps since the retired-tag records were added; the routed router meets it
  with 12.4 ps to spare (run 007).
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
| `make checks` | the project's own checks on the finished levels: scan shift and reset simulations, flat timing and `noc_clk` skew across the hierarchy, utilization and channels, SLVT share, hold-cell area, idle power and IR drop at 1.2 mW per macro (doc/checks.rst, doc/checks_flat.rst, doc/checks_scan.rst) |
| `make checks-selftest` | each of those checks on its bad input in tests/cases/, where it must fail |
| `make model` | the Murphi models of the link and tag protocols (outside CI) |
| `make function-review` | the review runs of tb/review.mk in the four-state simulator, or with `REVIEW_SIMULATOR=verilator` (outside CI); fails when any run fails |
| `make function-review-bad` | each check that the review runs added, on its bad input in tests/cases/, where it must fail |
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run` of each, partitions first, then `make checks` (outside CI; the three runs took 54, 41 and over 60 minutes, and the top's DRC alone would take over three hours) |
| `make pictures` | the layout pictures in doc/images from the finished levels |

`build/` may be a link to a scratch disk. Every stage saves its database there
and reruns only when the content of its inputs changes.

## Testbench

The testbench (tb/) drives the segment from two neighbour segments, four AXI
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

## Documents

- doc/plan.rst: the plan, with partitioning, pipelines, clocking, constraints,
  port budgets and floorplan
- doc/interface.rst: ports, registers, packets and outcomes, enough to verify from
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and what covers each
- doc/protocol_models.rst: the model-checked protocols and their rules
- doc/checks.rst, doc/checks_flat.rst and doc/checks_scan.rst: the project's
  own checks, what each measures and how it was seen to fail
- signoff/pending: the sign-off command's misses, one row each
- runs/: the run table and a record of each run that decided something
- tools/README.rst: the tools, their versions and which step each runs
