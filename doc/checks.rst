Layout checks
=============

The sign-off command judges timing, the power grid's connections, its own IR
figure and the decks, but several targets of the specification are not among its
checks. Scripts in ``checks/`` measure them on the routed layout of every level.
Each prints one line per level with the figure, the limit and PASS or FAIL, for
example::

  noc_router   utilization             56.32 %   limit >= 52 %      PASS

and writes the details to ``build/checks/<level>/<check>.txt``. A check exits
non-zero when a figure misses its limit and also when it cannot run, because an
input is missing, a file cannot be read or a tool stops. It then prints FAIL with
the reason in place of a figure. The limits stand in ``checks/targets.toml``, except
the IR drop limit, which is each level's ``ir_drop_pct`` in its sign-off limits.

.. list-table::
   :header-rows: 1

   * - Check
     - Levels
     - Limit
     - Inputs
   * - Utilization
     - router, memory partition
     - at least 52% and 54%
     - routed DEF
   * - Channel width
     - top
     - at most 12 um
     - routed DEF, partition LEFs
   * - SLVT share
     - every level
     - at most 28% of cells
     - routed DEF
   * - Hold cell area
     - every level
     - under 10% of cell area
     - routed DEF, hold cell list of each stage
   * - Idle power
     - every level
     - at most 15% of full load
     - routed DEF, parasitics, bench runs
   * - IR drop at 1.2 mW per macro
     - every level
     - at most 1.5% on each supply net
     - routed DEF, parasitics, bench workload
   * - Clock transition
     - every level
     - at most 70 ps
     - routed DEF, SS parasitics, constraints

What is counted
---------------

Utilization is the area of the standard cells, taps included, plus the macros,
over the core area, as the plan defines it. Fill and decap cells (the kit's
``CORE SPACER`` class) are left out. The core is the bounding box of the rows,
which is how the layout tool sizes it. Note that this is not the common
definition, which leaves the macros out of both sides.

A channel of the top is the gap between two neighbouring partitions, or between a
partition and the die edge. The partitions are taken west to east, and the check
measures the west and east end channels, each gap between neighbours, and the
north and south channels of every partition. The widest must not exceed 12 um. A
top whose partitions do not stand in one row fails, since its channels are not
defined.

The SLVT share is counted in cells, since the specification states it in cells.
Only standard cells with a logic function count, so fill, decap, taps and macros
are left out. At the top only its own cells count, because each partition is
checked at its own level. The report also gives the share of the area.

Hold cell area is the area of the cells that hold repair inserted, read from the
lists that the clock tree, global route and detailed route stages write
(``<stage>.hold_cells.txt``, one instance a line), over the area of the logic
cells as above. The ECO adds its own stage with ``CHECKS_HOLD_STAGES``. Every
name in a list must be in the layout, otherwise the lists and the layout are not of
one run and the check fails.

Idle power
----------

The router's full load is the steady window of the bench's workload run, in
which router 1 passes four flits per cycle. The bench prints the window's ends as
``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``. That window loads
only router 1 fully: routers 0, 2 and 3 carry the two transit streams alone, and
the memory partition serves router 1 alone. The memory partition's and the
segment's full load is therefore the steady window of the bench run
``+test=fullload`` (``FIGURE fullload_from_ns`` and ``fullload_to_ns``), in which
every router carries both transit streams and its fabric port's reads and writes
to the segment's memory, so that the memory partition merges all four and its
controller port runs at its limit. Idle is the bench run ``+test=idle``, which
configures the segment as the workload does and then leaves it without traffic
for 2,000 ``noc_clk`` cycles with every clock running. Neither the full-load run
nor the idle run is one of the sign-off's bench runs.

The simulator records the switching activity of the whole segment at RTL over each
window (``tools/sim_activity.py``), and ``checks/activity_map.py`` carries it onto
the netlist of each level, as follows:

* Synthesis keeps every register under its RTL name, so a flop named
  ``u_alloc.busy_q[3]$_SDFFE_PP0P_`` takes the activity of bit 3 of ``busy_q`` in
  ``u_alloc``. The kit's flops have only an inverted output, so its duty cycle is
  inverted.
* Each clock gate's ``GCLK`` takes the activity of the same pin in the RTL, where
  the kit's gate is instantiated, and the clock tree behind it takes that
  activity from the power tool, so the registers behind a closed gate see no clock.
* The outputs of the register files, and at the top those of the partitions, take
  the activity of their RTL instance's outputs.
* Input ports take the RTL port's activity. The clocks are left to the
  constraints, and scan ports, which only the netlist has, are held at 0.

