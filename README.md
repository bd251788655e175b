# NoC segment

The hard network-on-chip segment of a large FPGA: four virtual-channel routers
(one partition placed four times), a memory partition that merges them onto the
256-bit user port of the hard DDR5 controller, and a thin top that carries the
links between them. Eight segments stand along the device's I/O rows, joined by
their west and east links. The block is built in ASAP7 and closes at 1.0 GHz at
SS, 0.63 V, 100 C, with 76 register-file macros.

![The segment after routing](doc/images/noc_segment_routed.png)

*The segment after routing (run 009, drawn by flow/picture.tcl as `make pictures` runs it): routers 0 and
1, the memory partition and the mirrored routers 2 and 3 in one row, with the
top's logic and wires in the 11.9 um channels around them.
doc/images/noc_router_routed.png and doc/images/noc_mem_routed.png show the
partitions.*

**Not signed off.** Every level has been taken from RTL to GDS and through a
whole `signoff run` (run 009). The memory partition is signed off
(SIGNOFF PASS, 27 checks). The router's run is OPEN on its own mutant draw
alone (26 checks pass). The top's run passes 26 checks, its DRC on all 266 of its
windows included; its drop (6.2%, how the analysis draws the partitions'
current is the main part) and its check of the levels (the router is OPEN) are
pending, and one of its 24 gate-level runs fails (random seed 1 on the routed
netlist, not yet diagnosed). Every miss stands in signoff/pending, one row each.
RTL is frozen at commit af29e28: from there an RTL change needs a reason from a
report, a review or a failing test. Figures below come from run 009: the
router signed off at c632f56, the memory partition at 1d3d7d2, the top at 48db7aa and again at 3fe107d
with its gate-level row in place (SIGNOFF OPEN), and the project's own checks at
3fe107d (the top's IR check at 601149a, after a fix of its power reader).
CI: `make test`, 11 of 11 steps in 10.4 minutes on a clean clone of 601149a;
later commits change only documents and records.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| `noc_clk` 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | no negative slack at sign-off | met at sign-off at every level, in both modes at every corner (36 items each): router +12.7 ps, memory partition +21.6 ps, top +36.5 ps | 009 |
| `fab_clk` 500 MHz, `mc_clk` 800 MHz | as above | met at sign-off; flow figures: router `fab_clk` +152 ps, memory partition `mc_clk` +103 ps, top +395 and +36 ps | 009 |
| Hold at FF, 5 ps uncertainty | no negative slack | router +13.4 ps, memory partition +8.5 ps, top +11.0 ps at sign-off | 009 |
| Router throughput | at least 3.96 flits per cycle | 3.998 | bench workload, af29e28 |
| Idle hop, link or memory input pin to output pin | at most 6 cycles | 5.00 | bench workload, af29e28 |
| Utilization on the routed database | router at least 52%, memory partition at least 54% | 57.9% and 62.3% | utilization check, 009 |
| Top channels | at most 12 um | 11.86 to 11.93 um (planned at 11.9 um) | utilization check, 009 |
| Routing layers | partitions M6, top M7 | as set; no marker after detailed routing at any level | 009 |
| SLVT share | at most 28% at every level | 0.00%, 0.03% and 0.00% of cells | SLVT check, 009 |
| Hold-cell area | under 10% of cell area | router 4.0%, memory partition 3.6%, top 9.2% | hold check, 009 |
| Flat `noc_clk` skew over every register | 100 ps | 82.3 ps at SS and 39.6 ps at FF over 44,081 registers; the 56 register-file clock pins' mean within 2.3 ps of the registers' | flat skew check, 009 |
| Flat timing of the whole segment, SS setup and FF hold, both modes | no negative slack | setup -20.6 ps at 2 endpoints (`mc_wdata_ready` to the memory partition's write buffers, behind the top's hold cells), a miss; hold +9.1 ps; shift mode met. 22 of the 1,022 drivers without parasitics lie past the annotation report's 1,000 lines and were not checked | flat timing check, 009 |
| Idle against full-load standard-cell power | at most 15% | router 14.1% (router 1, workload), memory partition 12.6% and segment 19.4% (full-load run), a miss: the top's own cells idle at 4.7 of 9.6 mW, most of it in its clock tree | idle power check, 009 |
| IR drop | 1.5% at each level | sign-off: router 0.74%, memory partition 1.36%, top 6.16% (VDD) and 6.26% (VSS), a miss; at exactly 1.2 mW per macro: router 0.99%, memory partition 2.26% (a miss), top 3.99% (a miss; the partitions drawn as at sign-off) | sign-off and IR check, 009 |
| Cells | router about 22,000, memory partition 18,000, top 13,000 | 36,899, 24,908 and 22,725 at synthesis; 50,668, 37,804 and 45,464 routed | 001, 009 |
| Macros | 76 | 76 | 009 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | segment 26 of 30 and 20 of 20; router's own draw 22 of 30 (a miss), memory partition's 29 of 30 | 009 |
| Coverage over all bench runs | 90% of lines and of branches at every level | segment 99.7% and 99.6%, router 99.8% and 99.6%, memory partition 99.5% and 99.6% | coverage check, 9c23e14 |
| Gate-level runs | every bench run on the synthesized and the routed netlist | router and memory partition 24 of 24; top 23 of 24 (random seed 1 on the routed netlist, a miss) | 009 |
| Scan | every chain shifts, at most 1,000 flops a chain | 13, 26 and 88 chains pass (longest 857, 538 and 903 flops) | scan shift simulation, 009 |
| Reset | no control output unknown after reset | 14, 14 and 28 control outputs known | four-state reset simulation, 009 |

## Closed and open

Closed in this state: the specification (doc/interface.rst) and the plan,
two model-checked protocol models, the full RTL of every level at its real
size with all 76 macros, the self-checking testbench and its reference model
(twelve runs, all passing in Verilator and four-state in the simulator, with
coverage in CI), constraints for both modes at every level, and the layout flow
from synthesis through scan, the clock trees, routing, the ECO stage and the
finish to a GDS at every level, with the partitions' LEF and a Liberty view for
each corner written one corner a session. Every level has a whole sign-off
report (run 009), and the project's own checks ran on it. The outlines are fixed
(doc/plan.rst, Sizes). The second review's five cases are settled: two were
fixed in the RTL (crossing restart, retired tags), three held.

Closed in run 009: the router's drop (M5 and M6 straps 7.2 um apart), the
memory partition's scan-port budget, the top's channels, hold-cell area, slew
and port buffer, its DRC (all 266 windows), the feed points of its grid, and the
memory partition's and segment's idle power against a real full load.

Open:

- Every miss of the whole sign-off runs, one row each in signoff/pending, with
  its figure and cause.
- The top's drop at sign-off, 6.16% and 6.26% against 1.5%. Feeding the grid at
  the plan's 304 points a net instead of its 76 edge pins did not lower it: the
  analysis draws each partition's current at the middle of each of its M6 supply
  pins, so one V6 stack beside that point carries most of a pin's current
  (13.8 mA through six cuts at router 2, about 19 mV), while the partitions'
  own grids, which spread it over every crossing, are not in the top's
  analysis. Two attempts (edge pins, feed points) have missed; the next would
  give each partition's supply pins a shape at every crossing of the top's
  straps. The project's own figure draws the partitions the same way.
- One gate-level run of the top fails: random seed 1 on the routed netlist,
  where the controller sees the second line of a two-line read first. The same
  netlist passes in the four-state simulator, which draws the RTL's traffic; in
  the sign-off's simulator each design draws its own traffic from one seed, and a
  sweep of the RTL's random run there fails at bench seeds 166 and 167 of 2 to
  200 too (a response status), while the routed netlist fails at seed 1 alone of
  1 to 84. The cause is taken to lie in the RTL or the bench under rare traffic,
  and is not yet diagnosed (runs/009).
- Flat setup misses by 20.6 ps at two endpoints, from `mc_wdata_ready` through
  the top's input buffer and two hold cells into the memory partition's write
  buffers. The top has no `mc_clk` register, so sign-off, which times it with
  the partitions' views, counts its `mc_` budgets from the clock and asks for
  those hold cells, while flat timing counts from the memory partition's
  registers, 186 ps later (runs/009).
- The router's own mutant draw: 22 of 30 (at least 26), with the eight
  survivors judged unobservable at the pins (runs/008); so the top's check of
  its levels is open too.
- The memory partition's drop at exactly 1.2 mW per macro, 2.26% (its grid is
  still 10.8 um apart; sign-off reads 1.36%).
