Coral-CC releases
=================

A release of ``coral_cc`` is a commit whose flow built a final database that signed off, together with the run that built it. Each release stays buildable from its own commit. The records of the runs named below give their stages, reports and what was not done.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - build
   * - 1.0
     - f8ab620
     - run signoff-8, made again in run signoff-9
   * - 1.0.1
     - 6067f94
     - the build of run signoff-9, hand-off views from run handoff-3
   * - 1.1
     - 2c9d202
     - run signoff-10, in two pieces
   * - 1.1.1
     - cea2645
     - run signoff-12, in one piece from commit 6bb8681
   * - 1.2
     - e429ff1
     - run signoff-14, in one piece from that commit, ECO 1 on release 1.1.1's database
   * - 1.3
     - 740e7d1
     - runs signoff-15 (the mended RTL to the threshold swap), signoff-16 (the closing stage) and signoff-17 (ECO 1), in one clone

Release 1.0
-----------

Release 1.0 is commit f8ab620. One ``make signoff`` from a clean clone of that commit with an empty build folder (run signoff-8) gave SIGNOFF PASS with all 28 applicable checks and every own check passing, and ``signoff run signoff/coral_cc.toml --release`` on the same build gave SIGNOFF PASS with 29 checks. The machine that held that build was replaced, and run signoff-9 made the final database again from commit 857f7dc, whose flow, constraints and sign-off configuration are those of f8ab620. Its record is identical to signoff-8's. Release 1.0's figures are in runs signoff-8 and signoff-9.

