Sign-off 16: the closing stage on signoff-15's build, and ECO 1 made again
==========================================================================

Build
-----

Run signoff-15's clone (a clean clone of 72fe01a, fast-forwarded to c911858, beside the locked limits, its build folder under ``/var/cache``) kept its stages through the threshold swap. Their inputs did not change after c911858: between that commit and this run's, ``git diff`` touches the run records, README, documents, the two sign-off configurations' file paths, ``flow/flow.mk`` (the threshold swap no longer streams a GDS, and the new stage follows it), ``flow/eco1.mk``, ``flow/coral_cc/eco1.tcl`` and the new ``flow/coral_cc/close.tcl``, and no script or setting of the stages up to and including the threshold swap. So the clone was fast-forwarded, and make ran only the closing stage (variant ``close``, commit 27e65ec, then a79a4f9 after its first try stopped), ECO 1's stage on its database, and the checks and sign-off runs below, all in the same clone with an empty HOME.

The closing stage
-----------------

Its first try stopped after the leaf buffers' removal with EST-0005 (the new clock nets had no global route for the estimate); the second (commit a79a4f9, which routes them first) ran from 22:21 to 23:23 with 14 threads: 40 minutes in the detailed route (29.5 GB at its peak), then the stock final report and the GDS.

::

   close: start, setup -3.8 ps, hold 6.1 ps, setup TNS -9.8 ps
   close: leaf_delay_78, 505, 506, 508, 103 and 738 removed (lanes 0, 11, 11, 12, 16 and 1)
   close: 6 leaf-balancing buffers removed; 0 late port registers hang on other drivers and keep them
   close: core_clk port registers within 39.9 ps of the mean after the removal, on the estimate
   close: after the setup repair, setup 10.8 ps, hold -4.2 ps, setup TNS 0.0 ps
   close: after the hold repair, setup 10.8 ps, hold 6.1 ps, setup TNS 0.0 ps
   close: 2 cells added, 6 removed, 0 resized or moved
   close: detailed route done at try 1

The 30 port registers past 40 ps at SS hung on those six buffers, from +40.1 ps (lane 1) to +70.0 ps (``u_collector.g_lane[11].data_q[6]`` and ``data_q[17]``, on ``leaf_delay_505``, 24.5 um east of their lane's tree buffer ``clkbuf_2_2__f``: 36 ps of wire to the leaf buffer and 49 ps through it, read in a timing session on signoff-15's final database). The setup repair swapped the pins of one cell and cloned one (9 endpoints under 0 ps), and the hold repair added one buffer for the hold that the earlier registers lost (-4.2 ps). The flow's final report of the closing stage's database reads setup +6.19 ps (TNS 0) and hold +5.89 ps, so its route of the changed nets took 4.6 ps from the repair's 10.8 ps. The GDS stream joined no path.

The flow's clock report on the final database (``make flow-clock-final``):

::

   SS  core_clk: 2065 port registers, arrivals 349.3 to 411.6, worst deviation 36.7 at u_collector.g_lane[1].data_q[8]$_DFF_P_ (411.6), 5 over 35, 0 over 45.5
   TT  core_clk: 2065 port registers, arrivals 259.7 to 305.1, worst deviation 29.3 at u_collector.g_lane[14].data_q[11]$_DFF_P_ (305.1), 0 over 35, 0 over 45.5
   FF  core_clk: 2065 port registers, arrivals 203.9 to 246.0, worst deviation 26.1 at u_collector.g_lane[0].data_q[9]$_DFF_P_ (246.0), 0 over 35, 0 over 45.5
   SS  mem_clk: 562 port registers, worst deviation 15.2; TT 13.0; FF 11.9

.. figure:: final-16.png

   The base layout's final database (closing stage, run signoff-16), drawn by ``make flow-picture-final``: cells blue, macros dark, replay-loop fence green, keep-out red.

Sign-off of the base database
-----------------------------

``signoff run signoff/coral_cc.toml -j 6 --record`` on the closing stage's database, beside ECO 1's stage, from 23:24 to 00:22:

::

   SIGNOFF PASS coral_cc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS: 0.006189 ns, u_desc.dc_handle[1]$_DFFE_PP_/QN to u_desc.g_group[2].compare_sum[102]$_DFF_P_/D
   hold/func/FF: 0.008613 ns, u_tag.miss_ways[2]$_DFFE_PP_/QN to u_tag_ram.u_macro/wd_in[2]
   port_skew/func/SS/core_clk: 0.035123 ns (at most 0.04545), u_collector.g_lane[1].data_q[8]$_DFF_P_/CLK; 0 of 2085 port registers over
   port_skew/func/TT/core_clk: 0.027919 ns; port_skew/func/FF/core_clk: 0.024782 ns
   setup/shift/SS: 3.1377 ns, scan_en to u_collector.g_lane[31].u_cg_lane.u_icg/SE

Setup at TT and FF +129.3 and +182.8 ps, hold at SS and TT +26.8 and +16.7 ps, in both modes. Clock-pin slew at TT 33.0 ps. IR drop VDD 1.17% (8.2 mV), VSS 1.10%, at the workload's 74.38 mW. 61,269 placed cells, 701,871 um of wire, 0 router violations, DRC and LVS clean, mutants 28 of 30 caught (survivors 9, 10, 97 and 103), workload run 111,943 core cycles, hit latency 8 and one pass a cycle on hits.

