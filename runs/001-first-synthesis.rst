Run 001: first synthesis and the number of VCs
==============================================

The first synthesis of every level at the SS corner counted cells to set
``NUM_VCS``, which the plan allows from 2 to 4. The routers were synthesized with
their fabric adapter, the top with its partitions as black boxes. Counts are
standard cells in the synthesized netlist, before scan, placement and repair.

.. list-table::
   :header-rows: 1

   * - Level
     - NUM_VCS 4
     - NUM_VCS 3
     - NUM_VCS 2
     - Planned
   * - ``noc_router``
     - 36,704
     - 31,890
     - 29,392
     - 22,000
   * - ``noc_mem``
     - 35,742
     - 27,862
     - 33,627
     - 18,000
   * - ``noc_segment`` (own logic)
     - 21,125
     -
     -
     - 13,000

Two VCs come nearest the planned 22,000 router cells, so ``NUM_VCS`` is 2. The
router is still a third over its plan. Most of the difference is the two-flit
flop stage of every VC (about 3,700 bits at four VCs) and the fabric adapter's
narrow crossing FIFOs. Every ASAP7 flop has only an inverted output, so many
registers bring an inverter with them.

The memory partition was twice its plan at every VC count. It advertised 32
credits for each request VC of its four router ports, and it holds those flits
in flops, 16,800 bits at four VCs. Only the round trip of the credit loop needs
covering, so the partition now gives each request VC 16 credits, which is enough
for the pipelined memory links of routers 0 and 3. With two VCs and 16 credits
it came to 24,727 cells (same script, run after the change), still 37% over its
plan.

The top's own logic is 21,125 cells against 13,000 planned. The four full AXI
register slices hold 5,376 data flops and take about 13,700 cells, and the east
configuration ingress must queue every write that its neighbour can have in
flight on the request VCs (32 at four VCs), about 4,700 cells. Nothing was padded
or cut.

The scripts of this run differed by level: the router and memory counts at 4, 3
and 2 VCs come from unit runs with RVT alone, and the 24,727 from the project's
synthesis script with all three threshold voltages. The same script gave 31,998
router cells at two VCs. Timing was not judged here, since it is judged at
placement.
