Scan 2: chains stitched again after the clock tree
==================================================

This trial ran the clock-tree stage and the global-route stage with its repair (the stock ``cts`` and ``grt`` targets, ``FLOW_CORES=4``) on the placement of a clean build of commit 857f7dc (its ``3_place.odb``), once with the clock-tree hook of commit 38c660a (branch scan-restitch, not in the flow of the main line) and once unchanged as the baseline. Both started from the same placement, at the same thread count. Neither went on to detailed routing. The hold report (``scripts/hold_report.tcl``), the clock report (``scripts/clock_report.tcl``) and the floorplan and scan check (``scripts/check_floorplan.tcl``) were run on each ``4_cts.odb`` and ``5_1_grt.odb`` with the flow's own macros, and the scan shift simulation ran on the trial's two databases.

Why
---

The chains are stitched by location at global placement, before the clock tree exists. In the baseline, 5,561 of the 7,978 links from one scan flop's QN to the next flop's SI join flops on different clock nets. The hold check on such a link sees the 5% early and late derates on the clock path below the last common buffer, and the clock-tree stage's repair buffered 2,951 of them with 3,874 buffers (run hold-1 gives the path detail). No link within one clock net was buffered.

What changed
------------

The clock-tree hook (``flow/coral_cc/cts_post.tcl``) sources ``scripts/scan_restitch.tcl`` after the mem_clk insertion delay, when every register hangs on its final leaf net, and before the stage's timing repair. The script builds the tree of clock nets above the scan flops, from each flop's clock net up through buffers, inverters and clock gates to its port. Each clock's flops are put in tree order: at every net, the flops on the net and the subtrees of its children are each taken whole, nearest first from where the chain stands, and the flops of one net are ordered nearest first and shortened by reversing sections of the path. The order is cut into 14 chains on ``core_clk`` and 2 on ``mem_clk`` of the same lengths as before. A chain is reversed where that brings its ends nearer its ``scan_in`` and ``scan_out`` buffers. The ports, their buffers and ``scan_en`` keep their nets. Buffers left driving only an old link are removed through the resizer (``remove_buffers``), and the parasitics are estimated again.

``scripts/scan_stitch.tcl`` is unchanged, so the placement still sees stitched chains and the placement checks still apply. The new script is in the flow's list of late hooks.

::

   [INFO RSZ-0026] Removed 15 buffers.
   scan_restitch: 16 chains, 7997 flops on 934 clock nets; links between clock nets 5564 before, 931 after;
     chain wire 19541 um before, 25892 um after; 15 buffers of old links removed

Chain wire is the Manhattan distance between cell centres from each ``scan_in`` buffer through the chain to its ``scan_out`` buffer. Of the 25,892 um, links within one clock net take 14,175 um (median 1.5 um, longest 45 um), links between clock nets 6,644 um (median 2.8 um, longest 110 um) and the links to the port buffers 5,072 um. The port links grow most, because a chain now covers a compact branch of the tree, and a branch in the north of the block is up to 230 um from the scan pins on the south edge. The repair after the tree buffered 16 of these long nets (813 buffers in 17 nets, against 778 in the ``scan_en`` net alone in the baseline). The global route's total wire was 810,607 um against 807,211 um.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - trial
   * - hold buffers after the tree, all
     - 9,107
     - 5,500
   * - scan input (from ``scan_in`` / from the previous flop)
     - 3,927 (53 / 3,874)
     - 153 (13 / 140)
   * - macro write data
     - 3,312
     - 3,423
   * - flop data
     - 1,868
     - 1,924
   * - hold buffers after global route, all
     - 9,934 (827 added)
     - 6,505 (1,005 added)
   * - scan input
     - 4,393
     - 178
   * - macro write data
     - 3,413
     - 4,027
   * - flop data
     - 2,128
     - 2,300
   * - links between clock nets, buffered (after the tree)
     - 5,561, 2,951
     - 931, 115
   * - links within one clock net, buffered
     - 2,417, 0
     - 7,048, 0
   * - setup WNS / TNS after the tree's repair, SS
     - -1.38 / -2.09 ps
     - -1.91 / -5.90 ps
   * - hold WNS after the tree's repair
     - +8.39 ps
     - +9.02 ps
   * - setup WNS / TNS after global route
     - +0.44 / 0 ps
     - -4.70 / -4.70 ps
   * - hold WNS after global route
     - +9.73 ps
     - +4.39 ps
   * - ``core_clk`` port-register deviation after the tree, SS / TT / FF (placement estimate)
     - 51.2 / 36.7 / 28.0 ps
     - 51.3 / 36.7 / 28.0 ps
   * - same after global route (limit 45.5 ps)
     - 35.0 / 34.7 / 34.2 ps
     - 38.9 / 24.6 / 22.6 ps
   * - cells after the tree / after global route, without tap, fill and decap cells
     - 65,809 / 66,662
     - 62,223 / 63,287
   * - chain lengths
     - 531 to 532 on ``core_clk``, 279 and 280 on ``mem_clk``
     - the same
   * - chain wire
     - 19,541 um
     - 25,892 um