The own checks of the base database, run after it in the same chain, all passed: the floorplan and scan check with its failing cases, the cell report (0 outside the approved list, SLVT 13.50%, 35,654 RVT, 17,342 LVT and 8,273 SLVT cells), the shift simulation through all 16 chains (7,999 flops) and its failing case, the four-state run and its case, the reset-window run and its case on release 1.2's memory port, the scan-enable report and the clock reports after the tree, at global route and on the final database:

::

   RESET_WINDOW PASS: 3 fills, line a requested 2 times, line b 1
   RESET_WINDOW FAIL: 2 errors                          (release 1.2's memory port, as the case requires)
   scan_en paths at SS: setup 8067 of 8067 SE pins timed, worst slack 3142.7 ps; hold worst slack 37.9 ps
   scan_en paths at FF: setup 8067 of 8067 SE pins timed, worst slack 4408.4 ps; hold worst slack 11.7 ps

In the clone, ``runs/signoff.csv`` lost this run's record when the file was checked out again before a later pull; ``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions -j 2 --record`` on the same database, from 01:23 to 02:22, wrote the base's figures again: setup 0.006189 ns, hold 0.008613 ns, 74.3778 mW, 8,355.2 um2 of cells, 52,513 cells after synthesis, 701,871 um of wire, 44,171 timed endpoints, 9 exceptions and 111,943 workload cycles, the same as the full run.

ECO 1
-----

ECO 1's stage learned the new netlist's shape first (commit a79a4f9): the hit word's bit 1 is an AO21 with ram0's bit and the way-0 hit on its own inputs and an AND2 of ram1's bit with the inverse, where release 1.1.1's had the macros the other way round, and the two selects are held to the way-0 hit and its inverse by their logic cones, which reach read-data bit 1 of neither macro. A trial on signoff-15's database, stopped after the estimate, found every cut point (16 fill size terms, way-0 hit ``_27602_``, its inverse ``_26441_``). Signoff-15's record had said that the cut input of ``_80914_`` came from ``_80913_``; the cut input is ``_80914_/A2``, from ``_69297_``, and the old stage stopped because ram1's bit sits one gate further back.

Three runs of the stage on the closing stage's database, none with a database at the end:

.. list-table::
   :header-rows: 1

   * - run (commit)
     - taps
     - result
   * - first, 23:24 to 01:00, 8 threads beside the base sign-off (a79a4f9)
     - read-data bits at the macros' pins; fill size terms at their own nets to the write-data gates, or at the select gate's net; 15 cells
     - estimate +16.7 ps through the 65 changed nets; on the routed wires -3.9 ps, no threshold swap found a new cell under its margin, stage stopped. The routed path was not reported, and ``eco1-own``, started once the base chain ended, made the stage's target again and emptied its folder before it was stopped, so that database is gone. The estimate's worst path ran from ``dc_handle[1]`` through fill size bit 69's select gate ``_62555_`` (the tap ``_25907_``, 16.7 ps) into ``dc_active_q[26]``.
   * - second, 01:20 to 02:22, 14 threads (cd6cdd0)
     - read-data bits and tap-less fill terms at the net of each buffer tree with the most slack; bit 69's term behind a new BUFx2 beside its driver; 16 cells
     - estimate +16.7 ps; routed -224.4 ps, -166.2 ps after six threshold swaps. A timing session on the written routed database: ram1's bit 74 taken at the end of a four-buffer tree (``place10407``, 912 ps at SS), then OR5, OR3, AO22 (driving 17 fF, 65 um to the AND2) and AND2 into ``dc_entry_valid`` at 1,440.9 ps. Paths through the buffered fill term kept 189.5 ps; ``dc_active_q[0]`` read -1.31 ps.
   * - third, from 02:32 (2e6f042)
     - read-data bits at the macros' pins again; bit 69's term behind its buffer; 16 cells
     - estimate +16.7 ps; routed -3.8 ps, no threshold swap, stage stopped at 03:33. A timing session on its routed database: the worst endpoint is ``u_desc.dc_active_q[0]`` at -3.76 ps, then ``dc_active_q[13]`` at -0.30 ps, both existing paths through changed nets (which net was not traced); ``compare_sum[102]`` keeps +0.73 ps. The new cells' worst path runs from ``dc_handle[1]`` through fill size bit 62's term (``place8446``) and the fill OR tree into ``dc_entry_valid``.

So ``coral_cc_eco1``, the configuration of the released design, was not signed off on this build, and its own checks and hand-off views were not run. The base layout's hand-off views were written (``make handoff``, 01:36 to 01:57, exit 0); their checks (``handoff-check``, ``handoff-compare``, ``handoff-chip`` and their cases) were not run.


Not done
--------

- No ECO database on this build, so no sign-off of ``coral_cc_eco1``, no ECO own checks, no ECO hand-off views and no picture. The routed path of the first run's -3.9 ps is not known.
- The closing stage's threshold of 40 ps and margins of 10 and 2 ps were set from signoff-15's figures and ran once; sign-off's worst port register after it is 35.1 ps at SS, so about 10 ps stand between it and the limit.
- The base's record was written again with ``--only`` on the same database, and it is not committed: ``runs/signoff.csv`` keeps release 1.2's record until a release replaces it.
- The repair stage's 52 ps route loss and its 541 hold buffers (signoff-15) were not traced; the closing stage works around the loss on this build.
