Hold 3: fixes of the hold-buffer classes judged at the clock tree and global route
===================================================================================

Each trial ran the clock-tree stage and the global-route stage with their repairs (``make do-cts`` and ``make do-grt`` of the stock flow, 4 threads each) on the placement of run signoff-9, the release build, in a clean clone of its commit with one setting changed on make's command line. Every trial, the baseline included, routed the clock nets between tree buffers on M5 to M7 (``CORAL_CLOCK_LAYERS``). ``scripts/hold_report.tcl`` counted the hold buffers of each ``4_cts.odb`` at the fast corner on placement estimates and of each ``5_1_grt.odb`` on global-route estimates. None went on to detailed routing. Setup figures are the stage logs' own. The four trials ran side by side at commit 4559ce5, whose switches (``CORAL_SCAN_RESTITCH``, ``CORAL_MEM_CLK_OFFSET``, ``CORAL_PORT_GATE_LATE``) the candidate commit f61ce30 keeps with the chosen defaults.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the baseline
   * - base
     - none (chains of global placement, means matched 10 ps early, gates moved at 20 ps)
   * - scan
     - chains stitched again after the tree (``scripts/scan_restitch.tcl``, run scan-2)
   * - mem
     - ``mem_clk`` root delayed by the difference of the mean register arrivals plus 30 ps at SS (``CORAL_MEM_CLK_OFFSET=30``, less 10 ps before), and the four banks one tree stage early (``CTS_EARLY_MACROS``)
   * - port
     - clock gates whose registers capture data input ports moved up while those arrive after the mean (``CORAL_PORT_GATE_LATE=0``)

Hold buffers by endpoint class
------------------------------

Each buffer is counted at the endpoint of the worst hold path through it.

.. list-table::
   :header-rows: 1

   * - stage, class
     - base
     - scan
     - mem
     - port
   * - after the tree: macro write data
     - 3,313
     - 3,424
     - 1,099
     - 3,313
   * - flop data
     - 1,950
     - 1,971
     - 2,028
     - 1,630
   * - scan input
     - 3,894
     - 155
     - 3,786
     - 4,054
   * - all
     - 9,157
     - 5,550
     - 6,913
     - 8,997
   * - worst hold after the tree, FF
     - +8.4 ps
     - +9.0 ps
     - +7.1 ps
     - +6.9 ps
   * - setup after the tree's repair, SS
     - -0.80 ps
     - -0.15 ps
     - -2.72 ps
     - -0.80 ps
   * - after global route: macro write data
     - 3,573
     - 3,682
     - 1,374
     - stopped
   * - flop data
     - 2,065
     - 2,135
     - 2,152
     - stopped
   * - scan input
     - 4,267
     - 167
     - 4,079
     - stopped
   * - all
     - 9,905
     - 5,984
     - 7,605
     - stopped
   * - worst hold after global route, FF
     - +8.7 ps
     - +9.4 ps
     - -0.5 ps
     - stopped
   * - setup after global route, SS
     - +0.55 ps
     - +0.15 ps
     - +0.01 ps
     - stopped

The port trial's global route stopped with GRT-0116 after the incremental route that follows its design repair: one gcell at (42.18, 116.85) um had a usage of 21 against a capacity of 20. The first global route of that stage had no overflow. The cause was not traced, and the trial was not run again with this setting alone.

Clock layers
------------

With M5 to M7 for the nets between tree buffers, the clock-tree hook's own global route put the register clock pins -8.0 / 6.6 / 51.0 ps (min / median / max) after their placement estimate at SS, against 0.9 / 20.2 / 68.9 ps with M4 to M7 in run signoff-9. With the chains stitched again, global route ended at +0.15 ps setup and +9.4 ps hold, against -4.70 ps and +4.39 ps with M4 to M7 in trial scan-2, whose loss came from one tree net routed on M4.

Scan inputs
-----------

The scan trial took the scan-input class from 3,894 to 155 buffers after the tree and from 4,267 to 167 after global route. Its hook reported ``links between clock nets 5562 before, 930 after; chain wire 19541 um before, 25887 um after``. The other classes moved by under 4%.

Macro write data
----------------

In the mem trial the hook added six buffers ahead of the ``mem_clk`` root, where the baseline added four, and the mean ``mem_clk`` register arrival at SS came to 368.3 ps against 343.1 ps for ``core_clk`` (320.0 against 343.8 ps in the baseline), so the crossing moved by about 48 ps at SS. The banks took their clock from the net above their nearest leaf feed. On the write-data sinks the report's median slack without hold buffers went from -67.8 to -12.7 ps after the tree (1,339 and 866 sinks under the margin) and to -23.2 ps after global route. The ``core_clk`` to ``mem_clk`` paths took 90 buffers after the tree, where the baseline took none.

Timing of the crossing on each trial's ``5_1_grt.odb`` with global-route estimates, one corner a session, constraints read after the estimate (``xing_grt.tcl``, a probe outside the repository):

::

   SS setup   mem_clk->core_clk  base worst 17.7  p10 63.8 ps    mem worst 3.6  p10 39.0 ps  (1,203 endpoints)
   SS setup   core_clk->mem_clk  base worst 299.2 ps             mem worst 278.2 ps         (45 endpoints)
   FF hold    mem_clk->core_clk  base worst 9.4   p10 16.0 ps    mem worst -0.5 p10 13.6 ps
   FF hold    core_clk->mem_clk  base worst 10.3  p10 12.7 ps    mem worst 12.8 p10 17.9 ps

