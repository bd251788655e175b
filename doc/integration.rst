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

The hand-off holds the GDS, LEF, a Liberty view for each corner, the netlist,
SPEF and the SDC of each mode, for each revision.