At least 95% of the register outputs and every clock gate must find their RTL
signal, or the check fails. The power tool (OpenROAD's ``report_power``, at the
sign-off's typical corner with the extracted ``TT`` parasitics) propagates the
activity through the logic between these pins. Standard-cell power is the total
less the macros.

The router's figure is router 1, the one that the workload loads fully. Routers
0, 2 and 3 carry only transit traffic in that run, so their idle share says little
and is only reported. The memory partition's figure is taken against the
full-load run. The top's figure is that of the whole segment against the
full-load run: the top's own cells and the standard cells of the four routers and
the memory partition, each with its own activity. In the full-load run each
router draws less than router 1 does in the workload (21.4 against 26.4 mW in
run 009), because the four share the controller port.

Power breakdown
---------------

The idle check gives one figure a level. To see where that power goes, ``make
power-breakdown`` splits the standard-cell power of the loaded instance of each
level (router 1, the memory partition and the top's own cells) by clock and by
part, for the idle, full-load and workload runs. ``checks/power_cells.tcl`` reads
the same layouts, parasitics and activity as the idle check, and writes the power
of every cell with the nets on its pins. ``checks/power_breakdown.py`` then traces
each clock pin back through the tree to its clock port and notes whether a clock
gate stands on the way, so that the tree and the registers come out ahead of and
behind the gates. A logic cell takes the clocks of the registers that launch into
it, or, where none does, of those that capture from it. The script also lists the
RTL registers on free-running clocks that draw most at idle.

The parts must add up to the power tool's own total and to its sequential,
combinational, clock and macro groups within 0.1%, or the script fails without a
table. A power file with the idle rows of one submodule removed fails this way.
The table is written to ``build/checks/power_breakdown.rst``, or to ``POWER_TABLE``,
and ``POWER_LEVELS`` picks the levels.

IR drop
-------

The check runs OpenROAD's ``analyze_power_grid`` on ``VDD`` (0.7 V, as the typical
libraries give) and on ``VSS``, fed over the block's supply pins, as the sign-off
command feeds a partition. A file of feed points can be given with
``CHECKS_VSRC_<level>`` (``NET`` in its name for a file a net). The top is fed at
the points where the device's grid crosses its M7 straps, written from the routed
DEF by ``flow/ir_sources.py``, the same points that its sign-off configuration
gives. The analysis draws each partition instance's current at the middle of
each of its supply pins, as the sign-off's does, so at the top both figures
rest on that model (runs/009).
Layer resistances are the platform's (``setRC.tcl``), since the kit's technology
LEF has none. Standard cells draw their power at the workload's full-load
activity, of router 1 at the router level.

Every register file draws exactly 1.2 mW. ``set_pdnsim_inst_power`` gives an
instance's power to the grid analysis in place of the one that the timing engine
computes from the macro's Liberty view (about 2.7 mW at 1 GHz for the kit's
register file). The check compares the total power that the analysis reports with
the standard cells' power plus 1.2 mW for each macro, and fails if they differ by
more than 0.2%, so a change in how the command treats the given power is caught.
At the top, each partition instance draws its standard cells' full-load power from
its idle power results plus 1.2 mW for each of its register files (17 for a
router, 8 for the memory partition). The sign-off figure, which takes the Liberty
power, is reported beside it when the sign-off report exists.

Clock transition
----------------

Every clock is held to 70 ps of transition in both revisions. The constraints
say so with ``set_max_transition -clock_path``, and the layout tool's own timing
applies it, but the sign-off command's ``electrical`` check held the top's clock
tree pins to the signal limit (120 ps, 90 ps in the automotive revision) in run
018, and its ``clocks`` check limits the register clock pins alone, at TT. So
the check times each level at SS, where transitions are largest, on the sign-off
run's SS extraction. It takes every load of a net that the layout marks as a
clock net (tree buffers, clock gates, registers, macros and partition clock
pins) and every register clock pin, and reports the slower edge at each against
the limit. TT and FF are not checked.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make checks-layout``
     - every check at every level
   * - ``make check-utilization`` (and ``check-slvt``, ``check-hold-area``,
       ``check-idle-power``, ``check-ir-drop``, ``check-clock-slew``)
     - one check at every level
   * - ``make check-ir-drop-noc_mem`` (and the other levels)
     - one check at one level
   * - ``make checks-layout-selftest``
     - each check on its bad input, which it must fail
   * - ``make power-breakdown``
     - the idle and full-load power of each level by clock and part

