Scan shift and reset simulations
================================

Every register of the segment is an ASAP7 scan flop (``SDFH``), swapped in after
the floorplan and stitched by location after global placement, one clock domain
to a chain. A router has 13 chains, the memory partition 26 and the top 11 of its
own. The top brings every partition chain out on its own pair of ports, so
``noc_segment`` has 89 ``scan_in`` and ``scan_out`` bits. The scan flop has only
an inverted output, and the repair steps after the stitch may put buffers and
inverters on a scan net, so the polarity at ``scan_out`` must be counted stage by
stage.

The sign-off command does not trace chains and does not simulate a netlist from
an unknown start, so we run two netlist simulations of our own at every level.
Both use the simulator in four states with the kit's cell models (without their
specify blocks) and our own models of the clock gate and the register file.

Shift through every chain
-------------------------

We first trace each chain in the netlist, from ``scan_out[i]`` back to
``scan_in[i]``. The trace follows the ``SI`` pin of each scan flop and the input of
each buffer or inverter, and counts the inverting stages. At the top it enters a
partition at its ``scan_out`` pin, continues with that partition's own trace and
leaves it at the matching ``scan_in`` pin. A chain that reaches a constant, an
open pin, another port or any other cell is broken. The traced order of flops
must equal the stitch stage's record (``scan_stitch.chains.tsv``), every scan
flop of the level must lie on a chain, and at the top every partition chain must
reach a top port.

The testbench then drives one 10 ns clock into every clock pin, holds
``scan_en`` high and the resets released, and shifts a seeded random sequence
into every ``scan_in`` for twice the longest chain plus 64 cycles. The
``scan_en`` pin also opens every root clock gate through its ``SE`` input, and the
design has no other test pin. For a chain of ``L`` flops, the bit seen at
``scan_out`` in cycle ``m`` must equal the bit shifted in at cycle ``m - L``,
inverted when the chain holds an odd number of inverting stages. Every bit from
cycle ``L`` on is compared, so an unknown value fails too. The top is simulated
with both partitions' netlists linked in, so the partition chains are shifted
through the top's port buffers.

Control outputs after reset
---------------------------

The second testbench starts the netlist with every register, latch and memory
word unknown. It runs each clock at its functional period, as the level's
functional constraints declare it, with the clocks at different phases. Each
reset is held low for 8 cycles of its clock, the least that the interface
specification allows (Clocks and resets), and then released. The inputs stay
idle: nothing is valid, no credit returns, every neighbour is up and every
consumer ready. Payload inputs, which no valid qualifies, are left unknown.

From the last release on, for 400 ``noc_clk`` cycles, every control output must
be 0 or 1 at every clock edge. The control outputs are the handshake and flow
control ports, those whose names end in ``valid``, ``ready``, ``credit`` or
``_up``. No port of the segment carries a fence or an error of its own, since
both reach the fabric through the AXI response codes. Data outputs and their
qualifiers (``fab_rresp``, ``fab_rlast``, ``mc_cmd_write``, the flits) may stay
unknown while their valid is low. They are listed in the report but do not fail.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make checks-scan``
     - both simulations at every level, one line per level each
   * - ``make checks-scan-shift``, ``make checks-scan-reset``
     - one of them at every level
   * - ``make checks-scan-shift-noc_router`` (and each level, and ``reset``)
     - one simulation of one level
   * - ``make checks-scan-netlists SCAN_DEF_DIR=DIR``
     - netlists written from the placed DEFs in ``DIR/<level>/``
   * - ``make checks-scan-selftest``
     - both checks on bad copies of the router's netlist, which must fail

The netlists are ``build/<level>/<level>.v`` and the stitch records
``build/<level>/scan_stitch.chains.tsv``, unless ``NETLIST_<level>`` and
``CHAINS_<level>`` name others. With ``SCAN_DEF_DIR`` set, the checks read
netlists written from that folder's ``detail_place.def`` (``SCAN_DEF_STAGE``
picks another stage) and the stitch records beside them. The top's netlist is
then written with the partitions' LEF abstracts from the same folder. Reports go
to ``build/checks/scan/``: ``shift.txt`` and ``reset.txt`` with one line per
level, and for each level a report with a line per chain or per control output
and a table of chains (``shift_<level>.tsv``). A missing file, a simulator that
fails to start or exits with an error, a run past 30 minutes or a trace that
stops early is a failure.

Results
-------

On the final netlists of run 007 both simulations pass at every level: the
router's 13 chains (700 to 857 flops), the memory partition's 26 (403 to 538)
and the segment's 88 with the partitions linked in (403 to 903, 60,586 flops),
and 14, 14 and 28 control outputs known for 400 ``noc_clk`` cycles after reset.
The final netlists keep their taps, which the models give as empty modules.

Before that, the stitched layouts of run 005 were checked, with netlists written from their
detailed placement. Both simulations pass at every level. Times are those of
each level's make target on three threads, tracing and simulation included.
``make checks-scan`` took 61 s for all six, and writing the three netlists 4 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops on chains
     - Chain lengths
     - Odd parity
     - Shift
     - Control outputs
     - Reset
   * - ``noc_router``
     - 13
     - 9,251
     - 694 to 770
     - 5
     - pass, 9 s
     - 14
     - pass, 7 s
   * - ``noc_mem``
     - 26
     - 13,691
     - 399 to 538
     - 21
     - pass, 7 s
     - 14
     - pass, 8 s
   * - ``noc_segment``, partitions linked in
     - 88
     - 59,374
     - 399 to 903
     - 50
     - pass, 31 s
     - 28
     - pass, 21 s

Every traced chain agrees with its stitch record. The memory partition's chains
pass through up to 12 inverters that the repair steps left on their scan nets.
They come in pairs, so each parity still equals that of the flop count, but the
check counts them, since one inverter more after a later repair would flip it.
The flat top is about 247,000 cell instances and took 1.2 GB.

Every control output was known within 5 ns of the start, well before the resets
were released. At the end of the window every ``up`` is 1 and every valid and
credit 0. The routers' AXI response fields, the memory partition's outgoing flits
and controller fields, the top's link flits and the scan outputs that end on a
flop without reset stay unknown, as allowed above.

Self-test
---------

``checks-scan-selftest`` makes three bad copies of the router's netlist with
``tests/cases/scan_bad/mutate_netlist.py`` and expects each check to fail on its
copy and to name the fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``broken-chain``
     - the middle flop of chain 3 takes ``1'b0`` at ``SI``
     - shift fails: chain 3 reaches a constant, 347 flops on no chain
   * - ``scan-enable-low``
     - the same flop takes ``1'b0`` at ``SE``
     - shift fails: 528 of 910 bits of chain 3 wrong, from the first compared cycle
   * - ``reset-removed``
     - the flop behind ``outer_rx_up`` takes its own ``QN`` at ``D``
     - reset fails: ``outer_rx_up`` unknown

The second case passes the trace and is caught by the simulation alone.

Not covered
-----------

The simulations are zero-delay, so they check connectivity and polarity, not
shift timing, which the sign-off command checks in the ``shift`` mode. Capture
is not exercised and no test patterns are generated. The reset check releases
all resets in one sequence with idle inputs. Each reset alone and resets under
traffic are covered by the RTL testbench, not here. The trace accepts only
buffers and inverters between scan flops, so a chain through a multiplexer or a
lock-up latch would be reported as broken.
