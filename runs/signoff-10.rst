Sign-off 10: release 1.1, hold buffers recovered by endpoint class
===================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` started at 22:25 from a clean clone of commit f61ce30 with an empty build folder. Synthesis, placement, the clock trees, global route and detailed route ran in that one piece. The repair stage on the routed database stopped at 23:41 with GRT-0116: its incremental global route ended congested. Commit b64d862 lets that route end congested and report it, the detailed route after it resolving the overflow. The clone was brought to b64d862 and ``make signoff`` started again in it at 23:48 with the same build folder. Make ran again only the repair stage and what follows it, since b64d862 changes only ``flow/coral_cc/eco.tcl`` and records. It ended at 01:17 with SIGNOFF PASS and every own check passing. No other router ran beside it. The build is therefore not one piece from a clean checkout of the release commit. The stages before the repair stage are those of f61ce30, whose files for those stages equal b64d862's, and the flow repeats exactly at its pinned thread counts (run signoff-9, and the clock-tree stage below, which equals trial port2's). A repeat from a clean checkout was not run. Between f61ce30 and the release commit 2c9d202, ``git diff --stat`` lists ``flow/coral_cc/eco.tcl`` as the only file that the flow reads; the rest are ``doc/`` and ``runs/`` files, ``runs/signoff.csv`` among them.

::

   SIGNOFF PASS coral_cc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, signoff exit 0

What changed against release 1.0.1
----------------------------------

- Scan chains are stitched again after the clock tree, in tree order of the clock nets, with their clocks, ports and lengths kept (``scripts/scan_restitch.tcl``; runs scan-2 and hold-3).
- The ``mem_clk`` tree is delayed at its root by the difference of the two clocks' mean register arrivals plus 30 ps at SS (it was less 10 ps), and the four banks take their clock one tree stage early, as the descriptor macros do. The root's delay does not move the mean one for one: the means stood 25.2 ps apart after the tree and 18.5 ps apart at sign-off's SS. The comments in ``late.mk`` and ``cts_post.tcl`` describe the setting as the distance of the means, which is wrong; they are corrected after the release.
- Clock nets between tree buffers route on M5 to M7 instead of M4 to M7.
- The repair stage and the threshold swap read the parasitics before the constraints, and the repair stage's incremental global route may end congested.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-10
     - signoff-9 (release 1.0)
   * - clock trees
     - 76 feed buffers, 7 late gates; 6 ``mem_clk`` delay buffers, means at SS 368.3 ps (``mem_clk``) and 343.1 ps (``core_clk``); chains stitched again, links between clock nets 5,562 to 930, chain wire 19,541 to 25,887 um; 3,350 hold buffers, setup -3.97 ps after the repair
     - 76 feed buffers, 7 late gates; 4 delay buffers, 320.0 and 344.2 ps; 9,107 hold buffers
   * - global route
     - setup -1.13 ps, 339 hold buffers added, no overflow
     - +0.44 ps
   * - detailed route, 14 threads
     - 0 violations, 691,613 um
     - 0 violations, 686,858 um
   * - routed database
     - setup -43.2 ps, hold -3.0 ps (the flow's report)
     - -28.8 ps, -0.1 ps
   * - repair stage
     - 920 changed nets, 2,073 clock nets kept their wires, 253 cells added (165 hold buffers); the global route ended congested (GRT-0115), the route had 0 violations; -5.5 ps setup and +6.4 ps hold after it
     - 973 changed nets, 2,107 clock nets kept
   * - threshold swap
     - 23 cells to SLVT, setup -5.5 to +5.3 ps, hold +6.4 ps, SLVT 14.00%
     - 8 cells, -9.3 to +12.9 ps, hold +8.0 ps, SLVT 12.71%

The repair stage's own line ``eco: incremental global route ends with 0 congested regions`` is wrong: the router writes no congestion report in its incremental mode, so the count read no file. The router's warning GRT-0115 in the same log says that it ended congested, and by how much was not read. The line is corrected after the release (see the run table).

Hold buffers by endpoint class
------------------------------

``scripts/hold_report.tcl`` on this build's three databases, at the fast corner with the parasitics that each repair saw (the same script as ``make flow-hold``, run outside make into a folder of its own while the sign-off run used the build):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (signoff-9), tree / global route / final
     - release 1.1 (signoff-10), tree / global route / final
   * - macro write data
     - 3,312 / 3,413 / 3,434
     - 1,129 / 1,331 / 1,488
   * - flop data
     - 1,868 / 2,128 / 2,179
     - 2,072 / 2,195 / 2,205
   * - scan input
     - 3,927 / 4,393 / 4,563
     - 149 / 163 / 180
   * - all
     - 9,107 / 9,934 / 10,176
     - 3,350 / 3,689 / 3,873
   * - worst hold in that view, FF
     - +8.4 / +9.1 / +3.0 ps
     - +6.9 / +9.3 / +6.4 ps

By launching side on the final database: write data 1,474 from ``mem_clk`` and 14 from ``core_clk``; flop data 1,955 behind input ports, 126 between registers of one clock, 120 on ``core_clk`` to ``mem_clk`` paths and 4 on ``mem_clk`` to ``core_clk`` paths; scan input 164 from the previous flop and 16 from ``scan_in``.

The aim of 3,300 or fewer is missed by 573. The input-port class keeps its buffers (1,955): three attempts in trial hold-3 moved the port registers early and handed their hold need to the registers behind them, and the cause is in the budget, whose reference register sits at the clock's mean on the register tree, while the request registers hang behind their entry gates on the gate tree: the two clock paths share only the clock pin, so the early and late derates on both come back as no credit (run hold-3). The write data keep 1,488: their median miss without buffers fell from about 65 to 13 ps after the tree, and a later ``mem_clk`` would take more setup from the descriptor unit's paths from the beat registers, which keep 31.1 ps at SS. The ``core_clk`` to ``mem_clk`` paths took 120 that they did not need before.

The crossing on the final databases
-----------------------------------

Each final database with its extracted parasitics, one corner a session, constraints read after the parasitics (``xing2.tcl``, a probe outside the repository). "Macro" counts endpoints on macro pins (write data, and the descriptor macros' inputs), "flop" the registers.

::

                                               release 1.0 (signoff-9)        release 1.1 (signoff-10)
   FF hold  mem_clk->core_clk macro (640)     worst 8.0  median 18.8 ps      worst 6.4  median 15.1 ps
   SS hold  mem_clk->core_clk macro           worst 101.2 ps                 worst 78.3 ps
   SS setup mem_clk->core_clk macro           worst 131.4  p10 277.0 ps      worst 94.6  p10 240.7 ps
   FF setup mem_clk->core_clk macro           worst 423.6 ps                 worst 376.2 ps
   SS setup mem_clk->core_clk flop (563)      worst 34.0  p10 76.6 ps        worst 31.1  p10 63.4 ps
   FF hold  mem_clk->core_clk flop            worst 11.1 ps                  worst 23.6 ps
   FF hold  core_clk->mem_clk (45)            worst 18.0 ps                  worst 12.3 ps
   SS setup core_clk->mem_clk                 worst 280.3 ps                 worst 265.3 ps

Figures against release 1.0
---------------------------

Release 1.0's figures are those of signoff-9, whose record equals signoff-8's. Sign-off figures come from each run's ``report.json``, hold buffers from the table above, SLVT share and cell counts from the cell report, chain lengths from the floorplan check on the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-9)
     - release 1.1 (signoff-10)
     - why a figure got worse
   * - hold buffers, final
     - 10,176
     - 3,873
     -
   * - standard cells (without tap, fill and decap)
     - 66,947
     - 60,712
     -
   * - standard-cell area
     - 8,749.0 um2
     - 8,307.5 um2
     -
   * - workload power, TT (estimate)
     - 74.96 mW, clock 5.46 mW
     - 74.85 mW, clock 5.38 mW
     -
   * - leakage, TT (estimate)
     - 1.061 mW
     - 1.061 mW
     - unchanged to 0.1%: the macros' 63 mW dominate the total and the removed buffers are the smallest cells
   * - setup, SS
     - +12.9 ps
     - +5.3 ps
     - the threshold swap stops once no path is under 5 ps; release 1.0's swap ended 7.9 ps past that, this one 0.3 ps past it
   * - hold, FF / SS
     - +3.0 / +12.3 ps
     - +6.4 / +27.2 ps
     -
   * - ``core_clk`` port-register skew, SS / TT / FF (limit 45.5 ps)
     - 31.8 / 29.7 / 29.2 ps
     - 32.6 / 21.8 / 17.8 ps
     - SS 0.8 ps worse, at a collector lane 13 register; not traced
   * - ``mem_clk`` port-register skew, SS (limit 90.9 ps)
     - 11.1 ps
     - 12.5 ps
     - not traced
   * - clock insertion at SS, ``core_clk`` / ``mem_clk``
     - 344.1 / 306.9 ps
     - 335.4 / 353.9 ps
     - ``mem_clk`` later by design
   * - clock-pin slew, TT (limit 60 ps)
     - 52.6 ps
     - 56.4 ps
     - the worst pin is on a collector lane 13 leaf net, whose driver (BUFx8) and 8 loads are the same in both runs; its routed wire was not compared
   * - static IR drop, VDD / VSS
     - 0.97% / 1.09%
     - 0.97% / 1.09%
     -
   * - SLVT share
     - 12.67% (8,484 cells)
     - 13.95% (8,472 cells)
     - the count of SLVT cells fell by 12, but 6,235 fewer cells in all raise the share
   * - cells outside the approved list
     - 0
     - 0
     -
   * - scan chains
     - 531 or 532 flops on ``core_clk`` (532 on chains 3, 6, 10, 13), 279 and 280 on ``mem_clk``
     - the same
     -
   * - scan chain wire (cell centres, ``scan_restitch.tcl``)
     - 19,541 um
     - 25,887 um
     - the chains now cover compact branches of the tree, some far from the scan pins on the south edge
   * - routed wire
     - 684,517 um
     - 689,448 um
     - the longer scan chains

Release run
-----------

The clone was brought to commit 2c9d202, the release commit, which adds the renewed ``runs/signoff.csv`` to b64d862 and changes nothing else that the build reads, and ``signoff run signoff/coral_cc.toml -j 8 --release --out build/signoff/release`` ran on the same build from 01:19 to 01:39:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8307.5 wire_length_um=6.8945e+05 power_mw=74.846 period_ns=0.909 setup_slack_ns=0.005282 hold_slack_ns=0.006424 ...
   SIGNOFF PASS coral_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

In the same clone at 2c9d202, beside the release run: ``make handoff``, ``handoff-check`` and ``handoff-check-cases``, ``handoff-compare`` and ``handoff-compare-cases``, ``handoff-chip`` and ``handoff-chip-cases``.

- LEF and GDS read-back: all 15 items pass (1,945 signal pins on the die edge, west order, 14 supply shapes a rail on M9, the block and the 7 macros obstructed, the keep-out open on M1 to M4, 1,973 pin shapes drawn in the GDS). The six damaged copies each fail in their named items (keep-out closed, no block obstruction, swapped pins, tag macro open, renamed top, shape past the die).
- Timing model: ``PASS model slow: 3764 arcs, 0 missing or outside 1 ps`` and the same at fast; the largest difference of each arc kind printed as 0.0 ps. The case with ``req_valid`` setup 10 ps later fails on that arc alone (``model 114.4 database 104.4 difference +10.0``).
- Chip-level session with the views: setup and hold at SS (5.28 and 27.23 ps) and FF (159.90 and 6.42 ps) equal the flow report's, which are also sign-off's: ``PASS chip session against the flow report within 1 ps``. Its case, with the flow report's SS setup moved to 999 ps, fails on that figure.

Own checks
----------

The floorplan and scan check on the final database passed in both modes (16 chains of the lengths above, 0 of 7,997 scan flops outside them, 0 with SE off ``scan_en``) and its failing case failed on its item; the shift simulation passed through all 16 chains and failed on its damaged netlist; the approved-list report, the four-state reset simulation and its case, and the clock reports after the tree, after global route and on the final database ran.

Not done
--------

- A repeat of this build in one piece from a clean checkout of the release commit. The build's stages before the repair stage ran from f61ce30 and the rest from b64d862 in the same clone.
- The remaining small classes were not read path by path: 126 buffers between registers of one clock, the 120 that the later ``mem_clk`` added on ``core_clk`` to ``mem_clk`` paths, 14 on ``core_clk`` write data and 16 behind ``scan_in``.
- A shorter leaf stage (cluster size and diameter, leaf drive) was not tried, since the chains stitched again left 180 scan-input buffers; its effect on clock power is not known.
- The write data keep 1,488 buffers. A later ``mem_clk`` than this setting was not tried, since the descriptor unit's paths from the beat registers keep only 31.1 ps of setup at SS, and neither were registers for the fill data beside the banks.
- The overflow that the repair stage's incremental global route ended with was not read; the router's warning gives no figure and no report was written.
- The chip session in shift mode was not compared with sign-off.