By default the checks read ``build/<level>/finish.def``, the parasitics that the
sign-off run extracted (``build/signoff/<level>/parasitics/TT.spef``) and the
partitions' LEF and Liberty views in ``build/``. Before routing,
``CHECKS_LAYOUT=detail_place CHECKS_PARASITICS=placement`` checks the placed DEFs
with parasitics estimated from placement. The hold cell check cannot run then,
because there are no lists before the clock tree. All checks at all levels take
about 40 minutes on two threads, most of it in the power analyses.

Bad inputs
----------

``tests/cases/layout_checks/`` holds an input that each check must fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Figure
   * - Utilization
     - ``noc_router_sparse.def``, a small core nearly empty
     - 6.4%
   * - Channel width
     - ``noc_segment_wide.def`` with ``partitions.lef``, a 14 um gap
     - 14 um
   * - SLVT share
     - ``noc_router_slvt.def``, three SLVT cells of five
     - 60%
   * - Hold cell area
     - ``hold/``, three listed buffers beside two flops
     - 23%
   * - Idle power
     - ``tiny.v`` placed by ``make_layout.tcl``, a counter that keeps counting
       when idle (``rtl_idle.saif``)
     - 100%
   * - IR drop
     - the same block, whose register file reaches the supply only through the M2
       rails
     - 54%
   * - Clock transition
     - the same block with ``tiny_slow_clock.sdc``, whose clock arrives at 150 ps
       of transition
     - 150 ps

``make checks-layout-selftest`` fails when a check passes its bad input, or fails
it for want of an input instead of by its figure.

ECO revision
------------

The automotive revision is made by an ECO on each routed base database, and
``make checks-eco`` checks it against the base it started from. Two checks are its
own, and the base's checks of scan shift, reset, SLVT share, hold cell area, idle
power, IR drop, flat timing and ``noc_clk`` skew run again on the ECO's files.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Inputs
   * - Moved cells (``check-eco-moves-<level>``)
     - at most 2% of the start's cells moved or removed
     - base ``finish.def``, the ECO's ``finish.def``
   * - Macros (the same target)
     - none changed
     - the same
   * - SS setup (``check-eco-setup-<level>``)
     - WNS and TNS of each mode and clock no worse than the base's
     - both layouts with their SS parasitics
   * - Scan shift and reset (``check-eco-scan-<level>``, ``check-eco-reset-<level>``)
     - as for the base
     - the ECO's netlists, the base's stitch records
   * - SLVT share, hold cell area, idle power, IR drop
     - as for the base
     - the ECO's DEF, parasitics and constraints
   * - Flat timing and skew (``check-eco-flat``)
     - as for the base
     - every level's ECO netlist, parasitics and constraints

A standard cell of the start counts as moved when its location or orientation
differs in the ECO's layout, or when it is gone. Cells with a logic function and
taps count, on both sides of the ratio. Fill and decap cells are taken out before
the ECO and put back after it, so they are not counted. A resized cell that keeps
its place is not a move, and cells that the ECO adds are only reported. Every
register file and, at the top, every partition instance must keep its place,
orientation and master, and none may be added or removed.

The setup check times the base and the ECO layout in the same script
(``checks/eco_setup.tcl``): the DEF, the kit's SS libraries, the partitions' SS
views at the top, the sign-off run's ``SS.spef`` (of ``<level>`` and of
``<level>-eco``) and the base's constraints of each mode, which the ECO does not
change for setup. Each session writes the WNS and TNS of the whole layout and of
each capturing clock into ``build/checks/eco/<level>/setup.tsv``. A clock's TNS
counts each endpoint once, at its worst path to that clock.
``checks/eco_setup_judge.py`` then compares the figures as printed, to 0.01 ps,
and allows nothing beyond that, so an ECO that loses 0.01 ps of slack anywhere
fails.

The scan shift and reset simulations are the base's (``checks-scan-shift-<level>``,
``checks-scan-reset-<level>``), given the ECO's netlists by ``NETLIST_<level>``
and writing to ``$(ECO_REPORTS)/scan``. The ECO restitches no chain, so the base's
stitch records stand; its hold and slew cells sit on shift and reset paths. The
base's scan self-test, given the ECO's router netlist by ``NETLIST_noc_router``,
fails on each of its bad copies of that netlist; this is run by hand, since CI has
no layout.

The hold cell check adds the ECO's ``eco.hold_cells.txt`` to the base's lists,
because the base's hold cells stay in the layout. The IR drop check gives every
register file the 1.2 mW of ``macro_mw`` in ``checks/targets.toml``, as for the
base. The flat check reads the ECO's constraints at every level. Those of a
partition source the base's file, in which its crossing bounds stand, so the flat
check follows a ``source`` line with a plain path when it collects them.

The ECO's files are found by variables, whose defaults give the base's:

