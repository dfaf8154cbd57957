Sign-off 2: the whole sign-off run on the final database of run eco-1
=====================================================================

``signoff run signoff/coral_cc.toml -j 8 --record`` judged the final database, GDS and netlist of run eco-1, every check in both modes at SS, TT and FF, and wrote runs/signoff.csv. The project's own checks ran on the same database (``make signoff-own``, then the floorplan check again after the fix below). The run read the pending list of the earlier sessions, so its verdict was SIGNOFF FAIL: every failing check other than slack, clocks and electrical failed only because its old pending row had nothing left to hold. The pending list now holds only those three. A run of ``--only lock,slack,clocks,electrical,record`` with that list gave SIGNOFF PARTIAL, with slack, clocks and electrical open under their rows and record within 2% of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (route-2)
     - signoff-2 (eco-1)
   * - setup, SS
     - -44.7 ps, 178 endpoints, 2.88 ns in all
     - -42.3 ps, 72 endpoints, 0.98 ns in all
   * - hold, FF
     - -9.9 ps, 3 endpoints
     - met
   * - clock-pin slew, TT (limit 60 ps)
     - 79.9 ps, 4 pins
     - 68.0 ps, 3 pins
   * - pin slew over 320 ps, SS
     - 106 pins
     - 34 pins, worst 349 ps
   * - IR drop
     - 1.96%
     - 1.96%
   * - power on the workload
     - 74.8 mW
     - 74.8 mW, of which 63.2 mW in the macros, 5.3 mW clock and 1.06 mW leakage
   * - DRC, LVS, routing, antennas, grid
     - clean
     - clean
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - pass

The worst setup path of each of the 72 misses starts in DC (``dc_active_q`` 36, ``dc_handle`` 14), at ``u_miss.desc_done_q`` (13), at ``req_valid`` (5) or at AS's read pointer (4). The endpoints are the AS match registers (36), the DC sum registers (19), the request buffer's clock-gate enables (5), the descriptor macros' address pins (4) and a few replay-loop and DC registers. The worst, -42.3 ps, runs from ``req_valid`` to the enable of ``u_request.g_group[3].u_cg_entry1.u_icg``. Its gate sits 92 um north of the pin, at the far lane group, and is clocked about 175 ps ahead of the mean register arrival that the port budget counts from. The repair's rebuffering of the enable failed, and the wire from the input buffer to the first gate takes 38 ps after the second detailed route, where global route had estimated 25.

The repair did its work on the parasitics of the first route, and the second route, which it needed, moved the wires under it. The flow's own report went from -11.5 ps in the repair's view to -39.5 ps after the route.

Own checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan check, final stage, both modes
     - pass, 0 routed shapes on M1 to M4 in the keep-out; fails on the drawn-wire case (1 shape)
   * - approved-list report
     - 0 instances outside the list, SLVT 11.61% (7,739 of 66,670)
   * - scan shift simulation
     - pass, 16 chains, 7,993 flops; fails on the netlist with the first scan input tied
   * - four-state simulation
     - pass after 675 cycles; fails on the copy whose ready register has no reset

The floorplan check's final stage stopped at first with a Tcl error on the routed wires (``odb::dbWireDecoder_getRect`` wrong number of arguments), which the case harness had taken as the failure it expected. The wire reader now counts a patch by the point that it hangs on, and the harness requires a failing item, not only a failing exit.
