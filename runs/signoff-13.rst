Sign-off 13: release 1.1.1 again from a clean clone, and ECO 1 revised
======================================================================

Build
-----

A clone of commit ad644ea into an empty folder, with an empty build folder and an empty HOME, ran ``make cells`` and ``make flow-final`` from 17:38 to 19:55 at the committed thread counts: synthesis, placement, the clock trees, global route, detailed route (14 threads), the repair stage and the threshold swap of release 1.1.1. Its final netlist is byte-identical to run signoff-12's. The clone was then fast-forwarded to commit 7136f9a, whose changes against ad644ea are the ECO's patch, stage, configuration and plan and the emptied pending list, none of them an input of the release's stages (make ran none of them again), and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran from 19:59 to 21:56: the ECO's sources and synthesis, the ECO stage, the own checks of both databases and both sign-off runs.

The clone's parent folder held no copy of the locked limits, so both sign-off runs of this build report ``lock`` as not applicable; ``make ci`` and the earlier runs compare the lock, and tb/ and the model are those of the lock. A link to the lock was added beside the clone after this run, for the release run below.

::

   SIGNOFF PASS coral_cc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL coral_cc_eco1 (not signed off): 25 passed; failed: routing, drc, lvs, goals; not applicable: lock, antenna, rebuilt, levels, record
   ECO stage exit 0, own checks exit 0 and 0, signoff exit 0 and 1

Release 1.1.1's sign-off figures equal signoff-12's: setup +7.06 ps at SS and +162.71 ps at FF, hold +26.54 ps at SS and +7.19 ps at FF, 74.83 mW, IR drop 1.09% on VSS, 59,997 cells. The own checks passed: floorplan check and its cases, cell report, scan shift simulation and its case, four-state runs and their case, clock reports.

The ECO stage (commit 7136f9a)
------------------------------

::

   eco1: 21 fill size terms, fill valid bit _26351_
   eco1: the valid bit feeds _63313_ and _81490_/B
   eco1: the hit word's bit 1 comes from _69633_ into _81492_/A2; way-0 hit _26474_, its inverse _26478_
   eco1: 16 cells added: OR5x1 (x10), OR5x2, OR3x2 (x2), AO22x1, AND2x2 (x2), all LVT
   eco1: 23 fill cells taken out
   eco1: 71 nets changed, 55 of them lose their wires
   eco1: through the 71 changed nets, on the global route's estimate, setup 40.9 ps, hold 53.9 ps
   eco1: through the changed nets, on the routed wires, setup -23.6 ps, hold 63.5 ps
   eco1: after 3 threshold swaps, setup 10.2 ps, hold 63.5 ps: eco1_fill_or0_0 OR5x1_ASAP7_75t_SL,
         eco1_fill_or1_0 OR5x2_ASAP7_75t_SL, eco1_fill_valid AND2x2_ASAP7_75t_SL
   eco1: 16 cells added, 23 fill cells taken out, 27 fill cells put back

Every line up to the estimate equals trial eco1-4's. The stage ran from 20:09 to 20:52, 36.5 minutes of it in the detailed route at 8 threads (27.1 GB at its peak), with no DRT-1231. The worst path through the new cells is on the fill side, as review row R32 expected: from ``u_mem_port.low_q[66]`` (``mem_clk``) through the fill entry's select, its buffers, two OR5 cells and the AND2 into ``dc_entry_valid`` (``core_clk``), with the crossing's 55 ps of uncertainty; it read +10.2 ps at SS after the swaps, in a timing session on the final database. The hit side keeps 223.8 ps and more.

What failed and why
-------------------

- routing, drc and goals: the stage extracted its routed wires in the same session and wrote the database afterwards, and ``extract_parasitics`` drops the router's patches from every wire (sign-off's note: "no wire has a patch"). Sign-off's routing check then found 18,238 minimum-area markers on M2 and corner-spacing markers on M2 to M7, its DRC deck 19,378 via-enclosure markers on V1 and the corner-spacing rules of M2 and M3, and the goal on nets routed again read 37,793 (at most 600), since every net that had a patch changed. Commit 7ec82ee writes the routed database before the extraction; a second session (``eco1_finish.tcl``) applies the chosen masters and the fill to it.
- lvs and drc ``gds/wires``: four wire ends on M2 of the database were missing from the GDS. The router ended those wires with a segment of 3 nm and an explicit extension of 0 (``( 70680 * ) ( 70677 * 0 )``); OpenDB draws each segment with the default extension at the corner, and KLayout's DEF reader joined the short segment into the path before it ("Joining path ... because of short-edged begin or end segments", four lines in the merge log), so the GDS lacked 6 nm of M2 at each. Commit b6c8006 writes each such segment as a path of its own before the stream (``scripts/def_short_ends.py``, 283 segments in this DEF), and the GDS target stops on any joined path in the merge log; that check fails on this run's log. A stream of the rewritten DEF gave no such line and the four places drawn as in release 1.1.1's GDS.

