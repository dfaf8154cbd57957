Sign-off 12: release 1.1.1, a later mem_clk for the write data
===============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran from a clean clone of commit 6bb8681 with an empty build folder and an empty HOME, from 05:44 to 08:41, in one piece: synthesis, placement, the clock trees, global route, detailed route, the repair stage, the threshold swap, the own checks and the sign-off run. The clone was not moved during the run. The release commit cea2645 adds the renewed ``runs/signoff.csv`` to 6bb8681 and changes nothing else, so the build is one piece from a clean checkout of the release commit's flow.

Its clock-tree and global-route stages ran beside the repair stage of run signoff-11 (release 1.1 again, from a clean clone), and its detailed route started at 06:24 while that repair stage was still routing. A watcher outside the repository was to hold this route until the other one ended, but its process pattern did not match the router's command line. At 06:35 the kernel ended the other build's router for want of memory; this build's route went on and finished. The flow repeats exactly at its pinned thread counts, and its stages through global route gave the same figures as trial hold-4 (setting 60) on the same placement.

::

   SIGNOFF PASS coral_cc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, signoff exit 0

What changed against release 1.1
--------------------------------

- The ``mem_clk`` setting (``CORAL_MEM_CLK_OFFSET`` in ``late.mk``) is 60 ps instead of 30. The hook's loop adds BUFx4 delay buffers ahead of the ``mem_clk`` root until the root has moved by the difference of the two clocks' mean register arrivals plus the setting; each buffer adds about 25 ps, so 30 gave six buffers and 60 gives seven. The means at SS stood 49.3 ps apart after the tree (25.2 ps in release 1.1) and 48.4 ps apart at sign-off's SS (18.5 ps).
- Besides the setting, the flow's files differ from release 1.1's only in the comment and log-line corrections of commit 46d805d, which 6bb8681 and the release commit both hold. That log line now reads ``the incremental global route wrote no congestion report; its GRT-0115 warning above, if any, says it ended congested``, and this run's log holds no GRT-0115 warning.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-12 (release 1.1.1)
     - signoff-10 (release 1.1)
   * - clock trees
     - 76 feed buffers, 7 late gates; 7 ``mem_clk`` delay buffers, means at SS 392.4 ps (``mem_clk``) and 343.1 ps (``core_clk``); chains stitched again, links between clock nets 5,562 to 930, chain wire 19,541 to 25,887 um; 2,817 hold buffers
     - the same but for 6 delay buffers, 368.3 and 343.1 ps; 3,350 hold buffers
   * - global route
     - setup -0.15 ps, hold +10.01 ps, 185 hold buffers added, no overflow
     - -1.13 ps, +9.76 ps, 339 added
   * - detailed route, 14 threads
     - 0 violations, 691,151 um, 49 min (11 of them beside the other build's repair stage)
     - 0 violations, 691,613 um
   * - routed database (the flow's report)
     - setup -51.5 ps, hold -1.9 ps
     - -43.2 ps, -3.0 ps
   * - repair stage
     - 1,040 changed nets, 2,069 clock nets kept their wires, 233 cells added (41 hold buffers); the incremental global route gave no GRT-0115 warning; the route had 0 violations; +3.1 ps setup and +7.2 ps hold after it
     - 920 changed nets, 2,073 kept, 253 cells added (165 hold buffers), GRT-0115; -5.5 ps and +6.4 ps after it
   * - threshold swap
     - 25 cells to SLVT, setup +3.1 to +7.1 ps, hold +7.2 ps
     - 23 cells, -5.5 to +5.3 ps, hold +6.4 ps

Hold buffers by endpoint class
------------------------------

``scripts/hold_report.tcl`` on this build's three databases at the fast corner, with the parasitics that each repair saw: the recipe of ``make flow-hold`` run through make's ``--eval`` into a folder of its own while the own checks and the sign-off run used the build.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (signoff-9), tree / global route / final
     - release 1.1 (signoff-10)
     - release 1.1.1 (signoff-12)
   * - macro write data
     - 3,312 / 3,413 / 3,434
     - 1,129 / 1,331 / 1,488
     - 543 / 605 / 733
   * - flop data
     - 1,868 / 2,128 / 2,179
     - 2,072 / 2,195 / 2,205
     - 2,127 / 2,233 / 2,254
   * - scan input
     - 3,927 / 4,393 / 4,563
     - 149 / 163 / 180
     - 147 / 164 / 179
   * - all
     - 9,107 / 9,934 / 10,176
     - 3,350 / 3,689 / 3,873
     - 2,817 / 3,002 / 3,166
   * - worst hold in that view, FF
     - +8.4 / +9.1 / +3.0 ps
     - +6.9 / +9.3 / +6.4 ps
     - +8.3 / +9.0 / +7.2 ps

By launching side on the final database: write data 719 from ``mem_clk`` (1,474 in release 1.1) and 14 from ``core_clk``; flop data 1,957 behind input ports (1,955), 133 between registers of one clock (126), 163 on ``core_clk`` to ``mem_clk`` paths (120) and 1 on ``mem_clk`` to ``core_clk`` paths (4); scan input 162 from the previous flop (164) and 17 from ``scan_in`` (16).

The aim of 3,300 or fewer is met: 3,166 in the final netlist, 134 under it. The write data took 755 fewer buffers than in release 1.1. Their median miss without buffers is 14.4 ps on the final database, and 467 of their 495 sinks still miss without buffers, so a still later ``mem_clk`` would take more; it would take setup from the descriptor unit's paths, which keep 7.1 ps at SS (below). The ``core_clk`` to ``mem_clk`` paths took 43 more. The input-port class keeps its 1,957 buffers, for the cause given in run hold-3.

The crossing on the final database
----------------------------------

The final database with its extracted parasitics, one corner a session, constraints read after the parasitics and clocks propagated, by ``scripts/crossing_report.tcl`` (``make flow-crossings``), which counts the worst path to each endpoint. "Macro" counts endpoints on macro pins, "flop" the registers, and no crossing path ends on a port. The script was run on this build in run trace-12 and gave every figure below. Release 1.1's column is the same count in run signoff-10, made before the script was in the repository.

::

                                               release 1.1 (signoff-10)       release 1.1.1 (signoff-12)
   FF hold  mem_clk->core_clk macro (640)     worst 6.4  median 15.1 ps      worst 7.2  median 17.2 ps
   SS hold  mem_clk->core_clk macro           worst 78.3 ps                  worst 77.5 ps
   SS setup mem_clk->core_clk macro           worst 94.6  p10 240.7 ps       worst 63.7  p10 222.5 ps
   FF setup mem_clk->core_clk macro           worst 376.2 ps                 worst 352.3 ps
   SS setup mem_clk->core_clk flop (563)      worst 31.1  p10 63.4 ps        worst 7.1  p10 42.2 ps
   FF hold  mem_clk->core_clk flop            worst 23.6 ps                  worst 13.9 ps
   FF hold  core_clk->mem_clk (45)            worst 12.3 ps                  worst 9.6 ps
   SS setup core_clk->mem_clk                 worst 265.3 ps                 worst 306.9 ps

The block's worst setup, +7.1 ps at SS, is now on a ``mem_clk`` to ``core_clk`` register path, where the threshold swap stopped once no path was under 5 ps.

Figures against releases 1.0 and 1.1
------------------------------------

Sign-off figures come from each run's ``report.json``, hold buffers from the table above, SLVT share and cell counts from the cell report, chain lengths from the floorplan check on the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-9)
     - release 1.1 (signoff-10)
     - release 1.1.1 (signoff-12)
     - why a figure got worse against release 1.1
   * - hold buffers, final
     - 10,176
     - 3,873
     - 3,166
     -
   * - standard cells (without tap, fill and decap)
     - 66,947
     - 60,712
     - 59,997
     -
   * - standard-cell area
     - 8,749.0 um2
     - 8,307.5 um2
     - 8,255.9 um2
     -
   * - workload power, TT (estimate)
     - 74.96 mW, clock 5.46 mW
     - 74.85 mW, clock 5.38 mW
     - 74.83 mW, clock 5.38 mW
     -
   * - leakage, TT (estimate)
     - 1.061 mW
     - 1.061 mW
     - 1.062 mW
     - 0.1% more: the macros' 63 mW dominate and the removed buffers are the smallest cells, while 25 cells went to SLVT (23 in release 1.1)
   * - setup, SS
     - +12.9 ps
     - +5.3 ps
     - +7.1 ps
     -
   * - hold, FF / SS
     - +3.0 / +12.3 ps
     - +6.4 / +27.2 ps
     - +7.2 / +26.5 ps
     - SS 0.7 ps less; the binding corner for hold is FF, where it gained 0.8 ps
   * - ``core_clk`` port-register skew, SS / TT / FF (limit 45.5 ps)
     - 31.8 / 29.7 / 29.2 ps
     - 32.6 / 21.8 / 17.8 ps
     - 27.9 / 25.9 / 24.6 ps
     - TT and FF 4 to 7 ps more, at a request handle register; not traced
   * - ``mem_clk`` port-register skew, SS (limit 90.9 ps)
     - 11.1 ps
     - 12.5 ps
     - 12.0 ps
     -
   * - clock insertion at SS, ``core_clk`` / ``mem_clk``
     - 344.1 / 306.9 ps
     - 335.4 / 353.9 ps
     - 332.3 / 380.6 ps
     - ``mem_clk`` later by design
   * - clock-pin slew, TT (limit 60 ps)
     - 52.6 ps
     - 56.4 ps
     - 53.1 ps
     -
   * - static IR drop, VDD / VSS
     - 0.97% / 1.09%
     - 0.97% / 1.09%
     - 0.96% / 1.09%
     -
   * - SLVT share
     - 12.67% (8,484 cells)
     - 13.95% (8,472 cells)
     - 14.18% (8,510 cells)
     - 38 more SLVT cells: 25 swapped at the end against 23, and the repairs' own choices, which were not traced; 715 fewer cells in all raise the share as well
   * - cells outside the approved list
     - 0
     - 0
     - 0
     -
   * - scan chains
     - 531 or 532 flops on ``core_clk`` (532 on chains 3, 6, 10, 13), 279 and 280 on ``mem_clk``
     - the same
     - the same
     -
   * - scan chain wire (cell centres, ``scan_restitch.tcl``)
     - 19,541 um
     - 25,887 um
     - 25,887 um
     -
   * - routed wire
     - 684,517 um
     - 689,448 um
     - 688,766 um
     -

Release run
-----------

In the clone at the release commit cea2645, which adds the renewed ``runs/signoff.csv`` to 6bb8681 and changes nothing else, ``signoff run signoff/coral_cc.toml -j 8 --release --out build/signoff/release`` ran on the same build from 08:42 to 09:03:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8255.9 wire_length_um=6.8877e+05 power_mw=74.835 period_ns=0.909 setup_slack_ns=0.007057 hold_slack_ns=0.007186 ...
   SIGNOFF PASS coral_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

In the same clone at cea2645, beside the release run: ``make handoff``, ``handoff-check`` and ``handoff-check-cases``, ``handoff-compare`` and ``handoff-compare-cases``, ``handoff-chip`` and ``handoff-chip-cases``, each exit 0.

- LEF and GDS read-back: all 15 items pass (1,945 signal pins on the die edge, 1,608 west pins in lane order, 14 supply shapes a rail on M9, the block and the 7 macros obstructed, the keep-out open on M1 to M4, 1,973 pin shapes drawn in the GDS). The six damaged copies each fail in their named items (keep-out closed, no block obstruction, swapped pins, tag macro open, renamed top, shape past the die).
- Timing model: ``PASS model slow: 3764 arcs, 0 missing or outside 1 ps`` and the same at fast; the largest difference of each arc kind printed as 0.0 ps. The case with ``req_valid`` setup 10 ps later fails on that arc alone (``model 118.5 database 108.5 difference +10.0``).
- Chip-level session with the views, functional mode: setup and hold at SS (7.06 and 26.54 ps) and FF (162.71 and 7.19 ps) equal the flow report's, which are also sign-off's: ``PASS chip session against the flow report within 1 ps``. Its case, with the flow report's SS setup moved to 999 ps, fails on that figure.
- Shift mode, after the release run: the clone was put on a branch with commit 3cc054c (the chip-level judge in both modes) on top of cea2645, and ``make handoff-chip`` and ``handoff-chip-cases`` ran again on the same build, which make did not rebuild. The flow's report in shift mode and the chip session agree at both corners (SS 893.62 / 29.08 ps, FF 899.73 / 7.19 ps), and the case that moves the fast shift-mode hold to 999 ps fails on that figure alone, as does the functional case. Against sign-off's shift-mode figures, setup at both corners and hold at FF are equal, but hold at SS is 29.08 ps in both own sessions and 26.54 ps in sign-off, whose worst shift-mode path at SS (``scan_in[11]`` to a tag register's scan input) and figure equal its functional ones. That 2.5 ps was not traced; the constraints' treatment of the scan inputs in shift mode is the first place to look. After a150a7c wrapped two of that commit's make lines, the two targets ran again the same way with the same figures, and a case that names the wrong figure (fast shift-mode setup, moving the hold) failed the case harness with ``the judge failed, but not on fast shift setup``. The clone was then put back on the release commit.

Own checks
----------

The floorplan and scan check on the final database passed in both modes (16 chains of the lengths above, 0 of 7,997 scan flops outside them) and its failing case failed on its item; the shift simulation passed through all 16 chains and failed on its damaged netlist; the approved-list report, the four-state reset simulation and its case, and the clock reports after the tree, after global route and on the final database ran.

Not done
--------

- The remaining small classes were not read path by path: 133 buffers between registers of one clock, 163 on ``core_clk`` to ``mem_clk`` paths, 14 on ``core_clk`` write data and 17 behind ``scan_in``.
- A setting between six and seven delay buffers, or above seven, was not tried.
- The rise of the ``core_clk`` port-register skew at TT and FF against release 1.1 was not traced here. Run trace-12 traces it to the routes of two clock nets.
- Release 1.1 (commit 2c9d202) was not built in one piece: run signoff-11 was ended in its repair stage (run table).
- The 2.5 ps between sign-off's shift-mode hold at SS and the own sessions' was not traced here. Run trace-12 traces it to the clock gates, which pass no rising edge in the own sessions in shift mode.
- The SLVT share of CI's global placement (15.20% at 3cc054c, 13.08% in an earlier record) was not compared stage by stage here. Run trace-12 finds the rise at commit 936b675.
