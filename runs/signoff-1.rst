Sign-off 1: the whole sign-off run on the routed database of run route-2
========================================================================

``signoff run signoff/coral_cc.toml -j 8`` judged the routed database, its GDS and netlist of run route-2, every check in both modes at SS, TT and FF. It took 25 minutes. The verdict was SIGNOFF FAIL, but every failing check other than slack, clocks, electrical and record failed only because its pending row no longer had anything to hold: the check itself passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim, equiv, rtl, structure, crossings
     - pass (``rtl`` proves 26,587 of 26,589 compare points and runs 20,000 random cycles on the other two)
   * - placement, macros, grid, routing, antenna
     - pass, no router marker
   * - drc, lvs
     - pass, 0 markers outside the 15 rules that stock blocks break (33,747 markers there), on 77 of 384 windows
   * - power
     - 74.8 mW on the workload, of which 63.2 mW in the macros, 5.3 mW clock and 1.06 mW leakage
   * - ir
     - 1.96% (13.7 mV) worst drop, fed at the seven M9 pin shapes of each rail
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -44.7 ps at SS (178 of 16,942 endpoints, 2.88 ns in all); hold -9.9 ps at FF (3 endpoints, the data banks' write-data pins from ``u_mem_port.low_q``); TT setup +73.4 ps
   * - clocks
     - clock-pin slew 79.9 ps at TT on 4 of 8,001 pins (limit 60), all behind one leaf-balancing buffer (``leaf_delay_122``, BUFx4, 7 pins); port skew 35.2 ps and clock skew 63.7 ps pass
   * - electrical
     - 106 pins over the 320 ps slew limit at SS, 32 at TT, on about 15 high-fanout nets
   * - record
     - no row in runs/signoff.csv yet

Mean register arrival at SS was 349 ps on ``core_clk`` and 307 ps on ``mem_clk``, 42 ps apart. The crossing paths between the clocks are timed with that and pass. The same slew and setup figures came out of the flow's own final report, so the flow's extraction and sign-off's agree on this block.
