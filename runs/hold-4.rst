Trial hold-4: a later mem_clk for the write data
================================================

Each trial ran the clock-tree stage and the global-route stage with their repairs (``make do-cts`` and ``make do-grt`` of the stock flow, 4 threads each) on the placement of run signoff-9, the release 1.0 build, whose synthesis and placement equal release 1.1's, in a clean clone of commit b02b276 (the flow of release 1.1 with the comment and log-line corrections after it) with one setting changed on make's command line. ``scripts/hold_report.tcl`` counted the hold buffers of each ``4_cts.odb`` at the fast corner on placement estimates and of each ``5_1_grt.odb`` on global-route estimates. The crossing figures come from a probe outside the repository that reads each ``5_1_grt.odb`` with global-route estimates, one corner a session. Neither trial went on to detailed routing. The reference is trial port2 of run hold-3, which equals the release 1.1 candidate at these stages.

- mem50: ``CORAL_MEM_CLK_OFFSET=50``, from 02:10 to 02:35.
- mem60: ``CORAL_MEM_CLK_OFFSET=60``, from 03:11 to 03:40, beside the detailed route of another build.

Why
---

The write data kept 1,488 hold buffers in release 1.1 (run signoff-10). Their median slack without buffers was -12.7 ps after the tree and -23.2 ps after global route in trial hold-3, and the ``mem_clk`` setting of 30 ps left the means 25.2 ps apart after the tree. A later ``mem_clk`` takes hold need from the write data and gives setup slack from the ``mem_clk`` to ``core_clk`` paths, of which the descriptor unit's paths from the beat registers keep the least.

Result
------

mem50 equals the candidate in every figure: the hook's loop adds delay buffers (BUFx4, about 25 ps each) ahead of the ``mem_clk`` root until the root has moved by the means' difference plus the setting, and both 30 and 50 stop at six buffers. mem60 stops at seven, and the means at SS stood 392.4 ps (``mem_clk``) and 343.1 ps (``core_clk``), 49.3 ps apart after the tree, against 368.3 and 343.1 ps in the candidate.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - candidate (port2), after the tree / global route
     - mem60, after the tree / global route
   * - macro write data
     - 1,129 / 1,331
     - 543 / 605
   * - of them from ``mem_clk``
     - 1,115 / 1,317
     - 529 / 591
   * - flop data
     - 2,072 / 2,195
     - 2,127 / 2,233
   * - of them on ``core_clk`` to ``mem_clk`` paths
     - 97 / 120
     - 152 / 156
   * - of them behind input ports
     - 1,877 / 1,954
     - 1,879 / 1,954
   * - of them between registers of one clock
     - 94 / 117
     - 95 / 122
   * - scan input
     - 149 / 163
     - 147 / 164
   * - all
     - 3,350 / 3,689
     - 2,817 / 3,002
   * - worst hold, FF
     - +6.9 / +9.3 ps
     - +8.3 / +9.0 ps

Crossing at global route (probe, worst and tenth percentile of the endpoints' slack):

::

                                        candidate (port2)         mem60
   SS setup  mem_clk->core_clk (1,203)  worst 1.6  p10 44.4 ps    worst 3.3  p10 38.8 ps
   SS setup  core_clk->mem_clk (45)     worst 270.1 ps            worst 309.4 ps
   SS setup  all                        worst -1.1 ps             worst -0.2 ps
   FF hold   mem_clk->core_clk          worst 9.8  p10 14.8 ps    worst 10.0  p10 15.6 ps
   FF hold   core_clk->mem_clk (45)     worst 10.3 ps             worst 10.2 ps
   FF hold   all                        worst 9.3 ps              worst 9.0 ps

The global-route stage's own figures (its metrics file) are setup -1.13 ps and hold +9.76 ps in the candidate, and -0.15 ps and +10.01 ps in mem60.

The later ``mem_clk`` halved the write data's buffers again at global route (1,331 to 605) for 36 more on the ``core_clk`` to ``mem_clk`` paths. The median setup slack of the ``mem_clk`` to ``core_clk`` endpoints at SS fell from 241.2 to 217.0 ps, but the worst and the tenth percentile moved by less than 6 ps, since the repairs after the tree and after global route work on the worst paths. All hold buffers at global route fell from 3,689 to 3,002. The candidate gained 184 from global route to the final database in run signoff-10; the same gain would leave about 3,190 in the final netlist, under the aim of 3,300, but that is an estimate and no run has reached it.

Not done
--------

- A setting between six and seven buffers (a smaller last delay cell) was not tried.
- The descriptor unit's paths were not read path by path at global route; the SS setup figures above are all ``mem_clk`` to ``core_clk`` endpoints together.
- Neither trial went past global route. Run signoff-12 built the setting of 60 in full (release 1.1.1): 3,166 hold buffers in the final netlist, against the estimate of about 3,190 above.
