Run 010: the memory-input macros, upright or turned
===================================================

The router's memory input holds its flits in three register files on the south
edge, west of the memory pins. Since run 002 they have stood upright (MY, R0,
MY): a facing pair with a 12 um pin channel between them, and a third that faces
the memory pins. The plan wanted them turned to face the logic, which run 002
could not power. In this run we gave turned macros a grid of their own, built
both floorplans from the same synthesized netlist through global routing in
separate build folders, and took the turned one on through detailed routing.
The turned build ran the scripts of 7ff3b8d with
``mem_macros_turned = 1``. The upright build ran the same scripts as they stand,
and its figures through global routing are repeated exactly by the final build
below.

.. figure:: ../doc/images/noc_router_mem_upright.png

   Upright (the default): the memory input's three macros at the lower right.

.. figure:: ../doc/images/noc_router_mem_turned.png

   Turned: the same three in a row along the south edge, pins to the north.

Both pictures are drawn by ``flow/picture.tcl`` from each build's
``detail_place.def`` at a width of 420 pixels.

Power grid for a turned macro
-----------------------------

The register file's supply rails are M4 stripes across its short side. Upright,
they run east to west and the macro grid's M5 stripes cross them. Turned to
R270, they run north to south, along M5, and the only horizontal layer above is
M6, the partition's top layer. A macro grid of M6 stripes did reach the rails
through stacked vias, but the grid generator then keeps the core's M5 and M6 out
of the whole macro, and the grid check found each turned macro cut off on both
nets.

A turned macro now gets a grid that lays a 0.024 um M5 stripe on each M4 rail,
at the rails' pitch read from the LEF (1.536 um per net). The core's M6 straps
pass over the macro and join those stripes, and the grid check passes. A
0.12 um stripe was tried first. Its wide-metal spacing of 72 nm left 210 of the
turned macros' pins with no access point, and detailed routing stopped.

Comparison
----------

"GR" is the global-route database after the incremental route and its repair,
timed on the routing estimate. "Routed" is the detailed-route database on its
extraction (``detail_route.spef``). The macro nets are the 614 to 616 nets on
the three macros' signal pins.

.. list-table::
   :header-rows: 1

   * - Measure
     - Upright
     - Turned
   * - Footprint of the three macros
     - 37.6 x 28.0 um
     - 85.1 x 8.4 um
   * - Gcell edges over the adjusted capacity, whole router, first / incremental route
     - 7 / 5
     - 9 / 6
   * - Of these, within 6 um of the memory-input macros
     - 2 / 1
     - 0 / 0
   * - Half-perimeter length of the macro nets, detailed placement (um)
     - 4,108
     - 3,925
   * - Global-route length of the macro nets (um)
     - 4,905
     - 4,769
   * - Routed length of the macro nets (um)
     - 4,147
     - 4,399
   * - Hold cells in the chains at the macro inputs, GR
     - 3 (0.20 um2) of 3,430
     - 4 (0.28 um2) of 3,589
   * - Setup at SS into the macros, GR (ps)
     - +215.8
     - +210.1
   * - Setup at SS from the macros' read data, GR (ps)
     - +359.6
     - +363.3
   * - Hold at FF into the macros, GR (ps)
     - +22.9
     - +20.0
   * - Worst setup at SS of any memory-input endpoint, GR / routed (ps)
     - +10.0 / +11.0
     - +19.0 / +26.5
   * - Worst hold at FF of any memory-input endpoint, GR / routed (ps)
     - +15.1 / +15.8
     - +13.0 / +9.5
   * - Detailed routing: violations after the last iteration / markers after repair
     - 0 / 0
     - 2,133 / 543