The outline is frozen at 155.88 x 233.82 um (36,448 um2, within the specification's 36,450). RTL freeze is declared at commit 36ce995. After it, an RTL change needs a reason from a report, a review or a failing test. Two changes came after it. Commit 150d022 answered the three worst setup misses of run signoff-2. The request buffer's clock-gate enables come from registers rather than from ``req_valid``, AS finds the first active lane's line with a tree of two-way selects, and the descriptor fill strobe has a registered copy for each DC lane group. Commits cd83157 and 936b675 answered the seven setup misses of signoff-4, all from one ``dc_handle[1]``, by giving each DC lane group its own copy of the fill-entry select.

``make signoff`` rebuilds everything from a clean checkout to the GDS, then runs the project's own checks and ``signoff run signoff/coral_cc.toml`` with every check, both modes and every corner. The own checks are the floorplan and scan check on the final database with its failing case, the approved-list and SLVT report, the scan shift simulation through all 16 chains with its failing case, the four-state reset simulation with its failing case, and the clock reports after the tree, after global route and on the final database. In run signoff-8 it ran in one piece from an empty build folder to the verdict in 3 h 7 min.

.. list-table::
   :header-rows: 1

   * - step (run signoff-8)
     - time
   * - detailed routing, 14 threads
     - 43 min, and 6.5 min held while a trial routed beside it
   * - repair stage with its second route
     - about 55 min
   * - threshold swap and its reports
     - about 15 min
   * - own checks and sign-off run, 8 jobs
     - about 30 min

The build needs about 28 GB of memory while it routes, so nothing large should run beside it. An earlier start was killed for lack of memory when a trial ran beside its router. Because it takes hours, CI does not run it.

Release 1.0.1
-------------

Release 1.0.1 is commit 6067f94. It keeps the build of release 1.0 as run signoff-9 made it again, and adds only hand-off fixes and the flow report's read order to commit 1e803bf, at which the release run on that build gave SIGNOFF PASS with 29 checks (run signoff-9). The hand-off views were written from it in run handoff-3. The timing model became a pair of Liberty files a corner, the second for hold checks. In that run every port arc of both corners agreed with the database within 0.05 ps, where release 1.0's comparison had found differences of up to 76 ps (run handoff-2). The LEF abstract leaves the monitor's keep-out open on M1 to M4.

The hold-buffer work of the next releases starts from this build. Run hold-2 counts its hold buffers by endpoint class and measures what each stage after the clock tree takes from hold.

Release 1.1
-----------

Release 1.1 is commit 2c9d202, built by run signoff-10. Against release 1.0.1, and so in release 1.1.1 too:

- Scan chains are stitched again after the clock tree, in tree order of the clock nets, so that most links join flops of one clock net. Scan-input hold buffers fell from 4,563 to 180 (179 in release 1.1.1).
- The ``mem_clk`` tree is delayed at its root by the difference of the two clocks' mean register arrivals plus a setting at SS (30 ps in release 1.1), and the four banks take their clock one tree stage early.
- Clock nets between tree buffers route on M5 to M7, which kept the routed clock arrivals near the tree's estimate (runs scan-2 and hold-3).
- The repair stage and the threshold swap read the parasitics before the constraints, and the repair stage's incremental global route may end congested.

The fixes were judged at the clock tree and global route in runs scan-2 and hold-3. Release 1.1's figures are in run signoff-10.

Run signoff-10 built release 1.1 in two pieces in one clone, through detailed routing at f61ce30 and then from the repair stage at b64d862. Its repeat in one piece from a clean checkout, run signoff-11, matched signoff-10 through detailed routing and was ended in the repair stage for want of memory. Release 1.1 itself has therefore still not been built in one piece.

Release 1.1.1
-------------

Release 1.1.1 is commit cea2645, which holds the flow of run signoff-12's build and the run record that it wrote. Later commits add records, documents and own checks that read the build but do not change it (run table). It removes hold buffers at their causes, class by class, keeps every target of release 1.0 signed off, and meets the aim of 3,300 hold buffers or fewer.

Against release 1.1, the ``mem_clk`` tree is delayed at its root by the difference of the two clocks' mean register arrivals plus 60 ps at SS instead of 30. That takes seven delay buffers instead of six, which put its mean 49.3 ps after ``core_clk``'s after the tree and 48.4 ps after it at sign-off's SS. Trial hold-4 judged the later ``mem_clk`` at the clock tree and global route. The fill data into the banks' write-data pins took 733 hold buffers, against 1,488 in release 1.1 and 3,434 in release 1.0, and the block's worst setup moved to the descriptor unit's paths from the memory port's beat registers, +7.1 ps at SS (run signoff-12).

The build is run signoff-12. One ``make signoff`` from a clean clone of commit 6bb8681 with an empty build folder ran in one piece from synthesis to SIGNOFF PASS, with all 28 applicable checks and every own check passing. The release commit adds only the run's renewed ``runs/signoff.csv``. ``signoff run signoff/coral_cc.toml --release`` on the same build, in the clone at the release commit, gave SIGNOFF PASS with 29 checks and the run record within its bounds, and the hand-off views were written from it and read back. At the release nothing was open and the pending list was empty. ``coral_cc`` is one flat hardened level with no partitions, so there is no hierarchy to time flat.

The hold buffers fell from 10,176 in release 1.0 to 3,873 in release 1.1 and 3,166 in release 1.1.1, the standard cells from 66,947 to 59,997 and their area from 8,749.0 to 8,255.9 um2. The flops behind input ports keep 1,957 buffers after three attempts. The port budgets count from a reference register at the clock's mean on the register tree, while the request registers hang on the gate tree, so the early and late derates on the two clock paths get no credit. Every move of the port registers handed their hold need to the registers behind them (run hold-3).

The bench figures are the sign-off tool's (run signoff-12). The bench's 16 items pass, coverage is 100% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20, with the same four survivors (9, 10, 97 and 104) as before.

Releases 1.1 and 1.1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are from run signoff-9 (identical record to signoff-8), release 1.1's from signoff-10 and release 1.1.1's from signoff-12. Hold buffers are counted at the endpoint of the worst hold path through each, at FF (``scripts/hold_report.tcl``). Runs signoff-10 and signoff-12 give the reason for each figure that got worse.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - hold buffers, final: macro write data / flop data / scan input
     - 3,434 / 2,179 / 4,563
     - 1,488 / 2,205 / 180
     - 733 / 2,254 / 179
   * - hold buffers, all
     - 10,176
     - 3,873
     - 3,166
   * - standard cells, standard-cell area
     - 66,947, 8,749.0 um2
     - 60,712, 8,307.5 um2
     - 59,997, 8,255.9 um2
   * - workload power, leakage at TT (estimates)
     - 74.96 mW, 1.061 mW
     - 74.85 mW, 1.061 mW
     - 74.83 mW, 1.062 mW
   * - setup at SS, hold at FF
     - +12.9 ps, +3.0 ps
     - +5.3 ps, +6.4 ps
     - +7.1 ps, +7.2 ps
   * - ``core_clk`` port-register skew, SS / TT / FF
     - 31.8 / 29.7 / 29.2 ps
     - 32.6 / 21.8 / 17.8 ps
     - 27.9 / 25.9 / 24.6 ps
   * - clock insertion at SS, ``core_clk`` / ``mem_clk``
     - 344.1 / 306.9 ps
     - 335.4 / 353.9 ps
     - 332.3 / 380.6 ps
   * - clock-pin slew at TT
     - 52.6 ps
     - 56.4 ps
     - 53.1 ps
   * - IR drop, VDD / VSS
     - 0.97% / 1.09%
     - 0.97% / 1.09%
     - 0.96% / 1.09%
   * - SLVT share
     - 12.67%
     - 13.95%
     - 14.18%
   * - cells outside the approved list
     - 0
     - 0
     - 0
   * - scan chain lengths
     - 531 or 532 (``core_clk``), 279 and 280 (``mem_clk``)
     - the same
     - the same

Release 1.2
-----------

Release 1.2 is commit e429ff1. ECO 1 changes the final database of release 1.1.1 so that a load through a null descriptor, a valid table entry whose size is under 4 bytes, is refused (Coral-CC interface, Errors, check 4). Coral-CC design plan, ECO 1: null descriptors, describes the change. Run signoff-13 built release 1.1.1 again and brought the revised ECO to SIGNOFF PASS after its stage ran a second time on that build with two fixes.

Run signoff-14 made release 1.2 in one piece: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` from a clean clone of e429ff1 beside the locked limits, with an empty build folder and an empty HOME, built release 1.1.1's database, applied ECO 1 and ran the own checks of both databases and both sign-off configurations, each at SIGNOFF PASS with frozen passing for ``coral_cc_eco1``. The release runs of both configurations passed on that build, and ``make handoff`` (release 1.1.1) and ``make eco1-handoff`` (release 1.2) wrote the views and passed every check and case. The ECO adds 16 cells, removes, moves and resizes none, and 299 nets were routed again. Its figures against release 1.1.1, and what its route changed beyond the new nets, are in run signoff-14.

Release 1.3
-----------

Release 1.3 is commit 740e7d1, which holds the flow of its build and the run record that its release runs read. Against release 1.2:

- When ``mem_rst_n`` falls at or just before the edge that offers a fill's last beat, the fill either completes with all 512 bits of the line or is requested again once the memory side has left reset. The memory side hands a fill to the core side two ``mem_clk`` edges after its last beat, when the domain's synchronous reset, the pin as sampled at the beat's edge, would clear it if the pin was low there (Coral-CC design plan, Resets). A load that misses is answered four ``core_clk`` cycles later, and the bench's miss-heavy workload run takes 112,235 core cycles against 98,259 (runs signoff-17 and signoff-14).
- The shift-mode constraints leave ``scan_en`` free, so that it is timed against its 4 ns input budget to every SE pin and clock-gate test enable, setup and hold, at every corner.
- The base layout was built from the mended RTL (run signoff-15) and finished by a new closing stage (run signoff-16), which removes the leaf-balancing buffers behind port registers that arrive more than 40 ps after their clock's mean and repairs setup and hold on the changed nets. ECO 1 was made again on that layout (run signoff-17).

The build ran in one clone in three runs: signoff-15 from a clean clone of 72fe01a, fast-forwarded to c911858, through the threshold swap; signoff-16's closing stage at a79a4f9; signoff-17's ECO stage at 7aae426. Between each stage's commit and 740e7d1, ``git diff`` touches no script or setting from which that stage or an earlier one builds its database; the threshold swap no longer streams a GDS, which the closing stage now does. ``signoff run signoff/coral_cc.toml`` on the closing stage's database gave SIGNOFF PASS with 28 checks (signoff-16), and ``signoff run signoff/coral_cc_eco1.toml`` on ECO 1's database SIGNOFF PASS with 30 checks, frozen and the ECO's goals passing (signoff-17). The own checks of both databases passed. Release 1.3 has not been built in one piece from a clean checkout, and its setup keeps 0.7 ps at SS (README, Open). At 740e7d1, on the same build, ``signoff run --release`` gave SIGNOFF PASS for ``coral_cc_eco1`` with 31 checks and for ``coral_cc`` with 29, each with its record within bounds, and ``make eco1-handoff`` wrote the release's views and passed every check and case (run signoff-17). At the release nothing was open and the pending list was empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-14)
     - release 1.3 (signoff-17)
   * - setup at SS, hold at FF
     - +7.5 ps, +6.9 ps
     - +0.7 ps, +5.1 ps
   * - ``core_clk`` port-register skew, SS / TT / FF
     - 24.8 / 23.4 / 22.5 ps
     - 35.1 / 27.7 / 24.3 ps
   * - ``scan_en`` in shift, setup at SS / hold at FF
     - not timed (held at 1 by case analysis)
     - +3,142.5 ps / +11.9 ps
   * - standard cells, standard-cell area
     - 60,013, 8,257.7 um2
     - 61,285, 8,357.0 um2
   * - hold buffers in the final netlist
     - 3,166 (release 1.1.1's netlist, signoff-12)
     - 4,192 (trace-17)
   * - cells after synthesis (ECO's patched RTL)
     - 52,577
     - 52,113
   * - workload power at TT (estimate), IR drop VDD / VSS
     - 74.89 mW, 0.96% / 1.09%
     - 74.41 mW, 1.17% / 1.10%
   * - workload power at TT in the macros, the clock tree and leakage (estimates)
     - not recorded
     - 63.1 mW, 5.2 mW, 1.06 mW
   * - mean clock arrival at SS, ``core_clk`` / ``mem_clk``
     - not recorded (release 1.1.1's tree, 332.3 / 380.6 ps in signoff-12)
     - 351.5 / 384.8 ps
   * - scan chain lengths
     - 531 or 532 (``core_clk``), 279 and 280 (``mem_clk``), 7,997 flops
     - 531 or 532 (``core_clk``), 280 and 281 (``mem_clk``), 7,999 flops
   * - SLVT share
     - 14.19%
     - 13.50%
   * - nets routed again by ECO 1
     - 299
     - 199
   * - workload run, core cycles
     - 98,259
     - 112,235

