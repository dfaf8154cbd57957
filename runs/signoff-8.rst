Sign-off 8: leaf feeds, clock wires kept through the second route, threshold swap
=================================================================================

This run started ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` from a clean clone of commit f8ab620 with an empty build folder at 04:32 and ended at 07:39 with SIGNOFF PASS and every own check passing (3 h 7 min). The clone was not moved during the run. Its detailed route was held for 6.5 minutes (05:09 to 05:16) while trial eco-4 finished routing beside it, so that the two routers did not share the memory. The hand-off views were written from its final database while its own checks ran (run handoff-2).

Against signoff-6 the run has three changes: leaf feeds and leaf balancing on routed-wire arrivals in the clock-tree stage (trial cts-3), the clock wires kept through the repair stage's second route (trial eco-4), and the threshold swap after the repair stage (trial vt-1).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-8
     - signoff-6
   * - synthesis
     - 1 min 21 s, 52,754 cells
     - 1 min 4 s, 52,754 cells
   * - clock trees, after their repair (10 min 49 s)
     - 76 feed buffers, 7 late gates moved; setup -1.4 ps, hold +8.4 ps with 9,107 hold buffers
     - 3 late gates; -1.9 ps, +6.9 ps with 8,509
   * - global route and its repair (11 min 46 s)
     - 0 overflow; 827 hold buffers; +0.44 ps; port-register deviation 35.0 / 34.7 / 34.2 ps at SS / TT / FF
     - 0 overflow; 409; +0.48 ps; 61.2 / 68.8 / 74.4 ps
   * - detailed route, 14 threads
     - 49 min 41 s with the 6.5 minute hold, 0 router markers, 686,858 um, 27.9 GB
     - 36 min, 687,045 um, 28.1 GB
   * - flow's report on the routed database
     - setup -28.8 ps, TNS -945 ps; hold -0.1 ps; port-register deviation 32.4 / 31.2 / 30.9 ps
     - -46.5 ps, TNS -1,438 ps; -3.2 ps
   * - repair stage, its own view
     - 31 slew buffers, 225 cells resized, 18 buffers, 139 hold buffers; setup +22.8 ps, hold +10.0 ps; 973 changed nets, 2,107 clock nets kept their wires, route done at the first try
     - +35.1 ps with every net routed again
   * - flow's report after the repair stage
     - setup -9.25 ps, TNS -18.1 ps
     - -10.4 ps, TNS -48.9 ps (final)
   * - threshold swap
     - 8 cells to SLVT on 4 paths; setup +12.9 ps, hold +8.0 ps unchanged; flow's report after its extraction +12.86 ps
     - not in the flow

The repair reached +22.8 ps against its 35 ps target. The second route of the signal nets then took 32 ps, against 45 ps in signoff-6 where the clock nets were routed again too.

Sign-off
--------

::

   SIGNOFF PASS coral_cc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, signoff exit 0

.. list-table::
   :header-rows: 1

   * - check
     - signoff-6
     - signoff-8
   * - setup, SS
     - -10.4 ps, 10 endpoints
     - +12.9 ps; +133.1 ps at TT, +168.4 ps at FF
   * - hold, worst corner
     - +3.8 ps at FF
     - +3.0 ps at FF, +9.2 ps at TT, +12.3 ps at SS
   * - port-register skew of ``core_clk`` (limit 45.5 ps)
     - SS 52.4, TT 58.5, FF 63.4 ps
     - SS 31.8, TT 29.7, FF 29.2 ps, 0 of 2,084 over; ``mem_clk`` 11.1 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 57.8 ps
     - 52.6 ps, 0 of 8,005 pins over
   * - static IR drop (limit 2%)
     - VDD 1.16%, VSS 1.29%
     - VDD 0.97% (6.8 mV), VSS 1.09% (7.6 mV); power 75.0 mW on the workload, 63.2 mW of it in the macros (estimate, typical-only macro views)
   * - cells
     - 67,565, SLVT 12.54%
     - 66,947, SLVT 12.67%, 0 outside the approved list (``runs/cells-8.txt``)
   * - DRC, LVS, routing
     - pass
     - pass: 0 markers outside the stock blocks' rules, LVS traced to every pin, 0 router markers

The own checks passed: the floorplan and scan check on the final database with its failing case, the approved-list report, the scan shift through all 16 chains with its failing case, the four-state reset simulation with its failing case, and the clock reports after the tree, after global route and on the final database (``core_clk`` port registers within 33.2, 31.1 and 30.8 ps of the mean at SS, TT and FF there).

Pictures of the final database: ``runs/final.png`` (layout), ``runs/placement-8.png`` (cells without fill), ``runs/clock_tree-8.png`` and ``runs/ir_VDD-8.png`` and ``runs/ir_VSS-8.png``, drawn by ``make flow-picture-final`` and ``make flow-pictures``.

Notes from the sign-off tool that stand: the SRAM macros are black boxes taken as their LEF pins, and the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. Power and IR rest on the macros' typical-only views and are estimates.

Release run
-----------

``signoff run signoff/coral_cc.toml -j 8 --release --out build/signoff/release`` ran on the same build from 07:42 and gave:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS coral_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release with nothing left out. This build and commit f8ab620 are release 1.0.