The overflow counts are the flow's global-route log lines, and the gcells near
the macros come from ``global_route.congestion.rpt`` and
``global_route.incremental.rpt``. The lengths, hold-cell chains and slacks were
measured in a layout-tool session on each stage's database with OpenROAD's
commands (``report_wire_length`` on the guides read back, ``find_timing_paths``
with the flow's SS and FF corners). That session script is not part of the flow
and is not kept.

Upright, the only overflow near the memory input lies at the pin edge of
``u_buffer_1`` (x 119.7 to 120.3 um, y 10.8 to 15.4 um), in the channel of the
facing pair, where 8 nets meet 7 tracks on two gcell edges and one edge is left
after the incremental route. Turned, nothing within 6 um of the macros
overflows. In both, all other overflow lies at the north edge among the
``fab_rdata`` and ``fab_ar*`` pins. Turned, the read-data nets are shorter
(1,409 against 1,961 um at GR), because those pins face the crossbar. The
write-data and address nets are longer (2,967 against 2,587 um), because the row
runs 85 um west from the memory pins and each address net that feeds all three
spans it. A first turned build (0.12 um rail stripes, pins 10 nm off the M4 tracks) placed
the same nets at 5,215 um of half-perimeter length against 3,830 um here. Differences of this size
between two placements of one floorplan decide nothing.

Every path into or out of the macros keeps more than 200 ps of setup at SS and
more than 18 ps of hold at FF in both builds, routed or not. The memory input's worst setup path is the
port budget from a ``mem_rx_flit`` pin into its input or destination registers
(``mem_rx_flit[124]`` to ``u_input_mem.dest_low_q[2]`` upright, +11.0 ps
routed), and its worst hold at FF is a path of the same kind in the turned build
(``mem_rx_flit[122]`` to ``u_input_mem.dest_low_q[3]``, +9.5 ps). These move
with where the input registers land by the memory pins, not with the macros. The
flow's macro hold report (``clock_tree.macro_hold.rpt``) lists only crossing
macros of the fabric port in both builds, at about -100 ps before repair.

Detailed routing of the turned floorplan
----------------------------------------

The turned floorplan does not route. All 2,133 violations of the router's last
iteration lie on M4 in the pin rows of the three turned macros (y 9.70 to
9.72 um), and the repair stage ends with 543 markers:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_10278_ net:_10279_
           bbox = (52.2490, 9.6960) - (52.2610, 9.7200) on Layer M4
   route: 543 markers left after repair

The register file's pins are 24 nm squares on M4, 96 nm apart along its west
edge. Upright, each pin lies on its own horizontal M4 track, and its access metal
runs along that track away from its neighbours. Turned, all the pins of a macro
lie on one M4 track, and each needs an M4 piece of the kit's minimum area
(0.002 um2, about 84 nm at 24 nm width) along that same track, so neighbouring
pieces end 12 nm apart. A second turned build, with its pins still off the
M4 track, ended with 2,701, of which 568 were off-track. Putting the pins on the
track removed those, but not these. We see no
position of a turned macro that avoids them with the kit's vias.

Choice
------

The upright floorplan stays the default (``mem_macros_turned = 0`` in
``flow/noc_router.cfg``). The turned one removes the overflow at the memory
macros' pins in global routing but leaves 543 markers at the same pins in
detailed routing. Its wire length and slack differ from the upright figures by
less than two placements of one floorplan differ from each other. The turned plan
and its grid stay in the flow, switched off. The floorplan check in CI still
rejects a turned register file, and with this kit that check is right.

Kept floorplan
--------------

The router was then laid out from floorplan to GDS and abstracts at 7ff3b8d in
its own build folder, on the synthesized netlist whose inputs match that commit.
Its macro plan is unchanged. Detailed routing ended with no
violation and no marker, with +10.8 ps of setup at SS and +13.6 ps of hold at FF
after the finish (the flow's figures). Four sign-off checks were run on it:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed

Not checked
-----------

* Only those four checks were run, and only on the upright layout. Timing,
  electrical, IR drop, antennas, DRC and LVS sign-off were not run in this run.
* The turned build was not signed off. Its stages after detailed routing ran,
  but their figures rest on a route with markers.
* The static IR drop of the turned grid (minimum-width M5 on the rails) was not
  analysed.
* Each floorplan was placed once with its final settings, so there is no spread
  of seeds, only the two turned builds above.
