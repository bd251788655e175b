Run 006: first pass from placement to GDS
==========================================

The flow was taken on from detailed placement through the clock tree, global
route, detailed route, the ECO stage and the finish, first on the two partitions
and then on the top with their routed views. The pass stopped several times. Each
stop, its cause and its fix are below, in the order in which they were met. The
figures come from the build of commits e93d519 to 2218e2d, before the RTL
changes of the second plan review, so they decided the flow and not the sign-off
figures (run 007).

Clock tree and hold at the register files
-----------------------------------------

The plan taps each register-file clock pin one tree stage ahead of its
registers. Built that way in the router, the macro pin landed on a long branch
net, and the macro was clocked 33 ps *later* than the registers beside it:

.. code-block:: text

   107.4 ^ clkbuf_3_2__f__10340_/Y (BUFx12f_ASAP7_75t_L)
    33.9  141.3 ^ u_fab_adapter.u_req_data_2.u_macro/wclk (fakeregfile_64x64)
   ...
   -104.2   slack (VIOLATED)     write data from fab_wdata[54] at the fast corner

The macros now stay on the leaves that the tree builder gives them
(``macro_tap = leaf``), so the early tap is not built. The worst hold slack
before repair is about -100 ps in both partitions, from port to macro write data
under the -50 ps input budget. With only ``BUFx2`` and ``BUFx4`` allowed, hold
repair at the tree added 6,828 cells to the router. With the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) freed for the stages behind the tree it added 2,527.

Router fabric edge
------------------

Global routing of the router overflowed at the north edge, in the pin channel of
the second pair of request macros:

.. code-block:: text

   [WARNING GRT-1285] 1196 nets must cross the edge of the area from (59.9, 99.2)
   to (67.8, 128.0) um, but at these settings the router counts 803 tracks

The fabric pins stood in port order, so all 256 write-data pins sat over that one
7 um channel, and three quarters of them had to run sideways along the edge to the
other request macros. Widening the pin channels to 12 um (803 to 954 tracks) and
easing the router's route adjustments (to 1,167 tracks) did not close it. Placing
each pair's 128 write-data and 16 strobe pins over that pair's own channel did:
the router now routes globally with 14 gcell edges over the adjusted capacity
and none over the real one.

Timing on extracted wires
-------------------------

The ECO stage read -20.6 ps of hold where detailed routing had ended at +11.6 ps.
The layout tool times extracted parasitics only after they are written and read
back (LPN-0014), so the first reports after routing timed no wires at all. Every
stage now writes its extraction as a SPEF and reads it back before it reports.

Netlist names
-------------

The first whole sign-off of the router stopped in its gate simulation and power
checks:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name
   was already created

Each ``scan_en`` tree buffer drove a net of its own name. The nets now take the
suffix ``_out``.

Top
---

Detailed routing of the top left 16 markers, four of them shorts to VDD, all at
two M6 pins on the west edge of the mirrored router ``u_router2``. The top's M6
channel straps ended at the partitions' edges at the height of those pins.
Without M6 straps the north channel overflowed at global routing (364 gcell edges
short near the memory partition), so the straps are back and stop 0.54 um short
of every partition, the most that the rows allow.

At the top's stock route adjustments (0.3 to 0.5), 1,286 nets had to leave the
middle third of the die across 998 tracks, because over the partitions only M7 is
free. With 0.2 on M2, 0.15 on M3, 0.1 on M4 to M6 and none on M7, global routing
passes with four gcell edges over the adjusted capacity.

The top's tree reaches its own registers between 245 and 572 ps at the slow corner,
and its registers lie up to 180 ps apart by the timer. A test with buffers up to
80 um apart lowered that to 138 ps but left a register clock slew of 134 ps,
over the 70 ps limit, and was not kept. The top's tree is an open item.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold cells added
     - Result
   * - ``noc_router``
     - finish
     - +13.6
     - +13.5
     - 2,506 / 1,133 / 922
     - routed, 0 markers, 0 wiring faults
   * - ``noc_mem``
     - finish
     - +11.9
     - +11.3
     - 2,326 / 997 / 935
     - routed, 0 markers, 0 wiring faults
   * - ``noc_segment``
     - global route
     - +9.4
     - +11.7
     - 4,102 at global route
     - routed globally after the fixes above

Hold cells are given by stage: tree, global route, repair after detailed routing.
