Sign-off 14: release 1.2 in one piece from a clean clone
========================================================

Build
-----

A clone of commit e429ff1 beside the locked limits, with an empty build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` from 23:49 to 05:45 (5 h 56 min) on a replaced machine: the approved cell list, release 1.1.1's flow at the committed thread counts, the ECO's patched sources and their synthesis, the ECO 1 stage, the own checks of both databases and both sign-off runs. Nothing ran in the clone before it, and no stage was run again. From 03:12 on, the hand-offs and the release runs below ran in the same clone beside it, on databases that it had finished; the step times below are read from the results' file times.

::

   SIGNOFF PASS coral_cc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS coral_cc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   ECO stage exit 0, own checks exit 0 and 0, signoff exit 0 and 0

Both runs compared the locked limits (``lock`` passed). The record run left ``runs/signoff.csv`` byte-identical to the committed one, for release 1.1.1's rows and for the ECO's, so this build repeats signoff-12's release database and signoff-13's second ECO database in every recorded figure. Release 1.1.1's figures: setup +7.06 ps at SS and +162.71 ps at FF, hold +26.54 ps at SS and +7.19 ps at FF, 74.83 mW, 59,997 cells. The own checks of both databases passed: ``own checks passed: flow-check-final flow-check-final-cases cell-report scan-shift scan-shift-bad fourstate fourstate-bad flow-clock-cts flow-clock-grt flow-clock-final`` and ``ECO own checks passed: eco1-check eco1-cell-report eco1-scan eco1-fourstate eco1-fourstate-netlist``. On the ECO's database the floorplan check passed in both modes (16 chains, 0 of 7,997 scan flops outside them, 0 cells and 0 shapes on M1 to M4 in the keep-out), the cell report gave 0 cells outside the approved list and 8,513 SLVT of 60,013 (14.19%), the scan shift simulation gave ``SCAN PASS: 16 chains, 7997 flops`` and failed on its damaged netlist, and the four-state runs passed on the patched RTL and on the ECO's netlist and failed on the netlist whose ready register takes an unknown next state.

In the ECO's sign-off: frozen 6 of 6 items with 0 changes each (ports, pins, pin order, outline, placement, clock tree); goals 16 cells added, 0 removed, moved or resized, 299 nets routed again (at most 600); both faults caught by the workload run (``rsp_err 0 expected 1``); mutants 28 of 30 and 18 of 20 with the survivors 9, 10, 97 and 104 of release 1.1.1; coverage 349 of 349 lines and 200 of 200 branches; all 12 bench runs pass, with latency 8 and 1.0 cycle a pass; equiv against the patched RTL's synthesis.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and floorplan
     - 23:50 to 23:55
   * - placement
     - 23:55 to 00:07
   * - clock trees
     - 00:07 to 00:22
   * - global route
     - 00:22 to 00:33
   * - detailed route, 14 threads
     - 00:33 to 01:32
   * - repair stage (its detailed route at 14 threads) and threshold swap
     - 01:33 to 03:04
   * - release 1.1.1's report and GDS
     - 03:04 to 03:08
   * - ECO 1 stage, detailed route 50 minutes at 8 threads (27.5 GB at its peak)
     - 03:08 to 04:10
   * - ECO 1's report and GDS
     - 04:10 to 04:16
   * - own checks of release 1.1.1
     - 04:16 to 04:39
   * - ECO own checks
     - 04:39 to 04:57
   * - sign-off of coral_cc, 14 threads
     - 04:57 to 05:22
   * - sign-off of coral_cc_eco1, 14 threads
     - 05:22 to 05:45

The release's stages took 3 h 18 min here against 2 h 17 min in run signoff-13, on a machine that had been replaced since: the release's detailed route took 55.7 minutes at 14 threads, the repair stage's 72.3 minutes (29.0 GB at its peak) and the ECO's 50.1 minutes at 8 threads, against 37.5 minutes for the ECO's in signoff-13. From 03:12 to 03:37 release 1.1.1's hand-off ran beside the ECO stage (below). The cause of the slower routes was not traced. The ECO stage's lines equal those of signoff-13's second ECO run:

::

   eco1: 16 cells added: OR5x1 (x10), OR5x2, OR3x2 (x2), AO22x1, AND2x2 (x2), all LVT
   eco1: 23 fill cells taken out
   eco1: 71 nets changed, 55 of them lose their wires
   eco1: through the 71 changed nets, on the global route's estimate, setup 40.9 ps, hold 53.9 ps
   eco1: through the changed nets, on the routed wires, setup -23.6 ps, hold 63.5 ps
   eco1: after 3 threshold swaps, setup 10.2 ps, hold 63.5 ps: eco1_fill_or0_0 OR5x1_ASAP7_75t_SL,
         eco1_fill_or1_0 OR5x2_ASAP7_75t_SL, eco1_fill_valid AND2x2_ASAP7_75t_SL
   eco1: 16 new cells, 3 of them swapped to their chosen twin, 38 fill cells put back
   def_short_ends: 0 short end segments written as paths of their own

The GDS merge log has no joined path.

Release runs
------------

In the same clone at e429ff1, beside the record run:

::

   signoff run signoff/coral_cc.toml --release -j 6 --out build/signoff/release_coral_cc      04:49 to 05:31
   SIGNOFF PASS coral_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/coral_cc_eco1.toml --release -j 5 --out build/signoff/release_coral_cc_eco1   04:59 to 05:52
   SIGNOFF PASS coral_cc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Both started before the record run had finished, on the committed record, which the record run then left unchanged. The ECO's release run compared all 18 recorded figures (``PASS record 18 of 18 items``) and passed frozen, goals and faults as the record run did.

After the release runs the clone was fast-forwarded to commit 0972944, which adds only ``make eco1-picture``, and that target drew ``runs/eco1.png`` from this build's ECO database: the ECO's 16 cells in orange, in 2 um frames, beside the gates that they read, in the channels beside the southern banks. make ran no stage again.

Hand-off of release 1.1.1
-------------------------

The ECO's abstract is held to release 1.1.1's, so release 1.1.1's views were written first, on this build, from 03:12 to 03:37, beside the ECO stage: ``make handoff``, ``handoff-check``, ``handoff-check-cases``, ``handoff-compare``, ``handoff-compare-cases``, ``handoff-chip`` and ``handoff-chip-cases``, each exit 0, with signoff-12's figures: all 15 read-back items pass, ``PASS model slow: 3764 arcs, 0 missing or outside 1 ps`` and the same at fast, and ``PASS chip session against the flow report within 1 ps`` (functional SS 7.06 / 26.54 ps, FF 162.71 / 7.19 ps).

Hand-off of release 1.2
-----------------------

``make eco1-handoff`` on this build, from 04:16 to 04:39, beside the own checks: ``ECO hand-off checks passed: handoff handoff-check handoff-check-cases eco1-lef-cases handoff-compare handoff-compare-cases handoff-chip handoff-chip-cases``, exit 0. The views are in ``build/handoff_eco1/``: GDS, LEF, netlist, SPEF and the Liberty pair of each corner, and the SDC of each mode and corner.

::

   PASS same_pins            1947 pins against 1947 in the reference, 0 differ
   PASS same_order           south 337, west 1608 pins in the reference order, differing on: none
   PASS pin_shapes           1973 of 1973 LEF pin shapes drawn in the GDS on their layer or its pin purpose
   PASS model slow: 3764 arcs, 0 missing or outside 1 ps
   PASS model fast: 3764 arcs, 0 missing or outside 1 ps
   corner   mode   check   chip session  flow report  difference
   slow     func   setup           7.45         7.45       +0.00  PASS
   slow     func   hold           25.43        25.43       +0.00  PASS
   slow     shift  setup         893.62       893.62       +0.00  PASS
   slow     shift  hold           29.34        29.34       +0.00  PASS
   fast     func   setup         160.95       160.95       +0.00  PASS
   fast     func   hold            6.94         6.94       +0.00  PASS
   fast     shift  setup         899.73       899.73       +0.00  PASS
   fast     shift  hold            6.94         6.94       +0.00  PASS
   PASS chip session against the flow report within 1 ps

Every other read-back item passed as for release 1.1.1 (15 items). Each damaged case failed in the items that it names: the six LEF and GDS cases of ``handoff-check-cases``; ``swapped_memory_pins`` (``mem_rsp_data[0]`` and ``[1]`` swapped) in ``same_pins`` and ``same_order`` on the south edge; the model case with ``req_valid`` setup 10 ps later on that arc alone (model 121.1, database 111.1 ps); and the chip-session cases on the figure each moves. The largest difference of any arc kind between model and database printed as 0.0 ps at both corners. The shift-mode hold at SS reads 29.34 ps in the flow's session and the views' session, where sign-off reads the functional figure; the flow's shift-mode sessions leave the registers behind clock gates untimed (run trace-12).

Port arcs against release 1.1.1
-------------------------------

The arcs that ``make handoff-compare`` times on each database (``build/handoff_compare`` and ``build/handoff_compare_eco1``, the same drivers, load and constraints) were compared between the two releases by a script outside the repository. Of 3,764 arcs a corner, 874 at SS and 675 at FF moved by more than 1 ps:

.. list-table::
   :header-rows: 1

   * - arcs at SS
     - moved over 1 ps
     - range (ps), release 1.2 less release 1.1.1
   * - input setup (788)
     - 302
     - -24.9 (``req_handle[14]``) to +8.2 (``req_handle[18]``)
   * - input hold (788)
     - 184
     - -7.4 (``req_handle[18]``) to +17.0 (``req_handle[14]``)
   * - output, latest (1,094)
     - 174
     - -11.0 (``rsp_data[273]``) to +9.8 (``rsp_data[317]``)
   * - output, earliest (1,094)
     - 169
     - -8.2 (``rsp_data[276]``) to +6.8 (``rsp_data[317]``)

At FF the ranges are about half as wide (input hold up to +11.0 ps on ``req_handle[14]``). No new cell lies on a port path. Among the clock nets that the ECO's route redrew (below) are six gated-clock nets of the request unit and clock nets of the collector lanes, but no port arc was traced to a net. Sign-off's port budgets, which refer to the mean clock arrival of the port registers, pass on both databases. The integration notes tell the chip team to time release 1.2 with its own views.

ECO 1 against release 1.1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (signoff-14, as signoff-12)
     - release 1.2, ECO 1 (signoff-14, as signoff-13)
   * - cells added, removed, moved, resized
     - none
     - 16, 0, 0, 0 (goals 16, 0, 0, 0)
   * - nets routed again
     - none
     - 299 (goal 600, estimate about 560)
   * - setup SS / TT / FF, functional (ps)
     - +7.06 / +120.1 / +162.71
     - +7.45 / +119.5 / +160.95
   * - hold SS / FF, both modes (ps)
     - +26.54 / +7.19
     - +25.43 / +6.94
   * - workload power (mW)
     - 74.83
     - 74.89 (the ECO's bench workload has 99 null loads more)
   * - IR drop, VDD / VSS
     - 0.96% (6.7 mV) / 1.09% (7.6 mV)
     - 0.96% (6.7 mV) / 1.09% (7.6 mV)
   * - port-register skew of core_clk, SS / TT / FF (ps)
     - 27.9 / 25.9 / 24.6
     - 24.8 / 23.4 / 22.5
   * - SLVT share
     - 14.18% (8,510 of 59,997)
     - 14.19% (8,513 of 60,013: three new cells in SLVT)
   * - standard cells
     - 59,997
     - 60,013
   * - ECO stage run time
     - none
     - 62 minutes, 50.1 in the detailed route at 8 threads (signoff-13: 43 and 37.5)

The worst setup at SS rose by 0.4 ps on release 1.1.1's own worst path (``u_mem_port.low_q[130]`` into ``u_desc.g_group[3].compare_sum[73]``). Setup at FF fell 1.8 ps (``u_collector.g_lane[28].data_q[26]`` to ``scan_out[6]`` in both) and at TT 0.6 ps, hold at FF 0.25 ps (``u_mem_port.high_q[135]`` into bank 3's write data in both), hold at SS 1.1 ps (``scan_in[11]`` into a tag register before, ``scan_in[10]`` into another after, whose budget refers to the mean arrival of the port registers), and the port-register skew of ``core_clk`` fell 2 to 3 ps. The new cells lie on none of these paths, while the ECO's route redrew clock nets across the die (below); the paths' clock arrivals were not compared between the two databases. Hit latency stays 8 and one pass a cycle.

What the ECO's route changed
----------------------------

The ECO stage takes the wires off the 55 changed nets and routes them with the 16 new nets, and sign-off's goals counted 299 nets routed again (at most 600). The routed wires of the two final databases were compared net by net in their DEFs, by a script outside the repository: 235 nets that existed before have other wires after the ECO besides the 16 new ones, 77 of them clock nets. These are spread over the die, not only beside the new cells: for example ``clknet_0_core_clk_regs``, whose driver's pin is reached from another access point (x 79.857 to 79.821 um at y 116.4 um), and ``clknet_0_core_clk``, whose M3 end at one buffer's pin runs from y 117.516 to 117.675 um in release 1.1.1 and from 117.495 to 117.516 um after the ECO. In 114 clock nets besides, segments that release 1.1.1 marks as TAPER (drawn to the default rule inside a net with a non-default rule) lost the mark, 1,765 such marks against 1,174; the shapes are the same, since the clock rules' widths equal the default ones. Neither cause was traced: the router's starting markers (948 at its first pass) were not read, and the database before the route was not kept. Sign-off's frozen check, which holds cells, pins, pin order, outline, placement and the clock tree's cells and connections, passed, and the clock tree's cells and connections are unchanged, but its wires are not all as release 1.1.1 drew them. They may account for the small changes far from the ECO's cone: the worst setup path at FF, from ``u_collector.g_lane[28].data_q[26]`` to ``scan_out[6]``, lost 1.7 ps in the flow's report (162.7 to 161.0 ps), and its register's clock net ``clknet_0_u_collector.g_lane[28].lane_clk`` is one of the 77; no timing session compared that path's clock arrival in the two databases, and the worst hold endpoints were not traced to these nets. The tool-trap notes of sign-off describe a way to hold every other wire (nets held as special wires in a scratch session, and only the changed nets' wiring spliced back); it was not tried.

Not run
-------

- The clean clone ran at e429ff1. The later commits add ``make eco1-picture`` (the ECO's cells drawn in orange) and this run's records; no input of a stage changed, so a ``make signoff`` at the final commit rebuilds nothing that this run built.
- The route changes above were not traced to their cause, the port arcs' moves were not traced path by path, and the ECO was not run again with the other wires held.