Timing figures are the stage logs' own (the hook's ``report_worst_slack`` after the tree, the global-route stage's metrics after global route). Hold buffers are counted by ``hold_report.tcl`` by the endpoint of the worst path through them. The baseline's figures after the tree equal those of run signoff-8 (9,107 hold buffers, -1.4 ps, +8.4 ps), which ran the same stage at 8 threads.

Scan inputs lost 3,774 hold buffers after the tree and 4,215 after global route, 96% of the class. The remaining buffered links join flops on different branches: 140 buffers on 115 links after the tree, and 158 on 128 after global route. In the probe below, the worst of them crossed between the trees of two clock gates or between H-tree branches, often with one more leaf-balancing buffer on the capture side than on the launch side. A link from a flop on ``clkbuf_leaf_192_core_clk_regs`` (behind ``clkbuf_feed_7``) to one behind ``leaf_delay_459`` (behind ``clkbuf_feed_10``), 2.3 um apart, had -32.0 ps without buffers there, with ``clkbuf_3_0_0_core_clk_regs`` as the last common buffer.

Global route
------------

The trial's global-route stage added 178 more hold buffers than the baseline's and ended with worse setup and hold, neither caused by the scan links. The repair itself reached +0.19 ps setup and +10.0 ps hold, and the figures fell after its legalization and incremental route. The global route laid ``clknet_4_10__leaf_core_clk_regs`` with 84 um of M4 and 14 um of M6 in the trial, against 35 um of M4 and 47 um of M6 in the baseline (guide lengths), and its stage to ``clkbuf_feed_56`` took 63.2 ps at FF against 40.5 ps. That feed buffer clocks the buffers of banks 1 and 3, whose clock pins came 21 ps later at FF:

::

   u_bank1.u_macro/clk   baseline 236.0 ps   trial 257.3 ps   (FF, late, global-route parasitics)
   u_bank3.u_macro/clk   baseline 232.9 ps   trial 253.9 ps
   min_delay  u_bank1.u_macro/wd_in[89]   slack 4.39 ps (trial)

The write data of the banks took 604 hold buffers at global route, against 101 in the baseline. The worst setup path of the trial runs from ``req_valid`` to ``u_request.low0[5]``, whose clock through ``clkbuf_feed_8`` came 16 ps earlier than in the baseline (-8.0 ps in a separate session with the global-route parasitics, 20.6 ps met in the baseline). Why the router chose other layers for these clock nets was not traced. The long nets to the scan pins and the changed cell count alter its congestion, and trial cts-3 saw the same nets' routes move the port-register deviation by tens of picoseconds.

Probes
------

Before the trial, the new order was timed outside the flow on the baseline's ``4_1_pre_repair.odb`` (both corners, placement estimates, ``scan_en`` timed free as in the repair). SI pins with less than the repair's 10 ps margin fell from 2,953 to 119. Two refinements were tried there and dropped. A penalty on links whose capture side arrives later than the launch side, from the slow-corner arrivals below the last common net, took the count to 94 at best, with 1.7 mm more chain wire. Ordering the clock nets without the tree, nearest first with the same penalty, left 121 to 328. The remaining links' slack without buffers spreads over about 10 ps at the same estimated skew, so the estimate cannot pick them out.

Checks and what was not run
---------------------------

``check_floorplan.tcl`` ran with stage ``placed`` on the trial's ``4_cts.odb`` in both modes and passed every item: 16 chains of 531 531 531 532 531 531 532 531 531 531 532 531 531 532 279 280 flops, each on one clock and ending on its own ``scan_out``, 0 of 7,997 scan flops outside the chains, 0 scan flops with SE off ``scan_en``, 8 synchronizer flops outside the chains. On ``5_1_grt.odb`` the functional mode failed one item, ``supply_pins`` (2,136 supply pins of the global-route repair's cells off VDD and VSS, 1,710 in the baseline), because the stock stage connects them only later, and the scan items passed. The shift mode was not run on ``5_1_grt.odb`` after that failure.

``make scan-shift`` passed on both trial databases:

::

   SCAN chain 14 shifts through 279 flops
   SCAN chain 15 shifts through 280 flops
   SCAN PASS: 16 chains, 7997 flops

``make scan-shift-bad`` on the trial's ``5_1_grt.odb`` failed as it must (``SCAN chain 11 does not shift``).

The first two tries of the hook stopped in the stage: deleting the old links' buffers in the database alone crashed the repair that follows (reproduced outside the flow), and the resizer then stopped on the stale parasitics (``EST-0104``). The script now removes them through the resizer after a new estimate. ``remove_buffers`` with no cell found removes every buffer of the design, so the script checks the names first.

Not run: detailed routing, the repair stage, sign-off, and the floorplan check's failing cases on the new chains. A smaller leaf cluster (``CTS_CLUSTER_DIAMETER=15``) was started and stopped in the hook's leaf-feed step (``no leaf feed net of core_clk_regs found``), so its leaf stages and clock power are not known.
