Run 009: second full pass, and the top's closure work
=====================================================

Every level was rebuilt from the committed files in an empty build folder, then
changed where run 007 had left a miss, and signed off whole, the partitions
first. The RTL is the one frozen at af29e28. The router was signed off at c632f56,
the memory partition at 1d3d7d2, the top at 48db7aa and again, with the row of its
gate-level miss in place, at 3fe107d. The commits between the router's run and the
top's change the top's flow and constraints (below), the memory partition's
sign-off configuration, the pending rows, the documents, the project's own checks
and a bench run that the sign-off does not use (the full-load run of the
idle-power check). Of what the partitions' runs read, only the bench changed,
by that run alone, and both partitions' layouts, rebuilt at 3fe107d, came out
byte for byte equal (Reproducibility, below).

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Hold cells (area)
     - Markers
   * - ``noc_router``
     - 50,668
     - 157.464 x 128.000
     - +10.8
     - +13.6
     - 4.0%
     - 0
   * - ``noc_mem``
     - 37,804
     - 120.582 x 128.000
     - +16.4
     - +8.7
     - 3.6%
     - 0
   * - ``noc_segment``
     - 45,464 own
     - 821.838 x 151.800
     - +36.3
     - +11.4
     - 7,027 (9.2%)
     - 0

Slack is the flow's own figure after the finish, on its extraction. Cells count
the standard cells without fill, decap and taps. The memory partition came out
as in run 007; the router differs by its power grid alone.

What changed, and why
---------------------

Router power grid. Run 007's router missed its drop at sign-off (1.63% against
1.5%) at a hold cell on its west edge, 5 um from the nearest M5 strap of a
10.8 um grid. With the M5 and M6 straps 7.2 um apart the router passes ``ir`` at
sign-off, and the project's own figure at exactly 1.2 mW per macro falls from
1.93% to 0.99%. Timing and routing were unaffected (+10.8 ps, no marker).

Memory partition scan ports. The two ``mc_clk`` chains' ports carried the
``mc_`` budget of 0.57 ns, and the sign-off configuration gave every port but
``mc_*`` 0.6 ns. They cross the same south channel as the controller port, so the
configuration now names them with it, and the partition passes ``sdc``.

Top channels. The placer moves each partition onto its pins' tracks: by a
multiple of 0.048 um in x and onto a 0.192 um grid in y. Planned at 12.0 um, the
south channels came out at 12.096 um and two vertical ones at 12.024 and
12.042 um. Planned at 11.9 um, they measure 11.862 to 11.928 um. The die became
821.838 x 151.800 um.

Top hold cells. The top's tree stage repairs hold against the placement
estimate at a 10 ps margin, and global routing repaired it again on its own
estimate. With the grid above, the tree stage added 5,142 cells and global
routing 4,184 more, and the hold-cell area was 11.0% of cell area. A sample of
the endpoints behind those cells read 27 to 58 ps of hold slack once extracted:
global routing's estimate read these input paths (mostly ``fab*_wdata``,
``fab*_*addr`` and the link inputs into the fabric slices and link stages) far
tighter than extraction did. Three variants, each from the same placed top:

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree stage
     - Global route
     - Routed repair and ECO
     - Hold-cell area
     - Hold, FF (ps)
   * - global route at a 0 ps margin
     - 5,781
     - 3,811
     - 202
     - 11.5%
     - +14.3
   * - A: only HB3 and HB4 delay cells
     - 5,735
     - 4,094
     - 8
     - 12.9%
     - +14.3
   * - B: no hold repair at global route
     - 5,735
     - 0
     - 83
     - 8.3%
     - +10.3

The repair inserts about as many cells whatever their size, so larger delay
cells only cost area (A). Leaving hold to the routed stages (B), whose repair
reads extracted wires, took 83 cells where global routing had taken 4,000, so
the top now sets ``route_hold_margin = none``. In the final top the routed repair
added 1,257 delay cells (73.5 um2), most in front of the ``mc_`` inputs of the
memory partition (see below), and the area is 9.2%.

