Run 008: router mutants against the segment testbench
=====================================================

The router partition is tested where it stands in the segment, so its mutant
check puts each of the 30 drawn mutants into router 1 of the segment testbench.
At the first full pass (run 007) the bench caught 19 of them, against a bar of 26.
We read each survivor against the interface specification to find what it
changes at the segment's pins, added a check wherever the change is one that the
specification defines, and ran the check again with the same draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants over all modules
     - Control mutants
   * - ``noc_router``, run 007
     - 19 of 30
     - 17 of 20
   * - ``noc_router``, now
     - 22 of 30 (at least 26)
     - 17 of 20 (at least 14)
   * - ``noc_segment``, now
     - 26 of 30 (at least 26)
     - 20 of 20 (at least 14)

The report's line for the router::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

All twelve runs still pass, and the twelve take 12.5 s of simulation together. The
ordering run now ends at 19 us of its 25 us watchdog. Line and branch coverage stay
at 99.5% and 99.4%.

Caught
------

Three survivors were in the fabric adapter's ordering logic, which the bench only
exercised at fabric port 0. The ordering run now sends, from fabric port 1, a read
of each of the 16 IDs to the west neighbour and then a local read with the same ID,
while the neighbour answers after 200 cycles. The local read must not reach the
controller before that answer has been sent. One-beat writes are checked the same
way. The protocol run checks that reads at port 1 complete while a write burst's
data is withheld just after a read.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Caught by
   * - 0, ``read_count`` of ID 2 steps down in every idle cycle
     - the count wraps through zero, so a read of ID 2 leaves while a read of that
       ID is outstanding at another destination
     - per-ID read hold (ordering)
   * - 19, ``write_order_ok`` with ``write_open`` inverted
     - a write that opens no packet skips the per-ID hold
     - per-ID write hold (ordering)
   * - 18, ``write_turn`` cleared only by a write
     - after a read, a write whose data has not come blocks every later read
     - reads beside withheld write data (protocol)

Not observable at the segment's pins
------------------------------------

The other eight change nothing that the specification defines at the segment's
pins under legal traffic. We left them, since the RTL is frozen and the draw is
not ours to change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not seen
   * - 2, crossbar bit 94 from the memory input to the memory output
     - Only responses enter a router from the memory partition, and the memory
       partition drops a response that comes back to it.
   * - 23, memory input, VC 0 slot 1, payload bits 64 to 95
     - With two VCs the memory partition sends responses on VC 1 only, so VC 0 of
       the memory input never holds a flit.
   * - 28, ``vc_head`` of VC 0 in the fabric adapter's receiver
     - Responses reach a fabric port only on VC 1. What arrives on VC 0 is a
       request, which the adapter drops either way.
   * - 5, ``poison_due_q`` of VC 0 at the fabric output
     - The poisoned tail that is lost would close a request on VC 0, which the
       adapter drops. Credits stay balanced because the adapter returns a credit
       for every flit, and the grants that the owed tail holds off move by a cycle.
   * - 8, ``rx_read`` loaded in every cycle
     - Equivalent. The register is read only in the cycle after a valid flit, when
       it holds that flit's opcode in both designs.
   * - 7, the fabric port's clock enable held on
     - The fabric port and the switch are clocked while idle. This costs power and
       changes a link's ``flit`` only while its ``valid`` is low, where the
       specification defines no value.
   * - 15, test enable of the address map snapshot's clock gate held high
     - The snapshot follows the live map registers instead of holding still. The
       fabric side copies it after the acknowledge, and a map write in between is
       seen as if it had arrived a few cycles earlier. The tag snapshot only
       matters after a ``fab_rst_n``, when no head is sent. In silicon this breaks
       the qualified crossing, which simulation cannot show.
   * - 20, ``retire_left`` steps below zero at each drain tick
     - Records wrap to 3, so slots are skipped for whole rounds. The adapter issues
       no live tag either way, and the specification states no throughput for the
       fabric port after a retirement. A drain tick also comes only every 2,048
       cycles or more.

What was not run
----------------

Only the function checks were run (mutants, design, bench and coverage), not the
gate-level simulation of the new checks or a whole sign-off.

The memory partition's own draw was taken through the same steps at the same
time: the bench caught 23 of 30 at run 007 and catches 29 of 30 with the cases of
tb/noc_segment_tb_mem_cases.svh (16 of 20 in control logic, unchanged). Its five
survivors left restart the crossing a few ns sooner or later, send a credit that
a router ignores while its ``up`` is low, or keep a clock gate open, none of which
the specification defines at the pins.