.. list-table::
   :header-rows: 1

   * - Variable
     - ECO value
     - Meaning
   * - ``ECO_BUILD``
     - ``build/eco``
     - folder of each level's ECO layout and partition views
   * - ``ECO_SDC_DIR``
     - ``eco/constraints``
     - the ECO's constraints
   * - ``ECO_REPORTS``
     - ``build/checks/eco``
     - reports, apart from the base's
   * - ``CHECKS_LAYOUT_BUILD``
     - ``$(ECO_BUILD)``
     - layout checks: DEF and partition views
   * - ``CHECKS_SIGNOFF_SUFFIX``
     - ``-eco``
     - layout checks: the sign-off run of ``<level>-eco`` and its parasitics
   * - ``CHECKS_SDC_DIR``
     - ``$(ECO_SDC_DIR)``
     - layout checks: constraints of power and IR drop
   * - ``CHECKS_ADDED_HOLD_LISTS``
     - ``eco.hold_cells.txt``
     - layout checks: lists beside the ECO's DEF, added to the base's
   * - ``CHECKS_REPORTS``
     - ``$(ECO_REPORTS)``
     - layout checks: reports
   * - ``FLAT_NAME_SUFFIX``
     - ``-eco``
     - flat check: netlists and parasitics of the ``<level>-eco`` runs
   * - ``FLAT_TOP_SDC_DIR``, ``FLAT_PARTITION_SDC_DIR``
     - ``$(ECO_SDC_DIR)``
     - flat check: constraints of the top and of the partitions
   * - ``FLAT_REPORTS``
     - ``$(ECO_REPORTS)/flat``
     - flat check: reports

``make checks-eco-selftest`` runs each new check on its bad input in
``tests/cases/eco/``. It also runs the base's SLVT, hold cell, idle power and IR
drop checks and two flat cases through the ECO's targets and variables, to show
that the variables reach them.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Moved cells
     - ``start.def`` against ``moved.def``, one of 11 cells moved
     - 9.09%
   * - Macros
     - ``start.def`` against ``macro_flipped.def``, the register file flipped
     - 1 changed
   * - SS setup
     - ``setup_worse.tsv``, ``noc_clk`` in the functional mode 0.01 ps worse
     - 12.33 against 12.34 ps
   * - SS setup
     - ``setup_cut.tsv``, the last session without its closing line
     - fails without a figure
   * - SLVT share
     - the base's ``noc_router_slvt.def`` as the ECO's layout
     - 60%
   * - Hold cell area
     - ``hold/``, one listed buffer in the base (7.7%, passes) and one in the ECO
     - 15.38%
   * - Flat timing
     - ``flat_sdc/``, ECO constraints of the router that do not source the base's
     - fails: no crossings
   * - Idle power
     - the base's small block as the router's ECO layout
     - 100% (router 1)
   * - IR drop
     - the same block and its thin power grid
     - 54%
   * - Flat ``noc_clk`` skew
     - the router's ``SS.spef`` of its ``-eco`` run, clock tree wires at 20 times
       their resistance
     - 557.3 ps spread

The idle power and IR drop cases run ``check-eco-idle-power-noc_router`` and
``check-eco-ir-drop-noc_router`` on the small block of the base's own test
(``tiny.def``). ``ECO_BUILD``, ``ECO_SDC_DIR`` and ``ECO_REPORTS`` point at
folders in ``build/checks/eco/selftest/`` that link the block's DEF and
constraints in the router's places. ``CHECKS_BUILD`` points at one that holds its
parasitics, estimated from placement by ``tests/cases/eco/power/tiny_spef.tcl``,
as ``signoff/noc_router-eco/parasitics/TT.spef``, and its RTL activity, copied
under each of ``u_router0`` to ``u_router3`` by ``router_saif.py``. The block's
counter runs on a free-running clock with no gate, so its idle power equals its
full-load power, and its register file reaches the supply through a thin grid,
which gives the 54% drop. The reports name the block's DEF, parasitics and
activity and the missing sign-off report of ``noc_router-eco``, which shows that
every one of these variables reached the scripts. The real checks' reports and
logs in ``build/checks/eco/`` name their inputs in the same way.

The flat skew case runs ``check-flat-skew`` with the ECO's variables at SS only.
The top and the memory partition are the ``-eco`` runs' as they are, and
``tests/cases/eco/flat_skew/slow_clock.py`` copies the router's parasitics with
the resistance of every ``clknet_`` net scaled by ``ECO_SLOW_CLOCK_FACTOR``. With
the ``-eco`` sign-off outputs of run 010, the routers' registers then see the
clock between 694 and 988 ps, against 431 to 505 ps at the top. The case reads
the real ``-eco`` runs, so it would also fail if the ECO's own skew were over the
limit, and only the judge's table of registers by block tells the two apart. On
those files ``make checks-eco-selftest`` took 2 minutes 34 seconds on up to three
threads, of which the flat skew case took 46 seconds and the idle power and IR
drop cases about 20 seconds each.

