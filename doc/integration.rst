Integration notes
=================

These notes are for the team that places the segment in the device. The segment
is a hard block with its links on the west and east edges, its four fabric ports
on the north edge in router order and the controller port on the south edge.

Placing segments
----------------

Eight segments stand in a row along an I/O row. A segment's ``east_tx_`` channel
connects to its east neighbour's ``west_rx_`` and its ``east_rx_`` to the
neighbour's ``west_tx_``. The credit and ``up`` bits of each channel flow against
it, so they connect the same way. Give each segment a different ``seg_id``
strap, increasing from west to east, because the route tables after reset send
lower segment numbers west and higher ones east. At the ends of the row, tie
``*_rx_valid`` low and ``*_tx_up`` low, so that the end link outputs stay fenced.

Clocks and resets
-----------------

``noc_clk`` (1.0 GHz) and ``mc_clk`` (800 MHz) enter on the south edge at the
middle, and ``fab_clk`` (500 MHz) on the north edge at the middle. They are
asynchronous to one another. Neighbouring segments must be clocked by one
balanced ``noc_clk`` tree with the same insertion delay at every segment, since
the link budgets count from the mean clock arrival at the registers on both
sides.

Each reset may be asserted at any time and must be held for at least eight cycles
of its clock. A segment may be reset alone, and each of its three resets may be
asserted alone, with the outcomes that the interface specification's reset table
gives.

Configuration
-------------

The segment works from reset with minimal routes and one address region that
maps the whole fabric address space to the segment's own memory. Everything else
is set by configuration packets that enter at a segment edge and travel on a
request VC to the addressed segment, as the interface specification describes.

Test
----

``scan_en`` shifts every chain at 10 ns in the ``shift`` mode. Each partition
chain has its own pair of top ports in ``scan_in`` and ``scan_out``. The chains
invert, because the kit's scan flop has only an inverted output.

Views
-----

The hand-off holds the same views of both revisions, base and ECO, for the
router, the memory partition and the top. ``make handoff`` writes them into
``build/handoff/<revision>/<level>/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - layout, with the kit's cells and at the top the partitions
   * - ``<level>.v``
     - netlist without fill cells
   * - ``<level>.lef``
     - abstract for placement and routing
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing view of each corner
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed layout
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode

The GDS, the netlist and the partitions' LEF and Liberty views are copies of
what the layout flow made, so the partitions' views are those that the top was
placed and signed off with. The top's LEF and Liberty views are written from its
finished layout, one corner a session, with the functional constraints,
``scan_en`` free and no driving cell at the inputs. A driving cell would be
counted into every arc of the view through the clock port.

The kit has one set of extraction rules, so the three SPEF files of a level hold
one extraction and are identical. The corners differ only in the cell libraries
that the timer reads with them.

Each SDC is the mode's constraints as the timer reads them on the finished
layout with the clock tree built. The clocks are propagated, each port budget
refers to a register clock pin at the mean clock arrival (``-reference_pin``),
and the project's procedures are resolved, so the file needs nothing else.
Times are in ps and capacitances in fF, as in the kit's libraries. Read back
into a new session on run 010's top, the functional SDC gave the same worst
setup slack (16.66 ps) and hold slack (37.99 ps) at SS as the project's own
constraints.

``build/handoff/manifest.tsv`` lists every file with its size, SHA-256, revision,
level, kind, corner or mode, and the run that made it: the make target, the
step (a copy, with the flow script that made the original, or the hand-off
script), the finished database and its checksum, and the commit, marked
``-dirty`` when the checkout held changes. ``manifest.txt`` is a readable copy.
A missing input stops the hand-off, as do a view that does not read as its
kind, a view without its record, a stray file in a view folder and SPEF files
of one level that differ. A run that fails leaves no manifest.

The base revision is built by the flow's ``layout-<level>`` targets. The ECO
revision is read from ``build/eco/<level>/`` with the constraints in
``eco/constraints/``, and ``HANDOFF_ECO_TARGETS`` names the make targets that
build it. While that is empty, its files must already be there.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - where the views and the manifest go
   * - ``HANDOFF_REVISIONS``
     - ``base eco``
     - revisions that ``make handoff`` lists in the manifest
   * - ``HANDOFF_BASE_TARGETS``, ``HANDOFF_ECO_TARGETS``
     - ``layout-<level>``, empty
     - targets made first; empty hands off a finished build as it stands
   * - ``HANDOFF_BASE_BUILD``, ``HANDOFF_ECO_BUILD``
     - ``build``, ``build/eco``
     - folders of the finished layouts
   * - ``HANDOFF_ECO_CONSTRAINTS``
     - ``eco/constraints``
     - the ECO revision's mode constraints
   * - ``PNR_THREADS``
     - 4
     - threads of each layout session

``make handoff-base`` and ``make handoff-eco`` write one revision's views, and
``make handoff-eco-noc_mem`` (and the like) one level's, without the manifest.
The sessions run in parallel under ``make -j``. On run 010's finished build,
``make -j4 handoff PNR_THREADS=1`` took 50 s for the base revision alone and
84 s for both, from an empty hand-off folder.

The ECO revision's views were written from the ECO stage's results on run 010
that were already there, since ``HANDOFF_ECO_TARGETS`` is still empty (43 s with
the same settings). The top's LEF came out identical to the base revision's, as
the frozen outline and pins require.
