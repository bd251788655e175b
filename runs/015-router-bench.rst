Run 015: retired tags in the router bench
=========================================

The router's own mutation draw left mutant 20 alive through release 1.0:
``'drain_step && (retire_left[slot] != 2'd0)'`` stuck at 1 in the fabric
adapter's slave. The count of a retired tag then steps down in every cycle, not
at each drain tick, so the tag is free again a few cycles after a time-out. Run
010 took its effect for a slower port and left it. It is not: the specification
keeps a retired tag live until its response arrives or the drain time has
passed, so a newer packet can never get a late response. No run checked that
rule, because no run took the 13-bit tag counter round to a retired tag within
the drain time.

The check
---------

The timeouts run now ends, after a fresh reset, with ``FAB_TIMEOUT`` at 16
(a drain time of 65,536 cycles). It issues 64 single-line reads, 62 of them
late (their responses held by the bench), so that each value of the tag's low
five bits has two retired tags. Single-line reads then take the counter round
three times inside the drain time. Around the late tags the responses come
slower and with more spread, so that each round meets each late tag at another
phase of the adapter's slot counter. The checks:

- The reference model fails any request whose tag is still live. The router
  bench's link neighbours now count the flits they send of a response, so the
  model frees a tag when its response has gone. Before, it kept every tag live
  for the whole drain time, which no run had reached.
- A newer packet that carries a late tag has its own response held, and the
  late response is sent ahead of it, so a late answer would reach the newer
  packet as wrong data.
- Every late response is released before the drain time and must be dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - timeouts run, ``noc_clk`` cycles
     - 10,986
     - 72,052
   * - timeouts run, RTL in the sign-off's simulator
     - 0.12 to 0.21 s
     - 1.25 to 1.5 s
   * - all twelve runs, cycles
     - 69,425
     - 130,491
   * - router draw, all modules
     - 27 of 30
     - 28 of 30
   * - router draw, control
     - 18 of 20
     - 18 of 20

A first version, with 24 late reads and 4 KB bursts to wrap the counter, caught
a hand-made copy of the fault on every slot but not the drawn mutant, which
touches one slot (tags whose low bits are 0x1d) and lets a tag through in one
cycle of four. The sign-off's mutation check (``--only mutants``) on the second
version reports it caught by ``test=timeouts``: the bench saw tags 0x1d and 0x3d
sent again while their late responses were still due, and read data came back
wrong. Over 24 bench seeds on the sign-off's mutated model with mutant 20
chosen, the check caught it 22 times, and every seed passed on the design.

Whole runs
----------

The router's base and automotive levels were signed off again at f389bb4 on a
copy of run 013's build, since the bench is an input of both (``-j 14``, 31 and
30 minutes). The gate-level runs took 704 and 745 s, against 732 s for the base
in run 013, and the record check found every figure as recorded:

.. code-block:: text

   SIGNOFF PASS noc_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (release bars)
   SIGNOFF PASS noc_router-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   20,all,caught,test=timeouts,"rtl/noc_fab_slave.sv:692: 'drain_step && (retire_left[slot] != 2'd0)' stuck at 1, ...

runs/excerpts/015-router-signoff.txt has more lines. The memory partition and
the top were not run again: none of their inputs changed, and the top's check of
its levels reads the router's reports, which still pass.

Weaknesses
----------

- The check is probabilistic against a fault on one slot: two seeds of 24 let
  the drawn mutant through.
- It relies on the adapter stepping over a value with two retired tags, which
  keeps a round near 17,000 cycles. An adapter that retired tags one by one
  would come round once only, and the run would fail with "tag counter did not
  come round to the late tags within the drain time".
- It covers reads, one router position and ``FAB_TIMEOUT`` 16.
- While the port's ``noc_clk`` side idles, its clock gate stops the drain
  ticks, so a tag that a time-out retired can stay retired on the ``fab_clk``
  side well past the drain time (two retirements at ``FAB_TIMEOUT`` 1, whose
  drain time is 4,096 cycles, were still held about 14,000 cycles later). The tag only stays out of use longer, and later
  drain ticks free it once that side runs again, so no late response can reach
  a newer packet. The check therefore starts from a reset. This was read from
  the RTL and seen in one probe run, and no run bounds it.

Control mutant 104, the opposite fault on the same line (the count never
steps), keeps a retired tag out of use for good. Only the port's throughput
shows that, and the specification sets none, so it survives.
