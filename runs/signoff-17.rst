Sign-off 17: ECO 1 on the closing stage's database, release 1.3
================================================================

Build
-----

The clone of runs signoff-15 and signoff-16 (build folder under ``/var/cache``) was cloned again from the landed commit a923334 beside the locked limits, with the same build folder, and its files were dated after the sources so that make reran nothing that signoff-16 had built. Between signoff-16's stages and this run, ``git diff`` touches ECO 1's stage (``flow/coral_cc/eco1.tcl``), the approved-cell script's way of writing its outputs, documents and records, and no script or setting of the stages up to and including the closing stage. So the base layout of this release is signoff-16's closing-stage database, and its sign-off is signoff-16's (SIGNOFF PASS of ``coral_cc``). This run made ECO 1's stage on it, the ECO's sign-off, own checks, picture and hand-off views, and the release runs of both configurations, all in that clone with an empty HOME.

The cause of signoff-16's miss
------------------------------

A timing session on the routed database of signoff-16's third ECO run and one on the closing stage's database, with the same extracted parasitics for every other net, gave the path into ``u_desc.dc_active_q[0]``:

::

   cell (net)                         closing stage            ECO, third run
   _62583_/Y AO21x1 (fill size bit 66) fanout 1, 1.4 fF, 20.4 ps fanout 2, 6.0 fF, 40.2 ps
   place8448/Y BUFx6f                  32.1 ps                  40.6 ps
   slack at dc_active_q[0]             +31.0 ps                 -3.8 ps

Fill size bit 66 has no net of its own to the write-data gate, so the stage took it at the net of its buffer tree with the most slack. All three nets of that tree kept 31.0 ps, and the first, the AO21x1 select gate's own output, won the tie. The new OR5 input and its wire on that weak gate cost 35 ps. Commit 7aae426 takes such a term, and the way-0 hit taps, at a net that one of the tree's buffers drives, never at the logic gate's output where the tree has a buffer.

The ECO stage
-------------

The fourth run of the stage (commit 7aae426) ran from 04:22 to 05:30 with 14 threads, 47.5 minutes of it in the detailed route (30.9 GB at its peak):

::

   eco1: _25932_ taken at net8447, 31.0 ps of slack
   eco1: _25907_ taken at net8603, 16.7 ps of slack
   eco1: fill size term net8603 buffered by eco1_fill_tap_0 beside place8604
   eco1: 16 cells added
   eco1: 66 nets changed, 50 of them lose their wires
   eco1: through the 66 changed nets, on the global route's estimate, setup 16.7 ps, hold 44.6 ps
   eco1: through the changed nets, on the routed wires, setup 15.9 ps, hold 48.8 ps
   eco1: the whole block on the routed wires: setup 0.7 ps, hold 5.1 ps
   eco1: after 1 threshold swaps, setup 20.8 ps, hold 48.8 ps: eco1_fill_or0_0 OR5x1_ASAP7_75t_SL

The router started from 850 violations and ended with none after four passes. The GDS stream joined no path.

The block's worst setup path does not pass through a changed net. It lost 5.5 ps at its launch clock: the route redrew the clock net of ``clkbuf_4_1__f_core_clk_regs``, which the ECO did not change, and its load rose from 25.6 to 28.1 fF, so ``dc_handle[1]`` is clocked at 383.8 ps instead of 378.3 ps at SS (timing sessions on the closing stage's and the ECO's final databases). The same redraw was seen in signoff-16's third run. It was not prevented: the options that ``help detailed_route`` lists include none that holds a net's wires, and no other way was tried.

Sign-off of ECO 1
-----------------

``signoff run signoff/coral_cc_eco1.toml -j 10 --record`` on the ECO's database, from 05:30 to 06:03:

::

   SIGNOFF PASS coral_cc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   setup/func/SS: 0.000709 ns, u_desc.dc_handle[1]$_DFFE_PP_/QN to u_desc.g_group[2].compare_sum[102]$_DFF_P_/D
   hold/func/FF: 0.005061 ns, u_tag.tc_pass[120]$_DFFE_PP_/QN to u_desc.dc_handle[8]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk: 0.035116 ns (at most 0.04545); TT 0.027716 ns; FF 0.024349 ns; 0 of 2085 over
   port_skew/func/SS/mem_clk: 0.01416 ns (at most 0.0909)
   setup/shift/SS: 3.1375 ns, scan_en to u_collector.g_lane[31].u_cg_lane.u_icg/SE
   goals: cells_added 16 (at most 16), removed, moved and resized 0, nets_rerouted 199 (at most 600)
   frozen: ports, pins, pin order, outline, placement and clock tree unchanged from the closing stage's database