Every other check of coral_cc_eco1 passed, among them equiv against the patched RTL's synthesis, frozen (ports, pins, pin order, outline, placement, clock tree), slack, corners, clocks, crossings, gatesim, bench, coverage, mutants and faults. Its figures read on the database without patches are not kept here, since its parasitics are not those of a routed database.

Hand-off
--------

On the same build, release 1.1.1's ``make handoff`` and every hand-off check passed (20:08 to 20:29): LEF and GDS read-back and their cases, the model at SS and FF (3,764 arcs each, all within 0.05 ps) and its case, and the chip session, which gives signoff-12's figures (SS 7.06 / 26.54 ps, FF 162.71 / 7.19 ps). ``make eco1-handoff`` on the failed ECO database (21:04 to 21:22) passed every check, with the LEF's pins and pin order equal to release 1.1.1's (1,947 pins, 0 differ) and its case failing on the swapped memory pins; those views came from a database that did not sign off and are not release 1.2's.

The ECO stage again, and sign-off of coral_cc_eco1
--------------------------------------------------

After commits b6c8006, 7ec82ee and 0540263 (the ECO stage in two sessions, the GDS stream's short wire ends, patches read by that script), the clone was fast-forwarded to 0540263 and ``make eco1`` ran the ECO stage again on the same release database from 22:02 to 22:45 (43 minutes, 37.5 of them in the detailed route at 8 threads), then the report and the GDS. Its lines equal the first run's up to the swaps; the second session applied the three SLVT twins and put back 38 fill cells. With the patches kept, the router's wires came out as separate segments and the short-end script split none; the merge log has no joined path. Then, on that build:

::

   signoff run signoff/coral_cc_eco1.toml --record -j 10
   SIGNOFF PASS coral_cc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff run signoff/coral_cc.toml --release -j 6     (beside the ECO stage)
   SIGNOFF PASS coral_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make eco1-own: passed (floorplan check in both modes, cell report, scan shift and its case, four-state runs and their case)

Release 1.1.1's renewed record rows equal signoff-12's; the ECO's rows are new in ``runs/signoff.csv``.

ECO 1 against release 1.1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (signoff-13, as signoff-12)
     - ECO 1 (signoff-13)
   * - cells added, removed, moved, resized
     - none
     - 16, 0, 0, 0 (goals 16, 0, 0, 0)
   * - nets routed again
     - none
     - 299 (goal 600, estimate about 560)
   * - setup SS / FF, functional (ps)
     - +7.06 / +162.71
     - +7.45 / +160.95
   * - hold SS / FF, both modes (ps)
     - +26.54 / +7.19
     - +25.43 / +6.94
   * - workload power (mW)
     - 74.83
     - 74.89 (the ECO's bench workload has 99 null loads more)
   * - IR drop, worst rail
     - 1.09% (7.6 mV)
     - 1.09% (7.6 mV)
   * - SLVT share
     - 14.18%
     - 14.19% (three new cells in SLVT)
   * - standard cells
     - 59,997
     - 60,013
   * - ECO stage run time
     - none
     - 43 minutes, 37.5 in the detailed route at 8 threads

Hold fell by 0.25 ps at FF and 1.1 ps at SS: the router took up 299 nets, 228 more than the 71 changed ones, and their new wires and couplings were extracted afresh; the worst hold endpoints were not traced to those nets. Setup at FF fell by 1.8 ps for the same reason, while the worst setup at SS rose by 0.4 ps. Hit latency stays 8 and one pass a cycle.

Not run
-------

- The whole ``make signoff`` did not run in one piece for the ECO: its ECO stage failed sign-off, and the stage and the sign-off of coral_cc_eco1 were run again on the same build after the fixes. A clean-checkout run of the final commit was not made.
- ``signoff run signoff/coral_cc_eco1.toml --release`` was not run.
- ``make eco1-handoff`` on the passing ECO database was still running when this record was written; its result is not recorded, and release 1.2's views are not handed off.