Top slew. Sign-off read 26 pins over the 120 ps slew limit, 231 ps at worst, all
on pairs of ``load_slew`` cells that global routing's slew repair had placed on
long top-level wires. The first of each pair was an HB1 delay cell, freed for
hold repair behind the tree. These wires carry the reserved flit bits that a
router ties inside: its timing view gives such a pin no arc, so the flow timed
no slew there, while sign-off sees the tie cell's drive. With
``hold_cells_apart`` the delay cells are free only while hold is repaired, and
the top passes ``electrical``.

Top port buffer. ``fab0_wvalid`` already had a buffer from placement's repair,
so ``buffer_ports`` left it alone, and the next setup repair removed it. With
``keep_port_buffers`` every input port's buffer, new or standing, is held
(``set_dont_touch``), and a port without one gets one.

A budget change that was taken back. The top has no ``mc_clk`` register of its
own, so its ``mc_`` budgets count from the clock's source, and its flow pads the
``mc_`` inputs of the memory partition for hold: two delay cells (120 ps at SS) in
front of ``mc_wdata_ready``, which the flat check of run 007 found 37 ps short of
setup. We counted the budgets from the memory partition's pin plus its views'
mean insertion delay instead (71d07fb), which took the cells out. Sign-off then
found 268 hold misses at those inputs, 57 ps at worst at FF: it times the top
with the partitions' Liberty views as given, not flat (its ``slack`` check notes
so), and counts from the clock as the flow had. The change was taken back
(a0e9b65), and the cells stand.

Top feed points. Run 007 fed the top's grid only at its 76 edge pins, which read
5.5% of drop. The plan feeds the M7 straps where the device's grid crosses them;
the configuration now gives those points (304 on each net, ``make ir-sources``),
and the project's own IR check reads the same ones.

Sign-off
--------

Each level was signed off whole, one at a time, with ``--record``, the pending
rows in place before each run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Open
     - Time
   * - ``noc_router``
     - OPEN
     - 26
     - mutants (22 of 30 in its own draw)
     - 35 min (-j 4)
   * - ``noc_mem``
     - PASS
     - 27
     -
     - 17 min (-j 8)
   * - ``noc_segment``
     - FAIL, then OPEN
     - 26
     - gatesim (one run of 24, see below), ir (6.16% and 6.26%), levels (the
       router's run is OPEN)
     - 52 and 52 min (-j 12), DRC on all 266 of its windows

The router's only miss is its own mutant draw, 22 of 30 against 85%
(runs/008 gives the eight survivors). The memory partition is signed off.

The top's DRC, which run 007 had stopped, ran on its 266 windows in 49 minutes
with twelve jobs and found only the rules that stock blocks break (87,853
markers, not judged). The four windows that were checked beforehand with the
flow's deck, at the partitions' edges and in the north and south channels,
showed the same classes.

The top's drop is 6.16% on VDD and 6.26% on VSS, against 5.50% and 5.13% in run
007 with the grid fed only at its edge pins. Feeding the M7 straps at 304 points
a net did not lower it, because the drop lies elsewhere: the analysis draws each
partition's current at the middle of each of its M6 supply pins, so the V6 stack
nearest that point carries most of a pin's current. At router 2, 13.8 mA runs
through one stack of six V6 cuts (8.2 ohm each in the sign-off's resistances),
about 19 mV, and 16.7 mA through the 0.65 um of M7 above it (0.401 ohm a square),
8 mV; at router 0 the nearest VDD strap lies 4.2 um from the pins' middle, and
the M6 pin between them adds the rest of its 43 mV. The partitions' own grids,
which spread that current over every crossing, are not in the top's analysis.
The project's own IR check draws the partitions the same way.

One of the 24 gate-level runs failed: random seed 1 on the routed netlist, from
all four starts, where the controller sees line 38061 of a two-line read from
router 2's fabric port before line 38060. The same netlist in the four-state
simulator draws the RTL's traffic (the first round drains after 1,762 cycles in
both) and passes. In the sign-off's simulator each design draws its own traffic
from one seed: the RTL, the synthesized and the routed netlist drain the first
round after 1,668, 1,638 and 1,670 cycles, and the top of run 009's first build
after 1,662 and passes. A sweep of the RTL's random run over bench seeds 2 to 200
in that simulator fails at seeds 166 and 167 (a response status OKAY against
SLVERR, at different lines), and the routed netlist over seeds 1 to 84 fails at
seed 1 alone: a rare failure at both, at about the same rate. The cause is taken to lie in the RTL or the bench under rare
traffic; it is not yet diagnosed, and the run stands as a listed miss. The top
was run whole again with that row in place and ended OPEN, with the same 26
checks passing. A first attempt at that second run was stopped after its
mutant check had ended in an error ("Text file busy" when a bench script was
started), while a rebuild and the project's checks ran beside it; the run that
counts was started on a quiet machine and passed the mutant check (26 of 30, 20
of 20 in control logic).

The project's own checks
------------------------

Run on the whole sign-off runs' netlists and parasitics (``make checks``, with
``FLAT_UNCHECKED_DRIVERS_OK=1`` for the flat checks):

