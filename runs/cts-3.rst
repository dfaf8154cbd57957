Clock trees 3: leaf feeds and leaf balancing on routed wire
===========================================================

This trial ran the flow's clock-tree stage and global-route stage (the stock ``do-cts`` and ``do-5_1_grt`` targets, 8 threads as in the flow) on the placement of run signoff-6 (its ``3_place.odb``), with the clock-tree hook of the working tree that became commit 69594e7. It went no further than global route. The clock figures below come from the flow's clock report (``scripts/clock_report.tcl``), run outside the flow on each database: placement estimates on ``4_cts.odb``, and the global-route estimate on ``5_1_grt.odb``. The same report on signoff-6's own ``5_1_grt.odb`` gives its column. No run has taken this hook through detailed routing yet.

Why
---

In signoff-6 the port-register skew of ``core_clk`` failed at every corner (52.4, 58.5 and 63.4 ps at SS, TT and FF against 45.5 ps), set by the request buffer's handle registers. Their clock path, read at TT on the routed database of signoff-6 with its extraction, and on its clock-tree database with the placement estimate:

::

    stage                                        clock tree (estimate)   routed
    clkbuf_4_1__f_core_clk_regs (last H-tree)    177.2 ps                175.7 ps
    clkbuf_leaf_165_core_clk_regs                289.3 ps                331.4 ps
    u_request.handle1[14] clock pin              291.9 ps                335.3 ps

The net between those two buffers, ``clknet_4_1__leaf_core_clk_regs``, drives 22 leaf buffers over a 65 um half perimeter. It was routed with 251 um of wire on M4 to M7 (69 um M4, 93 um M5, 49 um M6, 37 um M7), and its far leaf buffer's input came 102 ps after the driver's output, where the placement estimate gave 76 ps. The other 15 last-level nets drive 9 to 23 leaf buffers over 50 to 114 um. The routed database before the repair stage already had the handle registers at 335 ps, so the repair stage did not cause it.

The clock report on signoff-6's own global-route database already showed the miss: 61.2, 68.8 and 74.4 ps at SS, TT and FF. It is the first stage at which routed clock wire is seen.

What changed
------------

- Leaf feeds. Each last-level net of the core register tree (``clknet_*__leaf_core_clk_regs``) has its loads split in halves along the longer side until each group spans at most 30 um, and each group gets a BUFx12 at its centre. Every such net gets the stage, even with one group, so the leaf buffers stay at one depth. 16 nets got 76 buffers.
- Routed-wire correction. Before the leaf balancing, the hook routes the block globally, reads each register's clock arrival on that route and on the placement estimate, and keeps the difference. The leaf balancing and the late-gate step add it to the estimate. The route is discarded. Over 8,012 register clock pins the correction was 0.9 to 68.9 ps, median 20.2 ps.

A first try with the leaf feeds alone (trial 1) fixed the handle registers but not the gate tree. The collector's lane 14 gate hangs on a 117 um branch of the gate tree, which took 84 ps with its buffer at global route. The balancing had added two buffers ahead of that lane's registers on the estimate, and they arrived 53 ps after the mean at TT.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6
     - trial 1, leaf feeds
     - trial 2, leaf feeds and correction
   * - port-register deviation at global route, SS / TT / FF
     - 61.2 / 68.8 / 74.4 ps (handle1)
     - 61.8 / 53.4 / 47.9 ps (lane 14)
     - 35.0 / 34.7 / 34.2 ps (handle1[18])
   * - port registers over 45.5 ps at global route, SS / TT / FF
     - 48 / 48 / 48
     - 64 / 32 / 9
     - 0 / 0 / 0
   * - core_clk spread at global route, SS, 2nd to 98th percentile
     - 362.9 to 435.9 ps
     - 360.3 to 442.3 ps
     - 372.5 to 410.6 ps
   * - core_clk mean at global route, SS
     - 387.1 ps
     - 393.0 ps
     - 390.4 ps
   * - port-register deviation after the tree, placement estimate, SS / TT / FF
     - 22.0 / 31.7 / 38.9 ps
     - 20.2 / 18.5 / 18.8 ps
     - 51.2 / 36.7 / 28.0 ps
   * - setup and hold after the clock-tree stage's repair
     - -1.9 ps, +6.9 ps, 8,509 hold buffers
     - -0.8 ps, +8.5 ps, 9,115 hold buffers
     - -1.4 ps, +8.4 ps, 9,107 hold buffers
   * - global-route stage's repair
     - +0.48 ps, 409 more hold buffers
     - 491 more hold buffers
     - +0.44 ps, 827 more hold buffers

With the correction, the placement estimate after the tree reads worse (lane 14's registers 51 ps early at SS), because the balancing now leaves lane 14 early on the estimate, where the route makes it late. That figure no longer predicts the routed clock; the global-route one does. In signoff-6 the global-route figure (68.8 ps at TT) came within 5 ps of the extracted one (64.0 ps at TT).

Cost: about 1,000 more hold buffers across the two stages (9,934 against 8,918), and the clock-tree stage takes a global route (about 2 minutes) more. Cell area at global route was 18,888.6 um2 against 18,885.7 um2.

Not known from this trial: the port-register skew after detailed routing and the repair stage, setup after routing, and clock-pin slew. Run signoff-7 takes the hook through sign-off.
