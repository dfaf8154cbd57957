Sign-off 3: make signoff on the RTL changed after freeze
=========================================================

This run took the RTL of commit 150d022 and the flow of commit d1392db from a clean clone with an empty build folder through ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``. It is not one uninterrupted run. Make was started three times in the same build folder, and each start redid only the stages whose inputs had changed:

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what ran
     - wall time
     - end
   * - 1
     - d1392db
     - cell list, synthesis, floorplan, placement, clock trees, global and detailed route, the flow's final report, then the repair stage with its full second route (clean)
     - 2 h 32 min
     - stopped: the repair stage copied ``base/6_final.sdc``, which only the stock finish target makes and a clean build therefore lacks. The copy now comes from ``5_route.sdc``.
   * - 2
     - ade1eb3
     - the repair stage again, routing only the 415 nets it had changed
     - 29 min
     - stopped: DRT-1231 on ``u_address.g_group[3].dword1[3]$_DFF_P_/D``, a pin that the repair had not touched, in the router's third pass. The retry then failed to find the instance from the escaped name.
   * - 3
     - dd648f0
     - the repair stage with every net routed again (``ECO_ROUTE_TRIES`` 0), its final report and GDS, the project's own checks and ``signoff run`` with every check
     - 1 h 41 min
     - verdict SIGNOFF FAIL, listed below