The tightest ``mem_clk`` to ``core_clk`` setup paths run from the beat registers (``u_mem_port.low_q``) into the descriptor unit's sum and active registers, not into the banks. The one hold endpoint under zero after global route is left to the repair stage on the routed database.

Flops behind input ports
------------------------

The baseline's input-port sinks (1,446, the request buffer's lane registers and the memory port's beat registers) missed by a median of 27.9 ps at FF without their buffers, with 4 hold buffers on the median path. The budget's reference register sits at the clock's mean, and the check compares its early arrival with the capture register's late arrival, 5% each way on about 200 ps of clock, with 8 ps of uncertainty and the flop's hold time on top. A register at the mean still misses by about 20 ps.

The port trial moved the request buffer's entry gates. The hook's log gave the registers of seven entry gates at -7.0 to -43.9 ps from the mean (one gate two stages up), and two stayed at -11.1 and -7.0 ps without a move. The input-port class fell from 1,897 to 1,347 buffers after the tree and the median miss from 27.9 to 20.0 ps, but the same registers now launch earlier into the registers behind them, and paths between registers of one clock took 277 buffers against 47, and the scan inputs 160 more, so the total fell by only 160. The two-stage move put that gate's registers 43.9 ps before the mean, near the port-register limit of 45.5 ps. The candidate bounds a move by the buffer stage that it skips (``CORAL_PORT_GATE_EARLY``, 30 ps) and keeps the setting off (``CORAL_PORT_GATE_LATE=20``).

The bounded move ran in trial port2 on top of the candidate (commit f61ce30, ``CORAL_PORT_GATE_LATE=0``). The skipped stage was over 30 ps wherever a move was due, so only the two entry gates of lane group 1 moved, as the 20 ps rule moves them too, and the registers of the entry gates stayed between -9.6 and +9.8 ps of the mean. The bounded move is therefore no fix. Its counts are those of the candidate: the clock-tree stage of run signoff-10, which builds the candidate with the setting off, inserted the same 3,350 hold buffers.

A third attempt left the leaf nets that hold input-port registers out of the leaf balancing while they arrive less than 30 ps before the clock's mean (trial leaf: a switch ``CORAL_PORT_LEAF=1`` in the clock-tree hook on top of the candidate, commit 0fde8bc on a side branch, port-leaf, not on the main line and not in the flow). The first balancing round delayed 381 leaf nets where the candidate's delayed 424.

.. list-table::
   :header-rows: 1

   * - launching side of the flop-data buffers, and all
     - candidate, after the tree / global route
     - leaf, after the tree / global route
   * - input port
     - 1,877 / 1,954
     - 1,520 / 1,608
   * - register of the same clock
     - 94 / 117
     - 403 / 447
   * - macro write data (all classes' total)
     - 1,129 / 1,331
     - 1,742 / 2,103
   * - all hold buffers
     - 3,350 / 3,689
     - 3,856 / 4,366
   * - setup at global route, SS
     - -1.13 ps
     - -10.19 ps

The input-port class fell by 357 after the tree, but the early port registers launch into the registers behind them, which took 309 more, and the lower ``core_clk`` mean moved the ``mem_clk`` target with it, so the write data took 613 more. Neither the gate moves nor the balancing took the port registers early without handing their hold need to other paths, and none of the three attempts is in the flow. The class keeps its buffers for the cause above: the reference register at the mean and the early and late derates on the two clock paths. A probe on signoff-10's final database at FF (``report_checks -path_delay min -from req_offset[4] -format full_clock_expanded``, outside the repository) shows why no credit comes back: the reference register (``u_replay_loop/pass_dword[7]``, 183.4 ps early) hangs on the register tree and the captured register (``u_request.g_group[0].offset1[2]``, 218.0 ps late) on the gate tree behind its entry gate, so the two clock paths share only the ``core_clk`` pin, and the report gives 0.0 ps of clock reconvergence pessimism. With 8.0 ps of uncertainty and 5.7 ps of hold time the path needs 48 ps from the port, and the port buffer and five hold buffers give it 20.5 ps of slack. The same probe from ``mem_rsp_data[5]`` to its beat register had 32.2 ps of slack with only the port buffer and one gate, so the class's buffers sit behind the request ports.

Candidate
---------

Trial port2, which equals the candidate at these stages:

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - after global route
   * - macro write data
     - 1,129
     - 1,331
   * - flop data
     - 2,072
     - 2,195
   * - scan input
     - 149
     - 163
   * - all
     - 3,350
     - 3,689
   * - worst hold, FF
     - +6.9 ps
     - +9.3 ps
   * - setup, SS
     - -3.97 ps
     - -1.13 ps

Against the baseline's 9,157 and 9,905, the flop data, mostly behind input ports, are now the largest class.

Not run or not traced
---------------------

Detailed routing, the repair stage and sign-off for any single trial. The candidate combines scan, mem and the clock layers, and run signoff-10 builds it whole. The clock reports and the floorplan and scan check were not run on these trials. The port trial's overflow and the extra buffers between registers were not traced.