``make checks-eco`` ran on the ECO's layouts in run 011, after the whole
sign-off runs of both revisions (runs/011-eco.rst). Moved cells, macros, SLVT
share, hold cell area, idle power, IR drop and the flat checks passed at every
level. The setup check failed at all three: in the shift mode at the router
(``noc_clk``, 0.26 ps) and the memory partition (``mc_clk``, 0.01 ps), and at the
top in both modes (``noc_clk`` 1.24 and 1.15 ps, ``fab_clk`` 10.24 and 10.38 ps).

In the functional mode the setup sessions give the sign-off's SS setup slack of
run 010 to 0.01 ps at all three levels. In the shift mode they give more, by
198 ps at the router, 40 ps at the memory partition and 0.56 ps at the top, where
the worst paths start at input ports. We have not found the cause. Both layouts
are timed alike, so the comparison still holds, but the shift figures are not
the sign-off's.

Results on the routed layouts
-----------------------------

Run 007 is the first run on routed layouts, with the parasitics that the
sign-off command extracted and the activity of the workload's steady window and
of the idle run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``noc_router``
     - ``noc_mem``
     - ``noc_segment``
   * - Utilization or channel width
     - 58.09%, pass
     - 62.25%, pass
     - 12.10 um, fail
   * - SLVT share
     - 0.00%, pass
     - 0.03%, pass
     - 0.00%, pass
   * - Hold cell area
     - 4.08%, pass
     - 3.62%, pass
     - 12.17%, fail
   * - Idle power
     - 14.13% (router 1), pass
     - 22.55%, fail
     - 25.23% (whole segment), fail
   * - IR drop at 1.2 mW per macro
     - 1.93%, fail (sign-off: 1.63%)
     - 2.26%, fail (sign-off: 1.36%)
     - 3.24%, fail

The top's south channels are 12.096 um, because the placer moves each partition
0.096 um up onto its pin tracks. Its hold cells were added against the tree builder's
estimate of the top's tree (239 to 555 ps), which routing did not bear out.
The memory partition's workload power is only 8.78 mW, since the workload streams
through router 1 and loads the memory partition lightly, and at idle it still
draws 1.98 mW, 1.13 mW of it in registers on the free-running clocks and 0.78 mW
in the clock tree. The whole segment idles at 25.2% of its workload power,
with the top's own cells at 55% (2,055 flops on the free-running clocks) and
routers 0, 2 and 3, which the workload does not load fully, at about 27%. The
router's drop is at its west edge, where the grid of M5
and M6 straps at 10.8 um is too sparse for the outer link macros; the sign-off
command read 1.63% there at its own workload power.

Results before routing
----------------------

The checks have run on the placed layouts of run 005 only, with parasitics
estimated from placement and no clock tree, so these are not sign-off figures. The
idle shares will rise once the clock trees exist, because the ungated part of each
tree runs in both windows. The hold cell check could not run, since no stage before
the clock tree writes a list.

.. list-table::
   :header-rows: 1

   * - Check
     - ``noc_router``
     - ``noc_mem``
     - ``noc_segment``
   * - Utilization or channel width
     - 56.32%, pass
     - 58.36%, pass
     - 12.10 um, fail
   * - SLVT share
     - 0.02%, pass
     - 0.12%, pass
     - 0.00%, pass
   * - Hold cell area
     - not run
     - not run
     - not run
   * - Idle power
     - 14.23% (router 1), pass
     - 19.69%, fail
     - 23.50%, fail
   * - IR drop at 1.2 mW per macro
     - 1.96%, fail
     - 1.89%, fail
     - 2.99%, fail

Every register, clock gate and macro output of each level found its RTL signal.
The top's south channels are 12.096 um and the gap between routers 0 and 1 is
12.042 um, because the partitions stand on the placement grid and not exactly
12 um apart. At idle every clock gate is closed. The memory partition then draws
1.19 mW of its 6.05 mW, 1.12 mW of it in registers, and 905 of its flops are on the
free-running clocks. The top's own cells draw 2.60 mW of 6.13 mW, 2.59 mW of it in
registers, with 2,055 flops on the free-running clocks. Routers 0, 2 and 3, which
the workload does not load fully, idle at about 26% of their workload power.