The stages that the first start ran have the same inputs in all three commits. The figures below are from the stage logs of that build.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - before (runs cts-1, route-2, eco-1, signoff-2)
   * - synthesis
     - 52,678 cells besides the seven macros (sign-off's count), with the five copies of the descriptor fill strobe
     - 52,442 cells (sign-off's count)
   * - floorplan
     - die 155.88 x 233.82 um, from the synthesized area at 48%
     - 155.70 x 233.55 um
   * - clock trees, before their repair
     - setup -119.4 ps, worst from ``u_request.read_ptr`` to the enable of ``u_desc.g_group[1].u_cg_read``; leaf balancing delayed 449, 299 and 130 leaf nets in its three rounds; mean register arrival at SS 353.7 ps on core_clk, mem_clk 222.6 ps and 319.4 ps after four delay buffers
     - not recorded in this form
   * - clock trees, after their repair
     - setup -22.0 ps, TNS -222 ps; hold +8.35 ps with 9,521 hold buffers
     - setup -68.3 ps, TNS -1,621 ps; 8,922 hold buffers
   * - global route and its repair
     - 0 overflow, 818,973 um; setup -5.0 ps, TNS -12.3 ps; 33 more hold buffers
     - 0 overflow, 812,183 um; setup -14.5 ps (route-1)
   * - detailed route, 14 threads
     - 51 min, 0 router markers, 695,622 um
     - 49 min, 0 router markers
   * - flow's report on the routed database
     - setup -39.7 ps, TNS -735 ps, 76 endpoints; hold -10.0 ps, 7 endpoints; 20 pins over the slew limit
     - setup -44.7 ps, TNS -2,862 ps, 177 endpoints; 106 pins over the slew limit
   * - repair stage, its own view before the second route
     - no register clock pin over 70 ps at SS, so no clock driver was sized; 39 slew misses repaired with 15% margin; setup +5.9 ps against the 15 ps target; 48 hold buffers; 88 cells added
     - -11.5 ps, 69 cells added
   * - repair stage, second route (every net)
     - 53 min, 0 router markers
     - 46 min, 0 router markers
   * - flow's report on the final database
     - setup -13.6 ps, TNS -54.6 ps, 14 endpoints; hold +0.8 ps; 0 pins over the slew limit
     - setup -39.5 ps

Routing cost the design 35 ps between global route (-5.0 ps) and the first extracted report (-39.7 ps), which the repair on the routed database won back in part.

Sign-off
--------

``signoff run`` judged the final database, GDS and netlist with every check in both modes at SS, TT and FF, and wrote runs/signoff.csv (``--record``). It ran in the clean clone, which has no locked limits beside it, so its lock check was not applicable there; the lock check passes in the project's own tree. Its verdict:

::

   SIGNOFF FAIL coral_cc (not signed off): 23 passed; failed: ir, electrical; open: slack, clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

electrical failed only because its pending row had nothing left to hold. ir is a new miss. The pending list now holds slack, clocks and ir.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (eco-1)
     - signoff-3
   * - setup, SS
     - -42.3 ps, 72 endpoints, 0.98 ns in all
     - -13.6 ps, 14 of 16,950 endpoints, 54.6 ps in all
   * - hold
     - met
     - met, +3.3 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 68.0 ps, 3 pins
     - 52.3 ps, 0 pins over
   * - port-register skew, core_clk at SS (limit 45.5 ps)
     - 22.5 ps
     - 51.7 ps, 32 of 2,077 port registers over; 34.8 ps at TT and 25.0 ps at FF
   * - pin slew over 320 ps, SS
     - 34 pins, worst 349 ps
     - 0 pins, worst 302.9 ps
   * - IR drop (limit 2%)
     - 1.96% on both rails
     - VDD 1.99%, VSS 2.02% (14.1 mV at a core_clk leaf buffer at (71.4, 108.0))
   * - power on the workload
     - 74.8 mW
     - 74.5 mW, of which 63.2 mW in the macros, 5.0 mW clock and 1.06 mW leakage
   * - DRC, LVS, routing, grid
     - clean
     - clean, 34,820 markers of the stock rules
   * - gatesim, equiv, rtl, structure, crossings, bench, coverage, mutants
     - pass
     - pass; coverage 100% of 346 lines and 198 branches, mutants 28 of 30 and 18 of 20

The 14 setup misses at SS, grouped by endpoint and startpoint (from the check's path table):

::

   -13.6 ps   2  u_address.g_group[*].match0[*]/D      from u_desc.dc_active_q[*]/QN
   -11.7 ps   2  u_address.g_group[*].match1[*]/D      from u_desc.dc_active_q[*]/QN
    -6.7 ps   9  u_desc.g_group[*].compare_sum[*]/D    from u_desc_ram1.u_macro/rd_out[*]
    -2.8 ps   1  u_desc.dc_active_q[*]/D               from u_desc.dc_handle[*]/QN

The misses of signoff-2 from ``req_valid`` to the request buffer's gate enables and from ``u_miss.desc_done_q`` are gone. The AS match path is 21 ps shorter than in signoff-2 but still misses. The port-register skew miss is new. Its worst register, ``u_collector.g_lane[15].data_q[6]``, arrives 51.7 ps after the mean at SS. The leaf balancing, which now splits the registers of a spread leaf net, has not been read for this register yet. The IR miss on VSS is 0.02 points over, at about the same power as before.

Own checks on the final database (``make signoff-own``): all pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan check, final stage, both modes
     - pass; fails on the drawn-wire case (1 shape on M1 to M4 in the keep-out)
   * - approved-list report
     - 0 instances outside the list, SLVT 12.91% (8,695 of 67,336: RVT 41,238, LVT 17,403)
   * - scan shift simulation
     - pass, 16 chains, 7,997 flops; fails on the netlist with the first scan input tied
   * - four-state simulation
     - pass after 675 cycles; fails on the copy whose ready register has no reset

The flow's own report on the final database (``make flow-report-final``) and the layout picture (runs/final.png, ``make flow-picture-final``) were made from the same build after the verdict.

A run of ``signoff run signoff/coral_cc.toml --only lock,slack,clocks,electrical,ir,record`` in the project's tree, on the same build and with the new pending list, gave:

::

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  clocks       15 of 16 items passed
   PASS  record       4 of 4 items passed
   SIGNOFF PARTIAL coral_cc (not signed off): 3 passed; open: ir, slack, clocks

``make handoff`` then wrote its eight views (GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDC of each mode) from the final database of this run.
