# NoC segment

The hard network-on-chip segment of a large FPGA: four virtual-channel routers
(one partition placed four times), a memory partition that merges them onto the
256-bit user port of the hard DDR5 controller, and a thin top that carries the
links between them. Eight segments stand along the device's I/O rows, joined by
their west and east links. The block is built in ASAP7 and closes at 1.0 GHz at
SS, 0.63 V, 100 C, with 76 register-file macros.

![The segment after detailed placement](doc/images/noc_segment_placed.png)

*The segment after detailed placement (run 005, drawn by `make pictures`):
routers 0 and 1, the memory partition and the mirrored routers 2 and 3 in one
row, with 12 um channels around them. doc/images/noc_router_placed.png shows
the router partition's macros and cells.*

**Not signed off.** The design is at its trial netlist: RTL, testbench and
constraints are complete, and every level has been placed. Clock trees,
routing, GDS and the whole sign-off run are the next work. Figures below come
from commits 6a6dc40 (placement, run 005), 27d26dd (bench, mutants,
equivalence and early sign-off in CI) and 9c23e14 (coverage), and each names
its run (runs/).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| `noc_clk` 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | no worse than -50 ps at placement, 0 at sign-off | router +65.4 ps, memory partition +62.2 ps, top +87.8 ps at detailed placement, clocks ideal | 005 |
| `fab_clk` 500 MHz, `mc_clk` 800 MHz | as above | router `fab_clk` +266.4 ps, memory partition `mc_clk` +232.5 ps, top +480.5 and +270.1 ps | 005 |
| Router throughput | at least 3.96 flits per cycle | 3.998 | bench workload, 27d26dd |
| Idle hop, link or memory input pin to output pin | at most 6 cycles | 5.00 | bench workload, 27d26dd |
| Port budgets: links 500 ps, fabric 900 ps, memory 500 ps | the SDC's match the limits | early sign-off passes at every level | CI, 27d26dd |
| Utilization on the routed database | router at least 52%, memory partition at least 54% | 52.0% and 54.0% at the floorplan, 56.4% and 58.4% placed; not routed yet | 005 |
| Top channels | at most 12 um | 12.0 um; every channel segment fits its wires (busiest 348 of 437 tracks) | 004, 005 |
| Routing layers | partitions M6, top M7 | set in the flow, held by the floorplan check | 005 |
| SLVT share | at most 28% at every level | router 2.9%, memory partition 3.5%, top 0.8% (synthesis) | 005 |
| Cells | router about 22,000, memory partition 18,000, top 13,000 | 37,075, 24,908 and 22,892 (synthesis); about 196,000 for the segment | 001, 005, d24c0fa |
| Macros | 76 | 76 | 005 |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 26 of 30 and 20 of 20 | d24c0fa |
| Coverage over all bench runs | 90% of lines and of branches at every level | segment 99.7% and 99.6%, router 99.8% and 99.6%, memory partition 99.5% and 99.6% | coverage check, 9c23e14 |
| Hold at FF (5 ps, 10 ps after the ECO), skew (100 ps), transition (120 and 70 ps, 90 after the ECO), IR drop (3%), idle power (15%), hold buffers (10%) | | not measured: they need clock trees, routing and power analysis | |

## Closed and open

Closed in this state: the specification (doc/interface.rst) and the plan,
two model-checked protocol models, the full RTL of every level at its real
size with all 76 macros, the self-checking testbench and its reference model
(twelve runs, all passing in Verilator and four-state in the simulator),
constraints for both modes at every level, synthesis, and the layout flow
through detailed placement at every level, within the placement timing target.
The router netlist after global placement is proved equivalent to the RTL.

Open:

- Sizes: every level is over its planned cell count (router 69%, memory
  partition 38%, top 76%). The causes are in runs/001: flop stages per VC,
  16 credits per request VC in flops at the memory partition, and four full AXI
  register slices and a 32-deep east configuration queue at the top. Nothing
  was padded or cut. The retired-tag records of the fabric adapter (design
  review DR-20) add about 1,640 cells to each router, which now synthesizes to
  37,075 cells against 34,626 before, and its synthesis estimate misses
  `noc_clk` by 12 ps on the allocation loop. The memory partition's crossing
  restart (DR-18) came out at 24,908 cells against 25,577.
- The three memory-input macros of the router stand upright on its south edge,
  not turned to face the logic, because the power grid could not reach a
  turned macro's rails (runs/002).
- Clock trees, routing, GDS, the whole sign-off run at every level, the
  project's own sign-off scripts (flat timing and skew, utilization, SLVT,
  hold buffers, idle power, IR at 1.2 mW per macro, shift and four-state
  simulations), RTL freeze and the outline: not started.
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
- The allocation and credit loop of the router closes with under 10 ps of
  margin in synthesis; placement met it with ideal clocks (run 005).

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
| `make model` | the Murphi models of the link and tag protocols (outside CI) |
| `make function-review` | the review runs of tb/review.mk in the four-state simulator, or with `REVIEW_SIMULATOR=verilator` (outside CI); fails when any run fails |
| `make function-review-bad` | each check that the review runs added, on its bad input in tests/cases/, where it must fail |
| `make signoff` | every level from a clean checkout, then `signoff run` (outside CI) |

`build/` may be a link to a scratch disk. Every stage saves its database there
and reruns only when the content of its inputs changes.

## Testbench

The testbench (tb/) drives the segment from two neighbour segments, four AXI
masters and a DDR controller model, and checks every response, command and
pass-through packet against the reference model (model/). The sign-off command
allows twelve runs, so the directed corner cases in
tb/noc_segment_tb_corners.svh run at the end of the run that shares their
subject.

| Run | What it drives |
|---|---|
| `workload` | the idle hop both ways, fabric injection latency, and four conflict-free streams through router 1 for the throughput figure |
| `resets` | each reset alone in mid-traffic with accesses in the first cycle after, two resets close together, `mc_rst_n` while a write is collected, and the shortest `fab_rst_n` |
| `link_reset` | a neighbour reset in mid-packet on each edge, traffic in the first cycle after, and the full VC depth after the credit reload |
| `fences` | fences on link, fabric and memory ports under streams, the credit time-out, fences inside fabric write and memory response packets, and a memory port fenced over a full buffer with its credits compared before and after |
| `config` | writes from reset with the clock gates off and inside a stream, region order, both edges in one cycle, every route entry, and east writes queued across a neighbour reset |
| `ordering` | 4 KB bursts, same-ID order, RREADY and BREADY held low, round robin at a contended output and at the memory merge, a congested VC, and BREADY held behind multi-line writes |
| `remap` | an address map change under traffic, then a fabric reset |
| `errors` | DECERR and unsupported bursts, controller errors, poisoned, stray, cut and malformed packets, FAB_TIMEOUT, and stray acknowledgements ahead of DECERR answers |
| `protocol` | the counterexamples of the two protocol models |
| `random`, seeds 1 to 3 | mixed traffic from every source, and a controller tag withheld past FAB_TIMEOUT |

## Documents

- doc/plan.rst: the plan, with partitioning, pipelines, clocking, constraints,
  port budgets and floorplan
- doc/interface.rst: ports, registers, packets and outcomes, enough to verify from
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and what covers each
- doc/protocol_models.rst: the model-checked protocols and their rules
- runs/: the run table and a record of each run that decided something
- tools/README.rst: the tools, their versions and which step each runs
