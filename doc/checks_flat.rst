Flat checks
===========

The segment is signed off one level at a time. Each router copy and the memory
partition are timed alone, and the top is timed with the partitions as Liberty
views, so a path that crosses a partition boundary is only seen as a budget on
each side, and each level's clock tree only up to its own pins. Two checks of our
own time the segment flat instead: setup and hold from the real launch register
to the real capture register across the hierarchy, and the spread of ``noc_clk``
arrival over every register of the segment.

How the segment is loaded
-------------------------

Both checks run the layout tool's timer, one session for each corner and mode. A
session reads the ASAP7 NLDM libraries of one corner (RVT, LVT and SLVT) and the
register file's typical view, which the constraints derate by 10%. It links
``noc_segment`` from the three final netlists and reads the top's SPEF, then the
router's SPEF once for each of ``u_router0`` to ``u_router3`` and the memory
partition's for ``u_mem``, each with ``read_spef -path``. A net that crosses a
boundary is then timed with the wire of both levels. Clocks are propagated, and
the port budgets refer to the mean register clock arrival, as in each level's
own sign-off.

A session stops with ``FLAT-ERROR`` before any timing when:

- a netlist, SPEF or constraints file is missing
- any library of the corner is missing, or a library of another corner is loaded
- an instance of a partition is not linked to its netlist or holds no cells, or a
  leaf cell other than a tap, filler or decap has no timing view
- a SPEF names another design, or the reader warns about a net or pin that the
  netlist lacks
- a driven net has no parasitics (tie cells and outputs that drive nothing are
  excused, because they have no wire). The annotation report names at most 1,000
  drivers, so every leaf output and input port is asked in turn, and the count
  found must equal the report's own.
- a constraint matches nothing

The judge (``checks/flat_judge.py``) then reports that mode and corner as not
run, which fails the check.

Constraints
-----------

The sessions read ``constraints/noc_segment.func.sdc`` and
``constraints/noc_segment.shift.sdc``. These hold no clock crossing bounds,
because the top's own logic has no path between clocks. Flat, the gray-pointer
and FIFO crossings inside the partitions would then be timed as synchronous
paths, so we add the ``noc_clock_groups`` and ``noc_crossing`` lines of each
partition's file of the same mode. Without them, about 270 crossing endpoints
in the memory partition failed setup by up to 329 ps on run 005, with ideal
clocks.

Checks and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Modes
     - Corners
     - Figure
     - Limit
   * - Flat setup
     - func, shift
     - SS
     - worst slack
     - 0 ps
   * - Flat hold
     - func, shift
     - FF
     - worst slack
     - 0 ps
   * - Flat ``noc_clk`` skew
     - func
     - SS, FF
     - spread of register clock arrival
     - 100 ps

Each clock arrival is taken midway between its early and late values, so the
OCV derates, which timing already counts, stay out of the skew. Clock gates are
part of the tree and are left out. The register file's clock pins are reported
apart and without a limit, because the plan taps them ahead of the registers on
purpose (plan, section Clocks and resets). The skew report names the earliest
and latest register and gives the arrivals of each level.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make check-flat-timing``
     - four sessions, then one line for each mode, corner and side, and
       ``build/checks/flat/timing.txt`` with path reports beside it
   * - ``make check-flat-skew``
     - two sessions, then one line for each corner and one for its macros, and
       ``build/checks/flat/skew.txt``
   * - ``make check-flat``
     - both
   * - ``make checks-flat-selftest``
     - the bad inputs below, each of which must fail for its stated reason

The inputs are make variables. ``FLAT_SOURCE`` (default ``build/signoff``)
holds ``<level>/layout/final.v`` and ``<level>/parasitics/<CORNER>.spef`` for
each level, and ``FLAT_NETLIST_<level>`` and ``FLAT_PARASITICS_<level>`` point at
single levels elsewhere. ``FLAT_DATA`` says in the reports what the data are.
``FLAT_CLOCKS=ideal`` times data that have no clock tree yet, for comparison.
Such a run prints its figures but always fails, and the skew check refuses it.

Self-test
---------

