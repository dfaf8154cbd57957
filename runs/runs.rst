Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty and the functional SDC. Before the clock tree, clocks are ideal and parasitics are estimated from placement. Area is standard cells and macros as the flow reports them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - synthesis
     - 1402c1d
     - synthesis, 16 and 8 dwords a pass
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 16,048 um2 (16 dwords)
   * - placement-1
     - 2f03f57
     - detailed placement, failed (72 cells without a site)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not reported
   * - placement-2
     - 7a83f79
     - detailed placement, failed (fence off the site grid); a later repair of the same netlist
     - -1.6 after that repair
     - -5.3
     - +10.3 ps, ideal clocks
     - not run
     - not run
     - 17,252 um2, 51%
   * - placement-3
     - 449b330
     - repair after detailed placement
     - -22.1
     - -386.6
     - 1,368 hold buffers against ideal clocks
     - placer estimate 1.99% of tiles
     - not run
     - 52,376 cells
   * - ci-1
     - 35be4fe
     - global placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 50,957 cells
   * - cts-1
     - fd297bb
     - clock trees and repair with propagated clocks
     - -68.3
     - -1,621
     - +6.5 ps at FF, 8,922 hold buffers
     - not run
     - not run
     - 62,737 cells
   * - route-1
     - fd297bb
     - global route and its repair; detailed route not finished
     - -14.5
     - -35.2
     - -1.2 ps, 732 more hold buffers
     - 0 at global route
     - 20,842 router markers after the first pass, 3,174 after the second; stopped in the third
     - 66,601 cells, 54.4%
   * - checks-grt
     - fd297bb
     - sign-off checks without routing, on the global-route database
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 66,601 cells
   * - route-2
     - 4024190, route stage on 14 threads
     - the whole flow from a clean build to the routed database, detailed route clean
     - -44.7
     - -2,862
     - -11.0 ps, 11 endpoints
     - 0 at global route
     - 0 router markers
     - 66,601 cells, 54.4%
   * - signoff-1
     - db6f9ac
     - whole sign-off run on the database of route-2
     - -44.7
     - -2,880
     - -9.9 ps at FF, 3 endpoints
     - not applicable
     - 0 outside the stock rules
     - 66,601 cells
   * - eco-1
     - db6f9ac and this record's commit
     - repair on the routed database, detailed route again, final database and GDS
     - -46.9 (own report), -39.5 (flow report)
     - -1,002
     - +2.1 ps
     - not applicable
     - 0 router markers
     - 66,670 cells
   * - signoff-2
     - db6f9ac and this record's commit
     - whole sign-off run and the project's own checks on the database of eco-1
     - -42.3
     - -979
     - met
     - not applicable
     - 0 outside the stock rules
     - 66,670 cells
   * - signoff-3, clock trees
     - d1392db
     - make signoff from a clean clone: clock trees and their repair
     - -22.0
     - -222
     - +8.35 ps, 9,521 hold buffers
     - not run
     - not run
     - not reported
   * - signoff-3, global route
     - d1392db
     - global route and its repair
     - -5.0
     - -12.3
     - met, 33 more hold buffers
     - 0
     - not run
     - not reported
   * - signoff-3, detailed route
     - d1392db
     - detailed route and the flow's report with its extraction
     - -39.7
     - -735
     - -10.0 ps, 7 endpoints
     - 0 at global route
     - 0 router markers
     - not reported
   * - signoff-3, final
     - dd648f0
     - repair on the routed database, every net routed again, GDS, own checks and the whole sign-off run
     - -13.6
     - -54.6
     - +3.3 ps
     - not applicable
     - 0 outside the stock rules
     - 67,336 cells, 54.4%
   * - cts-2
     - a796a93
     - clock trees alone on the placement of signoff-3, 4 threads: late clock gates move up the tree
     - -22.0
     - -219
     - +8.35 ps, 9,542 hold buffers
     - not run
     - not run
     - not reported
   * - signoff-4, clock trees
     - e06fe9a
     - make signoff in one piece from an empty build: clock trees and their repair
     - -22.0
     - -219
     - +8.35 ps, 9,542 hold buffers
     - not run
     - not run
     - not reported
   * - signoff-4, global route
     - e06fe9a
     - global route and its repair
     - +0.2
     - 0
     - met, 902 more hold buffers
     - 0
     - not run
     - not reported
   * - signoff-4, detailed route
     - e06fe9a
     - detailed route and the flow's report with its extraction
     - -48.7
     - -1,959
     - -1.9 ps
     - 0 at global route
     - 0 router markers
     - not reported
   * - signoff-4, final
     - e06fe9a
     - repair on the routed database, every net routed again, GDS, own checks and the whole sign-off run (SIGNOFF OPEN)
     - -12.5
     - -52.5
     - +3.5 ps
     - not applicable
     - 0 outside the stock rules
     - 67,607 cells, 54.5%
   * - eco-2
     - this row's commit
     - repair on the routed database of signoff-4, then a route of only the changed nets and their neighbours' nets; stopped by DRT-1231 in the router's third pass
     - +15.0 in the repair's own view
     - 0 in that view
     - +5.0 ps in that view
     - not applicable
     - not finished
     - 187 cells added
   * - ir-1
     - 2f86d0e
     - grid of M7 to M9 at 10.8 um rebuilt on the final database of signoff-4, sign-off's ir check alone: VDD 1.28%, VSS 1.44%
     - not timed
     - not timed
     - not run
     - not applicable
     - not run (straps over routed wires)
     - as signoff-4
   * - parasitics-1
     - 2f86d0e
     - estimated against extracted wires on the databases of signoff-4; no flow stage run
     - -32.1 at global route, -48.7 extracted
     - -72 and -1,959
     - not compared
     - not applicable
     - not applicable
     - as signoff-4
   * - hold-1
     - 45a49a9
     - hold buffers of signoff-4 by endpoint class; no flow stage run
     - not timed
     - not timed
     - 10,590 hold buffers counted
     - not applicable
     - not applicable
     - as signoff-4
   * - signoff-5, clock trees
     - 45a49a9
     - make signoff in one piece from an empty build: clock trees and their repair
     - -31.5
     - -336
     - +4.8 ps, 7,912 hold buffers
     - not run
     - not run
     - not reported
   * - signoff-5, global route
     - 45a49a9
     - global route and its repair, clock layers M4 to M7 between tree buffers
     - +0.5
     - 0
     - met, 314 more hold buffers
     - 0
     - not run
     - 54% in the stage's report
   * - signoff-5, detailed route
     - 45a49a9
     - detailed route and the flow's report with its extraction
     - -32.4
     - -763
     - -10.2 ps
     - 0 at global route
     - 0 router markers
     - not reported
   * - signoff-5, final
     - 45a49a9, sign-off with the pending list of ce01f32
     - repair on the routed database, every net routed again, GDS, own checks and the whole sign-off run (SIGNOFF FAIL: slack, clocks)
     - -13.9
     - -27.9
     - +0.9 ps
     - not applicable
     - 0 outside the stock rules
     - 66,229 cells, 54.3%
   * - signoff-6, clock trees
     - 936b675
     - make signoff from an empty build: clock trees and their repair, descriptor macros one tree stage higher
     - -1.9
     - not reported
     - +6.9 ps, 8,509 hold buffers
     - not run
     - not run
     - not reported
   * - signoff-6, global route
     - 936b675
     - global route and its repair
     - +0.5
     - 0
     - met, 409 more hold buffers
     - 0
     - not run
     - not reported
   * - signoff-6, detailed route
     - 936b675
     - detailed route and the flow's report with its extraction
     - -46.5
     - -1,438
     - -3.2 ps
     - 0 at global route
     - 0 router markers
     - not reported
   * - signoff-6, final
     - repair stage of 6910f22, sign-off with the pending list of 3485321
     - repair on the routed database on global-route estimates, every net routed again, GDS, own checks and the whole sign-off run (SIGNOFF FAIL: clocks; open: slack)
     - -10.4
     - -48.9
     - +3.8 ps
     - not applicable
     - 0 outside the stock rules
     - 67,565 cells, 54.5%
   * - handoff-1
     - 3485321
     - make handoff on the final database of signoff-6, the LEF read-back with its failing case and the model comparison
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - as signoff-6
   * - cts-3
     - 69594e7
     - clock-tree and global-route stages alone on the placement of signoff-6, 8 threads: leaf feeds and leaf balancing on arrivals corrected by a global route; core_clk port-register deviation at global route 35.0 / 34.7 / 34.2 ps at SS / TT / FF
     - +0.44 after the global-route stage's repair
     - not reported
     - +9.7 ps, 9,107 and 827 hold buffers
     - not reported
     - not run
     - 18,888.6 um2 at global route
   * - eco-3
     - c174292 with a route of only the changed nets
     - repair on the routed database of signoff-6, then a route of only its 2,065 changed nets; stopped after over 30 minutes at 20% of the router's first pass
     - not timed
     - not timed
     - not timed
     - not applicable
     - not finished
     - 832 cells added
   * - signoff-7
     - c52b01e
     - make signoff from an empty build, stopped by hand in its clock-tree stage so that the next run would carry the threshold swap
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - signoff-8, clock trees
     - f8ab620
     - make signoff from an empty build: clock trees and their repair, leaf feeds and leaf balancing on routed-wire arrivals
     - -1.4
     - -2.1
     - +8.4 ps, 9,107 hold buffers
     - not run
     - not run
     - not reported
   * - signoff-8, global route
     - f8ab620
     - global route and its repair
     - +0.4
     - 0
     - met, 827 more hold buffers
     - 0
     - not run
     - not reported
   * - signoff-8, detailed route
     - f8ab620
     - detailed route and the flow's report with its extraction
     - -28.8
     - -945
     - -0.1 ps
     - 0 at global route
     - 0 router markers
     - not reported
   * - signoff-8, final
     - f8ab620
     - repair on the routed database with the clock wires kept, threshold swap of 8 cells, GDS, own checks and the whole sign-off run (SIGNOFF PASS)
     - +12.9
     - 0
     - +3.0 ps
     - not applicable
     - 0 outside the stock rules
     - 66,947 cells, 54.4%
   * - eco-4
     - 69594e7
     - repair on the routed database of signoff-6, then a route of every signal net and the changed clock nets, the other clock nets keeping their wires; the stock final report's extraction
     - -1.27
     - -3.31
     - not read
     - not applicable
     - route done at the first try, not checked by sign-off
     - 832 cells added
   * - vt-1
     - this row's commit
     - threshold swap on the final database of signoff-6, then the stock final report's extraction; no GDS, no sign-off
     - +17.1 (-10.4 before the swap)
     - 0
     - +3.8 ps, unchanged
     - not applicable
     - not run
     - 22 cells to SLVT, 12.61% SLVT

   * - handoff-2
     - f8ab620
     - make handoff on the final database of signoff-8, the LEF read-back with its failing case and the model comparison
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - as signoff-8
   * - signoff-9, final
     - 857f7dc
     - the release build made again from an empty build folder: every stage, own checks and the whole sign-off run (SIGNOFF PASS), then the release run at 1e803bf (SIGNOFF PASS, 29 checks); run record identical to signoff-8's
     - +12.9
     - 0
     - +3.0 ps
     - 0 at global route
     - 0 outside the stock rules
     - 66,947 cells, 10,176 hold buffers
   * - scan-2
     - 38c660a (branch scan-restitch)
     - trial: clock-tree and global-route stages on signoff-9's placement with the chains stitched again after the tree, at 4 threads; no detailed route
     - -4.70 at global route (+0.44 baseline)
     - -4.70
     - +4.39 ps at global route (+9.73 baseline)
     - not read
     - not run
     - 6,505 hold buffers at global route (9,934 baseline), 178 on scan inputs (4,393)
   * - hold-2
     - 1e803bf
     - hold buffers by class and hold slack of every endpoint at FF on five databases of signoff-9 (make flow-hold, make flow-hold-stages)
     - not applicable
     - not applicable
     - +3.0 ps final
     - not applicable
     - not applicable
     - 10,176 hold buffers
   * - handoff-3
     - 7f6c450 and 6067f94
     - make handoff on the final database of signoff-9, LEF and GDS read-back with their cases, model comparison of every port arc with its case, chip-level session with its case
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - as signoff-9
   * - hold-3
     - 4559ce5 and f61ce30
     - clock tree and global route on the placement of signoff-9, four trials side by side (chains stitched again, mem_clk later with the banks early, port gates moved, baseline) and the bounded port-gate move on the candidate
     - -1.13 at global route (candidate); +0.55 baseline
     - not read
     - +9.3 ps at global route (candidate)
     - 0, but the port-gate trial stopped with one gcell over (GRT-0116)
     - not run
     - 3,689 hold buffers at global route (candidate), 9,905 baseline
   * - signoff-10
     - f61ce30, then b64d862 from the repair stage; release run at 2c9d202
     - make signoff from a clean clone (stopped in the repair stage with GRT-0116), then again in the same clone from the repair stage; SIGNOFF PASS with 28 checks, own checks passed; release run SIGNOFF PASS with 29 checks; make handoff, its read-back and model checks with their cases
     - +5.3 at SS
     - 0
     - +6.4 ps at FF
     - 0 at global route; the repair stage's incremental route ended congested (GRT-0115)
     - clean
     - 8,307.5 um2 of standard cells, 60,712 cells, 3,873 hold buffers
   * - hold-4
     - b02b276
     - clock tree and global route on the placement of signoff-9, ``mem_clk`` setting 50 (six delay buffers, equal to the candidate) and 60 (seven)
     - -0.2 at global route (60)
     - not read
     - +9.0 ps at global route (60)
     - 0
     - not run
     - 3,002 hold buffers at global route (60), 3,689 with six delay buffers
   * - signoff-11
     - 2c9d202 (release 1.1)
     - make signoff from a clean clone with an empty build folder, 04:33 to 06:35; stopped in the repair stage, whose router the kernel ended for want of memory (a detailed route of another build ran beside it)
     - -1.13 at global route
     - not read
     - +9.76 ps at global route
     - 0 at global route
     - detailed route 691,613 um, as signoff-10; repair stage not finished
     - 3,350 hold buffers after the tree and 339 added at global route, as signoff-10
   * - signoff-12
     - 6bb8681; release run at cea2645 (release 1.1.1)
     - make signoff from a clean clone with an empty build folder, in one piece, 05:44 to 08:41; SIGNOFF PASS with 28 checks, own checks passed; release run SIGNOFF PASS with 29 checks; make handoff, its read-back and model checks with their cases
     - +7.1 at SS
     - 0
     - +7.2 ps at FF
     - 0 at global route; no GRT-0115 in the repair stage
     - clean
     - 8,255.9 um2 of standard cells, 59,997 cells, 3,166 hold buffers
   * - trace-12
     - 4f010f0 and this record's changes
     - crossing report, four-state case, shift-mode hold, port-register skew and SLVT share traced on the builds of signoff-12 and signoff-11; global placements of 4ba2cec and 936b675 built again
     - not timed
     - not timed
     - shift mode at SS: 29.08 ps in the flow's session, 26.54 ps with the clock gates passing their edge, as sign-off
     - not run
     - not run
     - SLVT 13.19% (4ba2cec) and 15.20% (936b675) at global placement
   * - eco1-1
     - a18a93c before its timing fix, on a copy of signoff-12's build
     - ECO 1 stage to GDS, then a full sign-off run of coral_cc_eco1: SIGNOFF FAIL (slack, frozen except, record); equiv, bench, faults, routing, DRC and LVS passed
     - -61.7 at SS (write-data bit 1 of the descriptor macros)
     - -291.1
     - +7.3 ps at FF
     - not reported by the incremental route
     - 0 router violations; DRC passed
     - 12 cells added, 274 nets routed again, 689,724 um of wire
   * - eco1-2
     - a18a93c with the write-data gate at the macros' pins and x2 and x4 cells, on the same copy
     - ECO 1 stage, stopped by its own check on the routed wires; the threshold-swap repair crashed (RSZ, buffer removal)
     - -37.5 through the changed nets (served-lane register dc_active_q[7])
     - not reported
     - +65.5 ps through the changed nets
     - not reported
     - 0 router violations
     - 12 cells added
   * - eco1-3
     - f0fcd5e, on the same copy
     - ECO 1 stage, taps moved off the shared nets where a chain has a net of its own; stopped by its own check after the threshold-swap repair
     - -58.5 through the changed nets before the repair, -15.1 after it (write-data bit 1 of the descriptor macros)
     - -24.5 at endpoints after the repair
     - +64.4 ps through the changed nets
     - not reported
     - 0 router violations
     - 12 cells added, 5 of them swapped or sized by the repair
   * - eco1-4
     - 4833fdb, on the same copy
     - revised ECO 1 stage to its estimate (stopped there by ``ECO1_STOP_AT``); equiv and frozen on an unrouted copy passed; patched bench, coverage, mutants and faults passed
     - +40.9 through the changed nets, on the global route's estimate (release 1.1.1's own path)
     - not reported
     - +53.9 ps through the changed nets
     - not reported
     - not routed
     - 16 cells added, 71 nets changed
   * - signoff-13
     - clean clone of ad644ea for release 1.1.1, then 7136f9a for ECO 1
     - release 1.1.1 rebuilt (SIGNOFF PASS, 27 checks, lock not applicable in the clone's folder; release run PASS, 29 checks); ECO 1 stage and SIGNOFF FAIL for coral_cc_eco1 (routing, drc, lvs, goals); after 7ec82ee and 0540263 the stage again on the same build and SIGNOFF PASS for coral_cc_eco1 (30 checks, with --record)
     - +7.1 at SS (release 1.1.1); +10.2 through the ECO's changed nets at SS after 3 threshold swaps
     - not reported
     - +7.2 ps at FF (release 1.1.1)
     - not reported by the incremental route
     - release 1.1.1 clean; the first ECO database had lost the router's patches and its GDS four wire ends; the second clean
     - 59,997 cells (release 1.1.1), 60,013 after the ECO (16 added, 299 nets routed again)
   * - signoff-14
     - clean clone of e429ff1 (release 1.2)
     - release 1.1.1 and ECO 1 in one piece: SIGNOFF PASS for coral_cc and coral_cc_eco1 with --record, release runs of both passing; hand-off of both releases' views with every check passing
     - +7.45 at SS (release 1.2); +10.2 through the ECO's changed nets at SS after 3 threshold swaps
     - not reported
     - +6.94 ps at FF (release 1.2)
     - not reported by the incremental route
     - clean (both databases)
     - 60,013 cells (16 added, 299 nets routed again, 235 existing nets with other wires, 77 of them clock nets)
   * - signoff-15
     - clean clone of 72fe01a, fast-forwarded to c911858 during the detailed route
     - release 1.1.1's flow from the mended RTL to the final database and GDS; ECO 1's stage stopped on the new netlist; own checks of the base database (reset window and scan enable passing); sign-off of the base database: SIGNOFF FAIL in slack (-3.84 ps at SS) and clocks (core_clk port-register skew 67.0 ps at SS)
     - -3.84 at SS after the threshold swap (flow's report), -27.2 after the repair stage's route
     - -9.75
     - +6.1 ps (threshold swap's figure)
     - none at global route
     - 0 router violations after the repair stage's route
     - 61,273 standard cells, 656 added by the repair stage (541 hold buffers)
   * - signoff-16
     - signoff-15's clone through the threshold swap, fast-forwarded to a79a4f9 for the closing stage, cd6cdd0 and 2e6f042 for ECO 1's stage
     - closing stage on signoff-15's database (6 leaf-balancing buffers removed, 2 cells added); sign-off of the base database: SIGNOFF PASS of coral_cc, own checks passing; ECO 1's stage stopped on setup through the changed nets in two runs (-3.9 and -224.4 ps), third run -3.8 ps (dc_active_q[0])
     - +6.19 at SS (sign-off), +10.8 before the closing stage's route
     - 0
     - +8.6 ps at FF (sign-off)
     - none
     - 0 router violations, DRC and LVS clean
     - 61,269 standard cells
   * - signoff-17
     - clone of a923334 on signoff-16's build, 7aae426 for ECO 1's stage, 740e7d1 for the record
     - ECO 1's stage on the closing stage's database (fill size bit 66's tap moved to its buffer's net); SIGNOFF PASS of coral_cc_eco1 with --record (30 checks), own checks passing; release runs and hand-off views of release 1.3
     - +0.71 at SS (sign-off); +20.8 through the changed nets after 1 threshold swap
     - 0
     - +5.1 ps at FF (sign-off)
     - none
     - 0 router violations, DRC and LVS clean
     - 61,285 standard cells (16 added, 199 nets routed again)
   * - trace-17
     - 5371b60, on signoff-17's build
     - release 1.3's figures read from the records of signoff-15 to signoff-17; hold report and a shift-mode probe on ECO 1's final database
     - not timed
     - not timed
     - 4,192 hold buffers (1,239 macro write data, 2,741 flop data, 212 scan)
     - not run
     - not run
     - not measured

The figures of cts-1 are at placement parasitics and those of route-1 at global-route parasitics, both the flow's own with propagated clocks. From route-2 on, timing reads extracted parasitics. The flow's report of route-2 and eco-1 reads the flow's own extraction once for both corners, and the sign-off runs extract afresh.

The placement-2 timing figures come from a timing run outside the flow's own report, on the database that the flow's repair step wrote for that netlist once the fence was legal. That repair step had no dont-use list, and its hold repair put in 522 fractional HB4xp67 delay cells, which the cell report flagged as outside the approved list. The flow now sets the list before that step.

After release 1.1 (commit 2c9d202), commit 46d805d corrects the comments of the ``mem_clk`` setting in ``late.mk`` and ``cts_post.tcl``, which called it the distance of the means, and the repair stage's line on its incremental global route, which counted no congested region where the router had written no report. A ``make signoff`` at a later commit therefore runs the clock-tree stage and what follows it again, with comments and a log line as the only changes; no such run was made.

signoff-11 repeated release 1.1 from a clean clone of its commit 2c9d202, to build it in one piece. Its stages through detailed routing gave the figures of signoff-10 (hold buffers after the tree and at global route, global-route setup and hold, routed wire). Its repair stage ran from 05:44, and from 06:24 the detailed route of signoff-12 ran beside it: a watcher outside the repository was to hold that route (SIGSTOP) while the repair stage ran, but its process pattern named the clone before the router's script, and the router's command line names them the other way round, so it never matched. At 06:35 the kernel ended the repair stage's router at 28.6 GB for want of memory, in the second pass of its detailed route. signoff-12's route went on. signoff-11 was not run again, so release 1.1 has still not been built in one piece.

eco1-1 and eco1-2 are trials of the ECO 1 stage on a copy of signoff-12's build folder, not clean-checkout runs; their records give the paths, the loads on the fill entry's select gates that they found, and the next fix. The ECO stage took 38 minutes in eco1-1, 30 of them in the detailed route at 8 threads (27 GB at its peak).

``make ci`` through ``.ci/run`` on a clean clone of af1d50d (ECO 1's sources, stage and own checks), with an empty HOME beside the sign-off run of eco1-1, passed in 12 minutes 51 seconds, with the ECO configuration's lock, design, bench, coverage and mutants, and on a clean clone of 0fa8240 (the trials' records, the crossing report and the new four-state case) in 12 minutes 22 seconds.

After release 1.1.1 (commit cea2645), later commits add records and documents, and make the chip-level session's judge (``make handoff-chip``) compare the shift mode too, with a shift-mode report from ``make flow-report-final`` and a case of its own. They change no script or recipe of the stages that build the final database.

scan-1 (files of commit 35be4fe) simulated a scan shift through all 16 chains of the repaired placement and passed.

``make ci`` on a clean clone of commit 204926d, with an empty HOME on 4 cores, passed in 26 minutes 39 seconds, on a clean clone of db6f9ac in 16 minutes 33 seconds, on a clean clone of 7fcf426 in 18 minutes 10 seconds, on a clean clone of d1392db in 17 minutes 12 seconds, on a clean clone of dd648f0 in 16 minutes 36 seconds, on a clean clone of e06fe9a in 14 minutes 53 seconds, on a clean clone of fb7a86d in 14 minutes 14 seconds on a clean clone of 4ba2cec in 14 minutes 52 seconds on a clean clone of a96102c in 12 minutes 20 seconds, on a clean clone of a311253 on 8 cores in 12 minutes 44 seconds, on a clean clone of 7f2837b on 6 cores in 10 minutes 44 seconds, on a clean clone of 4344f12 on 6 cores in 12 minutes 10 seconds, on a clean clone of 6067f94 on 6 cores in 10 minutes 55 seconds, on a clean clone of 46d805d (release 1.1 and the corrections after it) on 6 cores in 11 minutes 38 seconds, and through ``.ci/run`` on a clean clone of 3cc054c (release 1.1.1 and the shift-mode judge) in 14 minutes, beside the release run and hand-off of signoff-12 on the same machine; that run's global placement read an SLVT share of 15.20% and no cell outside the approved list, and its log holds no "No such file" line; and through ``.ci/run`` on a clean clone of 62e96c0 (the tree of 9afabba, whose message was reworded after the run), alone on the machine, in 9 minutes 50 seconds, again with no such line and with the same SLVT share of 15.20%; and through ``.ci/run`` with an empty HOME on a clean clone of e429ff1 (the commit of release 1.2), beside the synthesis, placement and clock-tree stages of signoff-14, in 19 minutes 4 seconds, and on a clean clone of e29d4f4 (release 1.2's records), alone on the machine, in 17 minutes 4 seconds. The global placement of the first of these runs, at 204926d, read an SLVT share of 13.08% and no cell outside the approved list, and that of 4ba2cec 13.19%. The share rose with the descriptor-unit change of 936b675 (run trace-12).

``make ci`` through ``.ci/run`` on a clean clone of c911858 (the reset-window run and the scan-enable report with their cases), with an empty HOME, pinned to 7 cores beside the placement and clock-tree stages of signoff-15, passed in 30 minutes 7 seconds. On a clean clone of f9f1b5e (signoff-15's records), alone on the machine, it passed in 28 minutes 56 seconds. On a clean clone of a405769 (the closing stage, ECO 1's stage for the new netlist and the plan), with an empty HOME, pinned to 5 cores beside the first run of ECO 1's stage and the base's own checks in signoff-16, it passed in 37 minutes 38 seconds. On a clean clone of 7aae426 (ECO 1's tap on the buffer net), with an empty HOME, pinned to 4 cores beside the sign-off of ECO 1 and its own checks in signoff-17, it passed in 30 minutes 18 seconds, and on a clean clone of d209195 (the approved-cell script's outputs keep their dates), pinned to 5 cores beside the base's release run, in 27 minutes 4 seconds. On a clean clone of ca5ea24 (release 1.3's records), pinned to 8 cores, alone on the machine, it passed in 24 minutes 22 seconds. On a clean clone of 7324523 (release 1.3's figures in the documents, record trace-17), pinned to 8 cores, alone on the machine, it passed in 24 minutes 47 seconds.
