Route 1: global and detailed routing, fill and the final database
=================================================================

The run routes the clock-tree database of run cts-1 (commit fd297bb) with the stock stages: global route with the repair that follows it, detailed route on M2 to M7, fill cells, the final report and the GDS.

Global route used the platform's 25% derating on M2 to M7 and needed nine extra passes. Its final report has no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              687771        201641           29.32%             0 /  0 /  0
   M3              905407        405111           44.74%             0 /  0 /  0
   M4              694463        143878           20.72%             0 /  0 /  0
   M5              785295        253908           32.33%             0 /  0 /  0
   M6              629250        108485           17.24%             0 /  0 /  0
   M7              634797         78999           12.44%             0 /  0 /  0
   Total          4336983       1192022           27.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 812183 um

The report of the fifth pass lists ten tiles over capacity by one track, on the east edge of the replay-loop fence (x 42 um, y 95 to 120 um) and in a row above it (y 136 um). None lies over the bank columns, where review finding R12 expected the M6 crossing to bind.

The repair after global route works with global-route parasitics. It took setup from -68.3 ps to -14.5 ps (TNS -35.2 ps), with the request buffer's clock-gate enables still failing, and added 732 hold buffers, most of them on the data banks' write-data pins. Hold at the end of the stage was -1.2 ps on one endpoint.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
   * - after the clock tree
     - -68.3
     - -1,621
     - +6.5
     - 62,737
   * - after global route and repair
     - -14.5
     - -35.2
     - -1.2
     - 72,988 with taps

Detailed routing started from that database on 8 threads. Pin access took 6 minutes, and the first pass 39 minutes in up to 22 GB. It ended with 20,842 markers, most of them on M2 and M3:

::

   [INFO DRT-0199]   Number of violations = 20842.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    263      0    349      0     20      0     13      0
   EOL                  0    946      0    425      0    171      0     21      0      2      0      0
   Metal Spacing       36    572      0   1652      0    272      0    178      0      7      0      2
   Recheck             11   2547      0   1692      0    698      0    223      0     46      0      5
   Short                0   1841    102    878      8    248     43    257      9     47      3     11
   eolKeepOut           0   5007      0   1353      0    763      0    111      0      9      0      0
   Total wire length = 692664 um.

The second pass took 55 minutes and left 3,174 markers, most of them metal spacing on M3 and end-of-line keep-outs on M2:

::

   [INFO DRT-0199]   Number of violations = 3174.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     87      0     63      0      6      0      7
   EOL                  0    147      0     89      0     56      0      7      0      0      0
   Metal Spacing       15     63      0    696      0     52      0      6      0      4      0
   Recheck              3    115      0     80      0      9      0      0      0      0      0
   Short                0    129      4    193      1     50      1      8      0      0      0
   eolKeepOut           0    702      0    297      0    260      0     24      0      0      0

The third pass was running when the run was stopped, so no routed database was written.

The picture (runs/global_route.png, from the global-route database) shows the cells crowding the west half around the lane band, the replay-loop fence and the channels between the bank columns, while the east of the core above the tag macro stays almost empty. The markers of the first pass were not mapped against it.

Not run: fill, the final report, the GDS and every check that needs them.
