Route 2: the whole flow from a clean build to the routed database
=================================================================

The run rebuilt every stage from an empty build folder on a new machine with the files of commit 4024190: synthesis, floorplan, placement, clock trees, global route with its repair, detailed route, fill and the final report. Only the thread count of the route stage differs from that commit (14 in place of 8, committed with the hand-off and ECO targets). Synthesis, placement, the clock-tree stage and global route repeated the figures of runs cts-1 and route-1 exactly: 52,442 cells after synthesis, setup -68.3 ps and 8,922 hold buffers after the tree, no overflow and 812,183 um of global wire.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed (s)
     - peak memory (MB)
   * - synthesis
     - 116
     - 795
   * - floorplan, macros, taps, grid
     - 107
     - 985
   * - global placement, repair, detailed placement
     - 675
     - 2,044
   * - clock trees and repair
     - 672
     - 1,695
   * - global route and repair
     - 903
     - 2,700
   * - detailed route (14 threads)
     - 2,956
     - 26,676
   * - fill and final report with extraction
     - 327
     - 2,740

Detailed routing ended clean after eight passes. The first three passes took 11, 15 and 11 minutes, against 39 and 55 minutes for the first two in run route-1, which shared its cores with other jobs:

::

   Start 0th optimization iteration     violations 20842   00:11:22
   Start 1st optimization iteration     violations  3174   00:15:22
   Start 2nd optimization iteration     violations  2543   00:11:09
   Start 3rd optimization iteration     violations    34   00:04:12
   Start 4th guides tiles iteration     violations     4   00:00:45
   Start 7th stubborn tiles iteration   violations     0   00:01:57
   Total wire length = 691049 um.
   Total number of vias = 782801.

The flow's final report reads the stock extraction once for both corners. It gives setup WNS -44.7 ps and TNS -2,862 ps on 177 endpoints, hold -11.0 ps on 11 endpoints, and 106 pins over the library's 320 ps slew limit. The worst setup path starts at ``u_miss.desc_done_q``, which selects fill data into all 480 ``compare_sum`` registers of DC. Its buffer tree of eight stages spans the four lane groups:

::

   u_miss.desc_done_q$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)     455.89 v
   place10895/Y (BUFx4_ASAP7_75t_SL)      fanout 33           710.01 v
   place10893/Y (BUFx5_ASAP7_75t_SL)      fanout 39           865.56 v
   u_desc.g_group[2].compare_sum[56]$_DFF_P_/D               1216.55 ^
   library setup time                                          -23.15
   slack (VIOLATED)                                            -44.65

The request buffer's clock-gate enables, which failed by 14.5 ps at global route, fail by about the same amount here. The launch register sits 70 ps later in the tree than the gated capture register, since its leaf buffer hangs at the end of a 259 ps slew on ``clknet_4_1__leaf_core_clk_regs``.

The sign-off run on this database is run signoff-1. The repair of these misses on the routed database is run eco-1.

Not run on this database: the project's own checks (the ECO's final database is the one they judge).
