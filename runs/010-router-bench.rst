Run 010: the router's own testbench
===================================

The router is handed off as a partition of its own, so its mutant check should see
it at its own pins. Until now the check put each mutant into router 1 of the
segment testbench, where the memory partition and the neighbour routers decide
what reaches the router. That bench caught 22 of the 30 drawn mutants (run 008).
We wrote a bench that drives the router alone (``tb/noc_router_tb.sv``) and made
it the router's bench in its design file.

What the bench drives
---------------------

The outer, inner and memory links each have a neighbour that sends with credits
and receives into a buffer of the specified depth (32 flits a VC on the links and
16 at the memory output). The fabric port has the AXI master and the scoreboard of
the segment bench. Configuration is written on the ``cfg_`` bus. A new class in
the reference model, ``noc_router_model``, checks that every packet leaves by the
output that the route table gives, on its own VC, flit for flit, in order for each
input and VC, and that each poisoned tail is bare. It hands every fabric request
to the scoreboard's remote memory, whose response the bench sends back into one of
the inputs, on the response VC or, in some runs, on any VC. After each step every
credit must be back at its sender.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``routes``
     - the table after reset for router 2, then every entry set to each of the four
       ports in turn with a packet from each input to each destination (the memory
       input to the memory output included), writes to unlisted addresses, every
       ``VC_ENABLE`` value, the idle hop from each input on each VC (5 cycles), and
       configuration packets at each input
   * - ``workload``
     - mixed traffic on every VC of every input with bursts to four memory nodes,
       responses on any VC into any input, one VC streaming (1.00 flit a cycle)
       and three inputs to three outputs (3.00 flits a cycle)
   * - ``link_down``
     - each neighbour's ``up`` falling twice with packets stopped part way in both
       directions and the fabric port busy
   * - ``fences``
     - each port fenced under traffic, a read response on each VC cut at the
       fabric output, a fence while the receiver holds its credits, a head inside
       an open packet at each input, and the credit time-out
   * - ``fabric``
     - every burst length, 4 KB bursts, DECERR, unsupported bursts, poisoned
       responses, RREADY and BREADY held low or slow, reads beside withheld write
       data
   * - ``ordering``
     - a read or write (one or two beats) held behind one of its ID at another
       destination, read after write on one line, many IDs with slow responses
   * - ``timeouts``
     - ``FAB_TIMEOUT`` answers, late responses dropped, traffic across drain ticks
   * - ``fab_reset``
     - ``fab_rst_n`` in mid-traffic, the map written during the reset and used by
       the first burst after it, and a lost response
   * - ``noc_reset``
     - ``noc_rst_n`` in mid-traffic for router 3, no burst taken while it is low,
       and a flit in the first cycle after it, which must be dropped without credit
   * - ``remap``
     - map changes between bursts under traffic, and a random map of eight regions
   * - ``random``, seeds 1 and 2
     - all of the above at random, for routers 0 and 3

Specification
-------------

The interface specification was silent on four cases that the bench drives, and
now says what the router does at its pins in each:

* the link and memory inputs take either class on every VC, and a packet from the
  memory input leaves by the memory output when the table sends it there,
* the fabric port takes a response to its own node on any VC and matches it by tag,
* a response cut at a fenced fabric output reaches the adapter as a poisoned tail
  and is answered with SLVERR at once, whatever ``FAB_TIMEOUT`` holds,
* after a ``fab_rst_n`` with a lost response the port stays fenced for the drain
  time and comes back within one and a half drain times.

The last one replaces "comes back within the drain time", which could not hold
beside the rule that a lost response keeps the port fenced until its tag has been
retired for the drain time. The bench saw the port take a burst 4,269 cycles after
the reset (``FAB_TIMEOUT`` 0, drain time 4,096), and checks 4,032 to 6,344 cycles.
No run found the RTL at odds with the specification.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutants over all modules
     - Control mutants
     - Lines
     - Branches
   * - segment bench (run 009)
     - 22 of 30
     - 17 of 20
     - 99.5%
     - 99.4%
   * - router bench
     - 26 of 30 (at least 26)
     - 18 of 20 (at least 14)
     - 99.8%
     - 99.2%

The report's lines::

    PASS  bench        16 of 16 items passed, 67 s
    lines: 99.801 % (at least 90), 1005 of 1007 covered
    branches: 99.16 % (at least 90), 472 of 476 covered
    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The twelve runs take 1.3 s of simulation together. The router's pending row for
mutants was removed, since nothing fails under it.

Survivors of run 008
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Now
   * - 2, crossbar bit 94 from the memory input to the memory output
     - caught (workload), by packets routed from the memory input back to it
   * - 23, memory input, VC 0 slot 1, payload bits 64 to 95
     - caught (workload), by five-flit packets on VC 0 of the memory input
   * - 28, ``vc_head`` of VC 0 in the fabric adapter's receiver
     - caught (workload), by read responses on VC 0
   * - 5, ``poison_due_q`` of VC 0 at the fabric output
     - caught (fences): the read whose response was cut on VC 0 never completes
   * - 7, the fabric port's clock enable held on
     - survives. It changes a link's ``flit`` only while ``valid`` is low, and the
       output stage, as we read it, loads those bits whenever the switch is
       clocked, so no statement about them would hold for the design either.
   * - 8, ``rx_read`` loaded in every cycle
     - survives. The register is read only in the cycle after a valid flit.
   * - 15, the address map snapshot's clock gate held open
     - survives. A map write between the snapshot and the copy is seen a few
       cycles early, and no rule at the pins bounds how late a map write may act.
   * - 20, ``retire_left`` steps below zero at each drain tick
     - survives, with no run failing. Its effect would be a slower port after
       drain ticks, and the specification gives no throughput for the port after
       a retirement. Corrected in run 015 (runs/015-router-bench.rst): the
       count steps in every cycle, so a retired tag is soon free, and the
       timeouts run now catches it.

Mutant 19, which the segment bench catches, survived the first version of the
router bench, whose held writes were all two beats long. One-beat writes were
added to the ordering run, which now catches it. Control mutants 98 and 104 still
survive, as they did with the segment bench.

A check seen to fail
--------------------

With the model changed to expect configuration packets from the outer input at the
outer output, the routes run fails at once::

    ERROR 3147000: output 1: packet that no input sent there: op 4 vc 0 dest 75 ...

Each caught mutant is also a failing input for the checks that caught it, for
example ``write of ID 0 left for the memory while one of its ID was outstanding
at the west memory`` for mutant 19.

Not run
-------

Only the bench, coverage and mutant checks were run, in one run at c2a13bc. The gate-level runs of the new
bench (``gatesim``) and a whole sign-off of the router were not run, so the
router's whole run of run 009 still stands as the last one. The four-flit figure
with the fabric port streaming was not measured at the router's pins, only three
link inputs to three outputs. Links with ``NUM_VCS`` other than 2 were not
simulated. The segment bench is unchanged and still runs at the top.