Setup at TT and FF +128.0 and +181.1 ps (the output path to ``scan_out[5]``; register paths +159.8 and +232.2 ps), hold at SS and TT +21.6 and +16.7 ps, in both modes. Clock-pin slew at TT 33.0 ps, 0 of 8,007 pins over 60 ps. IR drop VDD 1.17% (8.19 mV), VSS 1.10% (7.69 mV), at the workload's 74.41 mW (an estimate: the macros have a typical view only). 62,594 signal nets, 0 open, 0 router violations, 0 shorts, 702,354 um of wire, DRC clean (258 rules), LVS traced to every pin. Bench 16 of 16, gate-level simulation 24 of 24, mutants 28 of 30 and 18 of 20 caught (survivors 9, 10, 97 and 103), workload run 112,235 core cycles, hit latency 8 and one pass a cycle on hits.

The own checks of the ECO's database (``make eco1-own``, 05:30 to 06:05, beside the sign-off) all passed: the floorplan and scan check in both modes, the cell report (0 cells outside the approved list, SLVT 13.50%, 35,654 RVT, 17,357 LVT and 8,274 SLVT of 61,285 standard cells), the shift simulation through all 16 chains (7,999 flops) and its failing case, the four-state run of the patched RTL, and of the ECO's netlist with its failing case, and the scan-enable report:

::

   SCAN PASS: 16 chains, 7999 flops
   FOURSTATE PASS after 675 cycles
   scan_en paths at SS: setup 8067 of 8067 SE pins timed, worst slack 3142.5 ps; hold worst slack 37.4 ps
   scan_en paths at FF: setup 8067 of 8067 SE pins timed, worst slack 4408.3 ps; hold worst slack 11.9 ps

The reset-window run and its failing case on release 1.2's memory port read the RTL, not a layout; they passed in signoff-16's own checks and in CI (run table).

.. figure:: eco1-17.png

   ECO 1's final database on the closing stage's layout (run signoff-17, ``make eco1-picture``): cells blue, macros dark, replay-loop fence green, keep-out red, ECO 1's 16 cells orange in 2 um frames. The fill size term's buffer sits beside its tap's driver at the west; the OR trees sit between the descriptor macros.

The run record
--------------

``runs/signoff.csv`` holds the base's record from signoff-16 and this run's record of ``coral_cc_eco1`` (commit 740e7d1). The base's record was written by signoff-16's ``--only`` run on the same database.

Release runs
------------

``signoff run signoff/coral_cc_eco1.toml --release -j 8`` at commit 740e7d1, on the same build, from 06:09 to 06:45: SIGNOFF PASS with 31 checks, record 18 of 18 within 2% of ``runs/signoff.csv``. ``signoff run signoff/coral_cc.toml --release -j 5`` at the same commit, on the closing stage's database, from 06:38 to 07:25: SIGNOFF PASS with 29 checks, record 18 of 18. Its first start at 06:12 was ended at 06:14 with the second stopped hand-off start, which shared its process group.

Hand-off views
--------------

``make eco1-handoff`` (06:15 to 06:52, after the two stopped starts below) wrote release 1.3's views to ``build/handoff_eco1/`` and passed every check and case: the LEF and GDS read-back and their cases, the ECO abstract against the base layout's abstract (1,947 pins, 0 differ, the same order on both edges) and its case, the timing model against the database (3,764 port arcs a corner, 0 missing or outside 1 ps, the largest difference under 0.05 ps) and its case, and the chip-level session against the flow's reports:

::

   slow     func   setup           0.71         0.71       +0.00  PASS
   slow     func   hold           21.61        21.61       +0.00  PASS
   fast     func   setup         181.14       181.14       +0.00  PASS
   fast     func   hold            5.06         5.06       +0.00  PASS
   PASS chip session against the flow report within 1 ps

The base layout's own views (``build/handoff/``) are signoff-16's; their checks were not run. Release 1.2's views no longer exist on this machine, so the port arcs of release 1.3 were not compared with release 1.2's.

The clone's synthesis was made again
------------------------------------

The first start of ``make eco1-handoff`` (06:05) ran the base flow's synthesis again: the ECO's cell report had made the approved-cell list again, so that ``build/cells/dont_use.txt`` was newer than the synthesis stamp. It was stopped after the synthesis, and a second start, after the dates were set again, was stopped in its synthesis before it wrote a netlist. The synthesis outputs that came back have the sizes of signoff-15's (1_2_yosys.v 7,465,210 bytes, 1_synth.odb 26,929,061 bytes), and no later stage ran. The base's release run reads that netlist. Commit d209195 makes the approved-cell script keep an output whose content is unchanged, with its date.

Not done
--------

- Setup keeps 0.7 ps at SS, on an existing path whose launch clock the ECO's route slowed; the base kept 6.2 ps. Nothing in the flow holds the clock nets' wires during an ECO route, and the closing stage was not run again with a larger setup margin.
- The 199 nets routed again were not compared wire by wire with the base's, as run signoff-14 did for release 1.2.
- The repair stage's 52 ps route loss and its 541 hold buffers (signoff-15) were not traced.
