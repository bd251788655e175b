Run 002: first placement of every level
=======================================

Every level was taken from synthesis through detailed placement with the
project's flow, at the SS corner with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, clocks still ideal. The RTL was that of the fabric adapter's first
version and the router core with the link rules (commit 689c738 and the memory
partition of the same hour).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Utilization, floorplan and placed
     - Worst slack, global placement
     - Worst slack and TNS, detailed placement
   * - ``noc_router``
     - 33,732 (9,085 flops)
     - 151.0 x 128.0
     - 52.0%, 56.5%
     - -16.7 ps
     - +7.9 ps, 0
   * - ``noc_mem``
     - 25,577 (13,691 flops)
     - 121.1 x 128.0
     - 54.0%, 59.2%
     - +31.2 ps
     - +14.0 ps, 0
   * - ``noc_segment``
     - 22,220 of its own
     - 797.2 x 152.0
     -
     - -1,496 ps
     - -1,631 ps, -1,263 ns

The partitions meet the placement target of -50 ps. Their outlines follow from
the synthesized area at the utilization floor, so they came out wider than the
first sizes of the plan (130 and 75 um), and the die is 797 um wide against the
planned 670 um. The partitions' worst paths are ``scan_en`` to the scan flops'
``SE`` pins, which the flow times at the functional period because it leaves
``scan_en`` free. The worst functional path of the router is ``outer_rx_valid``
into the switch's clock enable register, +52.6 ps, and of the memory partition a
VC buffer's front flag into the write buffer data, +94 ps.

The top misses by far, on three causes:

* The configuration path from the west ingress's hold register to the bus
  arbiter and on to the far partitions' ``cfg_`` pins crossed about 380 um in one
  cycle (-1,631 ps), and the arbiter's grant made a combinational round trip
  back to the ingress (-1,377 ps).
* The ``seg_id`` strap, bounded to one period from the pin, reached the east
  ingress's queue across the die (-432 ps).
* ``scan_en`` reached the partitions' pins at the functional period (-674 ps).

The fix is RTL and constraints: pipeline the configuration path at both ends
with a registered grant, register the strap near its pin and again near each far
user, and time ``scan_en`` in the flow as the shift mode does. Those changes are
in the next run.

Also seen: the three macros of the memory input stand upright on the router's
south edge, not turned to face the logic, because the power grid could not drop
its M4 to M6 vias onto the rails of a turned macro (check_power_grid failed).
The busiest top channel run carries 400 of its 437 tracks, in the south channel
under R1 and R2 with a memory link and the configuration bus. Routing, clock
trees and sign-off were not run.
