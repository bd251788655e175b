Run 004: top placement with regions for its half-way stages
===========================================================

Run 003 left the top -457 ps short at detailed placement on the half-way stages
of the configuration path and on the edge ingresses. Two flow changes followed
(commit 6a6dc40):

* Each half-way stage is found by its instance name and fenced to a 20 um
  stretch of channel a quarter of the die in from its edge (x = 201 and 603 um):
  the configuration stages in the north channel, where the ingress request
  registers sit, and the strap stages in the south channel.
* The paths showed that most of an edge ingress's logic had lost its module name
  in synthesis and was never in the edge fence, so legalization pushed it 60 to
  130 um into the channel corners. Such cells, and repair buffers, now join the
  fence that most of their connections reach, before global placement and before
  each legalization. A cell that reaches a port or an unfenced register does not
  join.

.. list-table::
   :header-rows: 1

   * - Top, ``noc_clk``
     - Global placement
     - Detailed placement
   * - before (run 003)
     - +37.6 ps, TNS 0
     - -457.4 ps, TNS -3.0 ns
   * - regions only
     - +53.8 ps, TNS 0
     - -236.1 ps, TNS -1.2 ns (ingresses)
   * - joining by connection only
     - as before
     - -1,250.8 ps, TNS -6.7 ns
   * - both
     - -182.6 ps, TNS -0.6 ns
     - +78.8 ps, TNS 0

Joining alone made things worse, because repair buffers left just outside the
channel were then legalized into the corners. A 30 um stretch in place of 20 gave
+74.5 ps. The global-placement figure of the final run is worse than before: its
-182.6 ps paths run through the arbiter and the memory link stages while cells
still overlap the memory partition, and they close after legalization.

The worst remaining top paths are scan shift paths into the routers' ``scan_in``
and ``scan_out`` pins, +78.8 to +90 ps, timed at 1 GHz because the flow leaves
``scan_en`` free. The worst functional path is the configuration bus data,
+117.9 ps. The partitions, rebuilt because shared scripts changed, stayed at
+62.0 ps (router) and +62.2 ps (memory partition), TNS 0. The floorplan check and
the channel wire count pass; the busiest channel segment carries 348 of 437
tracks.

Still open: the arbiter has no region and moved to the north channel in one
trial (-258 ps there). Hold, global routing and congestion were not run.
