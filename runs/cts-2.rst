Clock trees 2: late clock gates move up the tree
================================================

This trial ran the flow's clock-tree stage alone (the stock ``do-4_1_cts`` target) with the clock-tree hook of commit a796a93, on the placement of run signoff-3 (``3_place.odb`` of that build), at 4 threads instead of the flow's 8. It went no further than the clock trees and their repair. No run has taken this hook through routing and sign-off yet.

Why
---

In run signoff-3 the port-register skew of ``core_clk`` at SS was 51.7 ps against the limit of 45.5 ps. All 32 registers over the limit were the data registers of collector lane 15, at 402 to 407 ps against the mean of 354.8 ps. Their clock path, read at SS on the final database with sign-off's parasitics, passes seven buffers before the lane's clock gate, where lane 14's passes six:

::

    lane 15: clkbuf_0_core_clk, clkbuf_1_1_0_core_clk, delaybuf_12, delaybuf_11, clkbuf_leaf_3, delaybuf_10, delaybuf_9 -> gate at 340.1 ps
    lane 14: clkbuf_0_core_clk, clkbuf_1_0_0_core_clk, delaybuf_28, delaybuf_27, delaybuf_26, clkbuf_leaf_13 -> gate at 283.1 ps

The clock-tree stage already showed it: lane 15's registers were 43 ps after the mean register arrival at the slow corner in its database before the repair (placement parasitics), and 50 ps after it at sign-off. Over all clock gates, each gate's lateness in that database and at sign-off agreed within 9 ps. Leaf balancing only delays early leaf nets, so nothing moved lane 15.

What changed
------------

After leaf balancing, a clock gate whose registers arrive more than 20 ps after the clock's mean register arrival (both the latest arrival at the slow corner) takes its clock from the input net of the buffer that drives it, one stage at a time, while it stays late. A buffer left without loads is removed.

Result
------

The hook's own lines:

::

    u_collector.g_lane\[15\].u_cg_lane.u_icg: clock pin 1 stages up, registers now 16.1 ps after the core_clk mean
    u_desc.g_group\[2\].u_cg_compare.u_icg: clock pin 1 stages up, registers now -4.0 ps after the core_clk mean
    u_replay_loop/g_group\[2\].u_cg_warp.u_icg: clock pin 1 stages up, registers now -7.8 ps after the core_clk mean
    u_replay_loop/g_group\[3\].u_cg_warp.u_icg: clock pin 1 stages up, registers now -3.0 ps after the core_clk mean
    late clock gates: 4 moved up by 4 stages in all, 2 buffers removed
    mean register arrival at slow: core_clk 352.7 ps, mem_clk 222.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (8 threads)
     - this trial (4 threads)
   * - lane 15 register arrivals, SS, placement parasitics, after the repair
     - 420 to 423 ps, mean of all registers 378.6 ps
     - 393 to 396 ps, mean 377.4 ps
   * - widest other lanes
     - lane 20: 356 to 396 ps
     - lane 20: 356 to 396 ps
   * - setup after the stage's repair
     - -22.0 ps, TNS -222 ps
     - -22.0 ps, TNS -219 ps
   * - hold after the stage's repair
     - +8.35 ps, 9,521 hold buffers
     - +8.35 ps, 9,542 hold buffers

The register arrivals in the table come from a timing run outside the flow, at the slow corner with the M5 wire model for clock nets, on each ``4_1_cts.odb``. Lane 15 now lies 19 ps after the mean, against 42 ps before. If routing adds to it as it did in signoff-3 (43 ps at this stage, 50 ps at sign-off), lane 15 would stand near 22 ps at sign-off, and the widest lane (lane 19 or 20 at 34 ps in signoff-3) would set the port-register skew. That is an estimate, not a measurement.
