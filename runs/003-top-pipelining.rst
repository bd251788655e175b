Run 003: top after pipelining its long paths
============================================

Run 002 left the top 1.6 ns short on paths that crossed the 800 um die in one
cycle. The configuration path from each edge ingress now runs through a register
half way to a mid-die arbiter, which takes west first and queues east writes with
their credits held, and on through one or two more stages to the far routers.
The ``seg_id`` strap is registered at its pin, half way and beside each user. The
layout flow bounds paths from ``scan_en`` as the shift mode times them, and each
edge's link stages got a reset synchronizer of their own once the synchronized
reset was seen failing across 400 um. Commit 5fdfb15.

.. list-table::
   :header-rows: 1

   * - Detailed placement, SS
     - Before (same flow, RTL of run 002)
     - After
   * - ``noc_clk`` worst slack
     - -1,833.8 ps
     - -457.4 ps
   * - ``noc_clk`` TNS
     - -977.2 ns (3,367 endpoints)
     - -3.0 ns (17 endpoints)
   * - ``fab_clk``, ``mc_clk`` worst slack
     - -639.1, -651.3 ps (``scan_en``)
     - +484.5, +270.9 ps
   * - Top's own cells
     - 22,220
     - 22,892

The remaining misses are the flow's, not the RTL's. The half-way stages land
beside the arbiter, because wire length is the same wherever a stage sits
between two fixed ends and global placement's estimate does not see the
unbuffered 400 um wire (-457 and -437 ps west, -214 ps east). Inside the edge
ingresses, repair buffers are not members of the edge fence, so legalization
pushes them out of the channel and most nets there pick up about 100 ps
(13 endpoints, -221 to -12 ps). The next run places the half-way stages in
regions of their own and keeps repair buffers with their drivers.

The partitions in the same build met placement timing: router +85.7 ps, memory
partition +62.2 ps. Early sign-off of the top passed on its constraints. The
configuration and random bench runs passed before and after the change.