- The segment's idle power, 19.4% of its full load against 15%. Each router
  idles at 17.4% of what it draws in the full-load run, where the four share the
  controller port (router 1 alone at full rate idles at 14.1%), and the top's own
  cells idle at 4.7 of 9.6 mW, most of it in the clock tree that spans the die
  ahead of its clock gates.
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
  by 13 ps since the retired-tag records were added; the routed router meets it
  with 10.8 ps to spare (run 009).
- A sweep of the bench's random run over bench seeds 2 to 200 on the RTL, in the
  sign-off's simulator, fails at seeds 166 and 167 (a read response's status
  OKAY where the model expects SLVERR, and the reverse). The sign-off uses seeds
  1 to 3, which pass on the RTL. Not yet diagnosed; it may share its cause with
  the top's gate-level miss.
- The flat timing check reads which drivers lack parasitics from an annotation
  report that lists 1,000 of them; at the segment there are 1,022, so 22 go
  unchecked, and the check runs only with FLAT_UNCHECKED_DRIVERS_OK=1.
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
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run` of each, partitions first, then `make checks` (outside CI; `SIGNOFF_JOBS` sets the command's jobs: in run 009 the router took 35 minutes with 4, the memory partition 17 with 8 and the top 52 with 12, 49 of them in its DRC) |
| `make pictures` | the layout pictures in doc/images from the finished levels |
| `make ir-sources` | the top's feed points, from its routed DEF, into its sign-off configuration |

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

Two more runs serve the idle-power check and are not among the sign-off's:
`idle` (configured, clocks running, no traffic) and `fullload` (both transit
streams through every router and every fabric port's reads and writes to the
segment's memory, with the controller port at its limit).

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
