Sign-off 4: one make signoff from an empty build
=================================================

This run took commit e06fe9a from a clean clone with an empty build folder through ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in one piece, from 16:42 to 19:32 (2 h 50 min). The make exited 0: the project's own checks passed, and ``signoff run`` gave SIGNOFF OPEN. Commit e06fe9a differs from the flow of run signoff-3 in the clock-tree hook only (late clock gates move up the tree, run cts-2). The clone sat beside the locked limits, so the lock check ran and passed.

An earlier start at commit d3e1cc5 (15:19) did not finish. Its detailed route was killed at 16:27 by the kernel for lack of memory, when a trial of the repair stage (23 GB) ran beside the router (27 GB) on the 47 GB machine. That trial was stopped and has no result. Nothing else ran beside this run but ``make ci`` on 4 cores (a few GB) and small timing reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - signoff-3
   * - synthesis
     - 1 min 32 s (Yosys), chip area 16,479 um2 as in signoff-3
     - 2 min 8 s
   * - floorplan
     - die 155.88 x 233.82 um at 48%
     - the same
   * - clock trees, before their repair
     - setup -119.4 ps; leaf balancing delayed 449, 299 and 130 leaf nets; 4 late clock gates moved up one stage each (collector lane 15, DC compare of lane group 2, replay-loop warp gates of groups 2 and 3), 2 buffers removed; mean register arrival at slow 352.7 ps (core_clk), 319.4 ps (mem_clk, after 4 delay buffers)
     - the same without the gate moves; mean 353.7 ps
   * - clock trees, after their repair (8 min 49 s)
     - setup -22.0 ps, TNS -219 ps; hold +8.35 ps with 9,542 hold buffers
     - -22.0 ps, TNS -222 ps; 9,521 hold buffers
   * - global route and its repair (12 min 16 s)
     - 0 overflow, 817,270 um; setup +0.2 ps after the repair; 828 hold misses (worst -16.6 ps at a bank macro's write data), mended with 902 hold buffers
     - 0 overflow, 818,973 um; setup -5.0 ps; 33 hold buffers
   * - detailed route, 14 threads
     - 46 min, 0 router markers, 695,806 um
     - 51 min, 0 router markers, 695,622 um
   * - flow's report on the routed database
     - setup -48.7 ps, TNS -1,959 ps; hold -1.9 ps; 35 pins over the slew limit
     - setup -39.7 ps, TNS -735 ps; hold -10.0 ps; 20 pins
   * - repair stage, its own view before the second route
     - slew repair put 39 buffers on 39 nets; setup +15.0 ps (its target); 146 hold buffers; 187 cells added, 937 nets changed
     - setup +5.9 ps; 48 hold buffers; 88 cells added
   * - repair stage, second route (every net)
     - 40.5 min, 0 router markers, 695,269 um; the stage with its report and GDS took 49 min
     - 53 min
   * - flow's report on the final database
     - setup -12.5 ps, TNS -52.5 ps; 0 pins over the slew limit
     - setup -13.6 ps, TNS -54.6 ps

Routing took 49 ps between global route (+0.2 ps) and the first extracted report (-48.7 ps), and the second route of every net took 27 ps of the 15 ps margin that the repair stage had won, as in signoff-3 (35 ps and 20 ps). The worst path of the routed database runs from ``u_address.read_ptr`` through a 59-load buffer whose wire reaches the next buffer at 210 ps of slew, into ``u_replay_loop/leader_line[8]``.

Sign-off
--------

::

   SIGNOFF OPEN coral_cc (not signed off): 25 passed; open: ir, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - signoff-3
     - signoff-4
   * - setup, SS
     - -13.6 ps, 14 of 16,950 endpoints, 54.6 ps in all
     - -12.5 ps, 7 of 16,950 endpoints, 52.5 ps in all
   * - hold
     - met, +3.3 ps
     - met, +3.5 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 52.3 ps
     - 52.8 ps, 0 of 8,005 pins over
   * - port-register skew, core_clk (limit 45.5 ps)
     - SS 51.7 ps (32 registers of collector lane 15); TT 34.8 ps; FF 25.0 ps
     - SS 47.4 ps (1 register); TT 46.3 ps (5); FF 50.9 ps (6)
   * - IR drop (limit 2%)
     - VDD 1.99%, VSS 2.02%
     - VDD 2.002% (14.0 mV), VSS 2.03% (14.2 mV)
   * - power on the workload
     - 74.5 mW
     - 74.5 mW, of which 63.2 mW in the macros, 5.0 mW clock and 1.07 mW leakage
   * - DRC, LVS, routing, grid, electrical
     - clean; electrical failed on an empty pending row
     - clean; electrical passes
   * - gatesim, equiv, rtl, structure, crossings, bench, coverage, mutants
     - pass
     - pass; coverage 100% of 346 lines and 198 branches, mutants 28 of 30 and 18 of 20

The 7 setup misses at SS all start at ``u_desc.dc_handle[1]``:

::

   -12.5 ps  u_desc.g_group[3].compare_sum[95]/D
   -12.0 ps  u_desc.dc_active_q[15]/D
   -10.2 ps  u_desc.g_group[3].compare_sum[27]/D, compare_sum[28]/D
    -3.3 ps  u_desc.g_group[3].compare_sum[25]/D, compare_sum[22]/D, compare_sum[29]/D

The AS match registers, the worst endpoints of signoff-3, now pass.

Port-register skew: the move of lane 15's gate worked there. Its register ``data_q[6]`` arrives at 376.2 ps at SS against 406.5 ps in signoff-3, 22 ps after the mean. But two other port registers now arrive about 36 ps later than in signoff-3, at every corner:

::

   register                        SS signoff-3  SS signoff-4  TT signoff-3  TT signoff-4
   u_core_reset_sync.u_release     364.4 ps      401.5 ps      274.4 ps      307.9 ps
   u_request.low1[4]               356.7 ps      392.2 ps      275.5 ps      308.4 ps

Neither sits behind a gate that moved. The cause has not been traced. The reset synchronizer's register hangs on the ungated register tree, which no gate move touched: its leaf buffer ``clkbuf_leaf_36_core_clk_regs`` at (9.7, 122.0) is fed from ``clkbuf_4_8__f_core_clk_regs`` at (62.5, 128.5), 53 um away, and then passes a leaf-balancing buffer. A timing read of the reset synchronizer's clock path at SS, on each run's final database with sign-off's parasitics, puts the whole difference in one wire. The buffers sit at the same places in both runs:

::

   clkbuf_4_8__f_core_clk_regs/Y -> clkbuf_leaf_36_core_clk_regs/A   signoff-3   signoff-4
   wire delay                                                         38.9 ps     61.1 ps
   slew at the leaf buffer                                           140.6 ps    190.8 ps
   register clock pin (this read)                                    388.7 ps    428.2 ps

The level-4 buffer drives 16 loads (45 fF), one of them this leaf buffer 53 um away. In both runs the net is routed mostly on M4 and M5 (about 175 um in all), and why the branch is slower in signoff-4 has not been traced. A branch that long at the slow corner leaves the port-register skew to the router, so the next step is to buffer long branches of the tree, not to move more gates. Global route also put in 902 hold buffers against 33 in signoff-3, for 828 hold misses whose worst (-16.6 ps) was at a bank macro's write data. Their cause has not been traced either.

IR drop: both rails are now just over 2%. The worst nodes lie in the 15 um channel between the bank macros of the west and east columns (x 59 to 74 um), which carry most of the block's 63 mW of macro power beside them.

Own checks on the final database (``make signoff-own``, within the run): all pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan check, final stage, both modes
     - pass; fails on the drawn-wire case
   * - approved-list report
     - 0 instances outside the list, SLVT 13.02% (8,803 of 67,607: RVT 41,432, LVT 17,372)
   * - scan shift simulation
     - pass, 16 chains, 7,997 flops; fails on the netlist with the first scan input tied
   * - four-state simulation
     - pass after 675 cycles; fails on the copy whose ready register has no reset

The layout picture (runs/final.png, ``make flow-picture-final``) was made from the same build after the verdict. ``make handoff`` then wrote its eight views (GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDC of each mode) from the final database of this run in 4 min 8 s. Each Liberty view comes from a session with only its own corner loaded.
