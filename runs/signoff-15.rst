Sign-off 15: the reset-window mend and scan-enable timing from RTL, not signed off
=================================================================================

Build
-----

A clone of commit 72fe01a beside the locked limits, with an empty build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` from 14:50 on a replaced machine. At 17:05, while the clone's detailed route ran, the clone was fast-forwarded to commit c911858, which adds the scan-enable report, its make targets and documents and changes no input of a flow stage, so that the later steps ran the new own checks. At 19:48, once release 1.1.1's flow had written the final database and GDS (variant ``vt``), a watcher outside the repository stopped ``make signoff`` in ECO 1's synthesis and ran the rest as two chains side by side in the same clone: the ECO sources, synthesis and stage, then the ECO own checks; and the own checks of the base database, then its sign-off run.

The build is not a release. Three things stop it, the first and last also in sign-off's run of the base database (below):

- The base database misses setup at SS in the flow's own report: -3.84 ps, TNS -9.75 ps, after the threshold swap, which stopped with "4 paths below 5 ps and no cell left to swap on them". The worst path runs from ``u_desc.dc_handle[1]`` to ``u_desc.g_group[2].compare_sum[102]`` with every cell already SLVT; a net of ``place8601`` (BUFx12f, 12 loads, 48.6 fF) carries 74 ps of wire delay and a 222 ps slew to ``_65507_``. The repair stage had brought setup to +25.2 ps before its detailed route, and the route took it to -27.2 ps, a loss of 52 ps against the 35 ps margin that the stage aims past zero (``ECO_SETUP_MARGIN``, set from losses of up to 28 ps in earlier runs).
- Sign-off reads the port-register skew of ``core_clk`` at 67.0 ps at SS against the limit of 45.5 ps (12 of 2,085 port registers over, the worst a collector lane's response register).
- ECO 1's stage stopped on the new netlist: ``eco1: 0 inputs of _80914_ come from a gate on ram1's read-data bit 1``. The stage finds its cut points by the structure of release 1.1.1's netlist, and the new synthesis built the hit side of ``dc_entry_valid``'s next-state logic another way. No ECO database exists, so ``coral_cc_eco1``, the configuration of the released design, was not signed off.

Stage times, read from the results' file times:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and floorplan
     - 14:50 to 14:57
   * - placement
     - 14:57 to 15:12
   * - clock trees
     - 15:12 to 15:35
   * - global route
     - 15:35 to 15:57
   * - detailed route, 14 threads
     - 15:57 to 17:22 (78 minutes, 27.3 GB at its peak)
   * - repair stage, its detailed route at 14 threads
     - 17:23 to 19:27
   * - threshold swap, report and GDS
     - 19:27 to 19:48
   * - ECO 1 stage
     - 19:53, stopped at once

Flow figures at SS, the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - global route
     - setup -0.002 ps after its repair, no overflow
   * - routed database
     - setup -39.3 ps (TNS -1,977 ps), hold -3.1 ps
   * - repair stage
     - 656 cells added (541 hold buffers), 1,759 changed nets, 2,151 clock nets kept their wires; setup +25.2 ps and hold +10.0 ps before its route, setup -27.2 ps (TNS -84.4 ps) after it
   * - threshold swap
     - 19 cells to SLVT, setup -27.2 to -3.8 ps, hold 6.1 ps, SLVT 13.55%
   * - final database
     - 61,273 standard cells (35,652 RVT, 17,348 LVT, 8,273 SLVT), 7 macros, 0 outside the approved list; 7,999 scan flops

The hold repair of the repair stage put in 541 buffers, against 41 and 165 in run signoff-12; 250 of them went in while its worst endpoint stayed at +7.7 ps, on functional D pins, not on scan-enable pins. The cause was not traced.

Own checks of the base database
-------------------------------

The base chain's own checks ran at c911858 and passed, among them the two new ones:

::

   RESET_WINDOW PASS: 3 fills, line a requested 2 times, line b 1
   RESET_WINDOW FAIL: 2 errors                          (release 1.2's memory port, as the case requires)
   SCAN PASS: 16 chains, 7999 flops
   FOURSTATE PASS after 675 cycles

The scan-enable report on the final database, shift constraints, extracted parasitics and propagated clocks, one corner a session:

::

   scan_en paths at SS: setup 8067 of 8067 SE pins timed, worst slack 3142.4 ps at u_collector.g_lane[31].u_cg_lane.u_icg/SE
                        hold  8067 of 8067 SE pins timed, worst slack 36.2 ps at u_request.g_group[0].offset0[6]$_DFF_P_/SE
   scan_en paths at FF: setup 8067 of 8067 SE pins timed, worst slack 4408.3 ps at u_collector.g_lane[31].u_cg_lane.u_icg/SE
                        hold  8067 of 8067 SE pins timed, worst slack 10.7 ps at u_collector.g_lane[3].data_q[0]$_DFF_P_/SE

The endpoints are the SE pins of 7,999 scan flops and 68 clock gates. The same report at SS on the same database with release 1.2's shift constraints (the case ``tests/cases/scan_enable/release_1_2.sed``, run by hand through make's ``--eval``) found no path from ``scan_en`` and failed: ``8067 of 8067 SE pins have no timed path from scan_en``, for setup and for hold. The 4 ns budget is met at both corners.

On the placed database of the CI run of c911858 the report timed all 8,067 pins, and its slack stood at -44 ns for setup before the scan-enable buffer tree exists (the port drives all loads there), which the report gives unjudged at that stage.

The reset-window run
--------------------

``make reset-window`` at c911858 passes, and ``make reset-window-bad`` (release 1.2's memory port through ``tests/cases/reset_window/release_1_2.patch``) fails with ``core side handed a fill whose second beat the pins refused`` and ``fetch refused at its second beat was not requested again``. Run by hand with the delay from the pins to the port's registers (``LATE``) at 0, 50 and 200 ps: release 1.2's memory port passes at 0 ps, since a zero-delay run cannot show the window, and fails at 50 and 200 ps; the mended port passes at all three.

Sign-off of the base database
-----------------------------

``signoff run signoff/coral_cc.toml --record`` on the base database, started at 20:28 with ``-j 6`` and restarted at 20:29 with ``-j 14`` once the other chain had stopped, ended at 20:58:

::

   SIGNOFF FAIL coral_cc (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.00384 ns (at least 0), u_desc.dc_handle[1]$_DFFE_PP_/QN to u_desc.g_group[2].compare_sum[102]$_DFF_P_/D; 4 of 16954 endpoints miss
   fail port_skew/func/SS/core_clk: 0.067039 ns (at most 0.04545), u_collector.g_lane[11].data_q[6]$_DFF_P_/CLK at 0.4196, mean 0.3526; 12 of 2085 port registers over
   fail port_skew/func/TT/core_clk: 0.055045 ns, 2 of 2085 over
   fail port_skew/func/FF/core_clk: 0.047235 ns, 2 of 2085 over

The other 41 slack items passed, the shift mode's setup and hold at every corner among them, with ``scan_en`` free. Lock, bench, coverage, mutants (survivors 9, 10, 97 and 103), equiv, gatesim, crossings, routing, drc, lvs, power and ir passed. The port-register skew miss is new in this build: a collector lane's response registers behind their clock gate arrive 67.0 ps after the mean at SS. It was not traced.

The record run wrote its figures into the clone's ``runs/signoff.csv``; they are not committed, since that file holds the released design's record. Against release 1.2's base figures there: setup -3.84 against +7.06 ps, hold +6.12 against +7.19 ps, 74.38 against 74.83 mW, 52,513 against 52,754 cells after synthesis, 44,171 against 36,096 timed endpoints and 9 against 10 exceptions (the shift mode's case analysis on ``scan_en`` is gone), and the workload run's 111,943 core cycles against 98,538: with the fill handed over two ``mem_clk`` edges later, that miss-heavy run takes 13.6% longer. Hit latency (8) and cycles a pass on hits (1.0) are unchanged.

Not done
--------

- No ECO database, so no sign-off of ``coral_cc_eco1``, no ECO own checks, no hand-off views and no picture of this build.
- In the new netlist the input of ``dc_entry_valid``'s next-state gate ``_80914_`` (AO21x1) that ECO 1 cuts comes from ``_80913_`` (AND3x1), and ram1's read-data bit 1 feeds an AND3x1 and an AND2x2, not the AO21 that the stage expects. The stage was not changed.
- The route's loss of 52 ps, the 541 hold buffers and the collector lane's late clock were not traced. The next build needs a repair stage that leaves more than 52 ps on the ``dc_handle[1]`` paths, or a scripted ECO on this routed database for that net, and an ECO 1 stage that finds its cut points on the new netlist.