.. code-block:: text

   shift noc_router: pass, 13 chains, 9572 flops, lengths 700 to 857
   shift noc_mem: pass, 26 chains, 13707 flops, lengths 403 to 538
   shift noc_segment: pass, 88 chains, 60586 flops, lengths 403 to 903
   reset noc_router / noc_mem / noc_segment: pass, 14, 14 and 28 control outputs
   flat timing func SS setup: WNS -20.61 ps, TNS -41.16 ps, 2 failing endpoints: FAIL
     worst mc_wdata_ready -> u_mem/u_wbuf_0.u_macro/ren_in
   flat timing func FF hold: WNS 9.13 ps: PASS
   flat timing shift SS setup: WNS 5229.39 ps: PASS
   flat timing shift FF hold: WNS 9.13 ps: PASS
   flat skew noc_clk SS: spread 82.3 ps over 44081 registers, limit 100 ps: PASS
   flat skew noc_clk FF: spread 39.6 ps over 44081 registers, limit 100 ps: PASS
   noc_router   utilization             57.92 %   limit >= 52 %      PASS
   noc_mem      utilization             62.25 %   limit >= 54 %      PASS
   noc_segment  channel width          11.93 um   limit <= 12 um     PASS
   SLVT share 0.00 %, 0.03 %, 0.00 %: PASS
   hold cell area 4.00 %, 3.62 %, 9.23 %: PASS
   noc_router   idle power              14.12 %   limit <= 15 %      PASS (u_router1)
   noc_mem      idle power              12.60 %   limit <= 15 %      PASS (u_mem)
   noc_segment  idle power              19.43 %   limit <= 15 %      FAIL
   noc_router   IR drop                  0.99 %   limit <= 1.5 %     PASS
   noc_mem      IR drop                  2.26 %   limit <= 1.5 %     FAIL
   noc_segment  IR drop                  3.99 %   limit <= 1.5 %     FAIL

The flat setup miss is the same path as in run 007, now 20.6 ps short: the top's
input buffer and two hold cells stand in front of ``mc_wdata_ready`` at the
memory partition. They are there because sign-off times the top with the
partitions' views, and the top has no ``mc_clk`` register, so the ``mc_``
budgets count from the clock and the view asks for hold padding at the pin;
flat timing counts the same budget from the memory partition's registers, 186 ps
later at SS. Counting from the registers in the flow took the cells out and
failed sign-off (see above).

The idle check now takes the memory partition's and the segment's full load
from the bench's full-load run. In it each router draws 21.4 mW (router 1 draws
26.4 mW in the workload, where it alone streams into the controller port) and
idles at 17.4% of that; the memory partition draws 15.7 mW and idles at 12.6%;
the top's own cells draw 9.6 mW and idle at 4.7 mW, most of it in the clock tree
ahead of its gates.

The top's own IR figure reads the same feed points as sign-off. Both draw each
partition's current at the middle of its pins, so both stand far above what the
top's straps alone would give.

Reproducibility
---------------

Both partitions were rebuilt from synthesis in an empty folder at 3fe107d with
two threads in place of the seven and five of the signed-off builds: the
finished DEF, the LEF and every Liberty view came out byte for byte equal.