The self-test runs the judge on the hand-written figures in ``tests/cases/flat``
and runs sessions with one bad setting each, on whatever data ``FLAT_SOURCE``
holds.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Reason it must give
   * - ``timing_violated``
     - setup slack of -23.4 ps at SS
     - WNS -23.40 ps, FAIL
   * - ``timing_incomplete``
     - FF figures without the hold TNS
     - did not run, no hold tns
   * - ``skew_spread``
     - arrivals 130 ps apart at SS
     - spread 130.0 ps, FAIL
   * - ``skew_no_arrival``
     - a register without an arrival
     - no clock arrival
   * - ``unmatched_sdc``
     - an exception on ``rtr0``, a name the top does not use
     - constraints match nothing
   * - ``unlinked_partition``
     - no netlist for the memory partition
     - ``u_mem`` is not linked
   * - ``missing_parasitics``
     - no SPEF for the memory partition
     - missing file
   * - ``swapped_parasitics``
     - the router's SPEF given for the memory partition
     - describes ``noc_router``, not ``noc_mem``
   * - ``bare_driver``
     - the memory partition's SPEF without one driven and loaded net
       (``tests/cases/flat/drop_net.py`` writes it from the real one)
     - driven nets have no parasitics
   * - ``corner_not_loaded``
     - a library folder without the SS libraries
     - corner SS not loaded
   * - ``skew_ideal_clocks``
     - skew with ideal clocks
     - skew needs propagated clocks

All eleven fail as they must (run 010). The self-test takes about three minutes, most of it in the one session that loads the whole segment for ``bare_driver``. A SPEF that names a
net that the netlist lacks was also seen to fail, but it has no case here,
because no SPEF is kept in the repository.

Results on run 007
------------------

Run 007 gives the first final netlists and extracted parasitics of every level,
from the sign-off command's whole runs. The annotation report lists 1,000 of the
1,022 drivers without parasitics and the check stops on that, so its figures
were taken with ``FLAT_UNCHECKED_DRIVERS_OK=1`` and 22 drivers unchecked.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - func, SS setup
     - WNS -36.96 ps, TNS -86.85 ps, 6 endpoints
     - fail
   * - func, FF hold
     - WNS +9.13 ps
     - pass
   * - shift, SS setup
     - WNS +5,213 ps
     - pass
   * - shift, FF hold
     - WNS +9.13 ps
     - pass
   * - ``noc_clk`` skew, SS
     - 74.7 ps over 44,081 registers (451.3 to 526.0 ps)
     - pass
   * - ``noc_clk`` skew, FF
     - 40.3 ps (266.1 to 306.4 ps)
     - pass

The six setup misses run from ``mc_wdata_ready`` to the memory partition's
write-buffer read enables: the top put an input buffer and two delay cells
(156 ps) in front of the partition's pin, which neither the top's 500 ps port
budget nor the partition's 570 ps allows for. The 56 register-file clock pins lie
between 477.6 and 491.7 ps at SS, against the registers' mean of 486.8 ps.

Results on run 005
------------------

Routing and the final netlists are not done yet, so the checks were run on the
detailed placement of run 005. Its netlists were written from the placed
databases and its parasitics estimated from the placement, which gives the same
wire RC at every corner. No level has a clock tree, so with propagated clocks
``noc_clk`` reaches its 43,925 registers through unbuffered nets, with arrivals
of 2 to 43 ns. Both checks fail on these data, as they must. The run with ideal
clocks shows the data paths alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Clocks
     - func
     - shift
     - Result
   * - Setup at SS
     - propagated
     - -36,915 ps, 77,225 endpoints
     - -27,915 ps, 35,729 endpoints
     - FAIL
   * - Hold at FF
     - propagated
     - -21,192 ps, 104,039 endpoints
     - -21,012 ps, 103,962 endpoints
     - FAIL
   * - Setup at SS
     - ideal
     - +62.2 ps
     - +5,380.5 ps
     - comparison only
   * - Hold at FF
     - ideal
     - -7.2 ps, 360 endpoints
     - -7.2 ps, 360 endpoints
     - comparison only
   * - ``noc_clk`` skew at SS
     - propagated
     - 34,564 ps
     -
     - FAIL
   * - ``noc_clk`` skew at FF
     - propagated
     - 25,616 ps
     -
     - FAIL

With ideal clocks, the worst setup path lies inside the memory partition and
has the slack of that level's own placement timing, so no path across a
boundary is worse than the worst path inside a level at this stage. Every
failing hold endpoint is a write-data input of a router macro (296 on the input
buffers, 64 on the fabric adapter's response data), which the early macro clock
tap and hold repair are planned to cover.

A session takes 31 to 44 s with propagated clocks. About 30 s of that is
the search for the register nearest the mean clock arrival, which the port
budgets refer to. With ideal clocks a session takes 5 to 8 s. The whole timing
check took 2 min 38 s and the skew check 1 min 28 s, on four threads.
