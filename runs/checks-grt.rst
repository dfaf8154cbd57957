Checks on the global-route database
===================================

While detailed routing of run route-1 ran, the sign-off checks that need no routing were run on its global-route database (``5_1_grt.odb``, commit fd297bb). The configuration was the project's own, with ``files.odb`` pointed at that database and nothing else changed. These are not figures of the final database.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - size
     - passes: 47,068 logic cells and 52,442 synthesized cells against the ceiling of 100,000, 8,001 registers
     - 48 s
   * - structure
     - passes once the 58 unread request offset bits (bits 1:0 of lanes 3 to 31) are listed under ``[[allow]]``
     - 52 s
   * - equiv
     - passes, compared with ``scan_en`` at 0 and the 16 scan outputs left out
     - 68 s
   * - rtl
     - passes; 2 of 26,589 compare points rest on 20,000 random cycles (``u_replay_loop.remaining[0]``, ``u_tag.replay0[0]``)
     - 786 s
   * - gatesim
     - all 24 runs pass, on the synthesized and on the global-route netlist
     - 1,028 s on 4 jobs
   * - crossings
     - passes: four crossings, each reset pin into the two asynchronously cleared flops of its synchronizer, all taken by the reset entries. ``core_clk`` and ``mem_clk`` are declared related and left to timing, and shift mode is not searched.
     - 117 s
   * - placement, macros
     - pass
     - 31 s, 62 s
   * - grid
     - fails: 1,590 supply pins of cells added by the repair after global route are on no net. The final stage runs ``global_connect`` before it writes the final database, which this run did not reach.
     - 57 s

Each check also failed its pending row, since the row still names the check as open. That item was read as a pass of the check itself.

The database has 66,601 placed standard cells (8,711 um2) and 54.4% utilization of a 151.36 x 229.23 um core. The die is 155.70 x 233.55 um.

The project's own checks on the same database:

::

   standard cells counted  66601 (not counted: 6387 physical-only, 7 macros)
   by flavour              RVT 41595, LVT 17305, SLVT 7701, other 0
   SLVT share              11.56% (limit 25.0%)
   outside approved list   0
   SCAN PASS: 16 chains, 7993 flops

The floorplan and scan check fails on the same 1,590 supply pins in both modes and passes its other items. Its first run also failed ``scan_enable`` on 3,981 scan flops. ``repair_design`` had built ``scan_en`` as chains of more than 32 buffers, deeper than the check's trace went, and the trace now follows up to 512.

Not run on this database: routing, antenna, power, ir, drc, lvs, timing (corners, parasitics, slack, clocks, electrical), which need the routed database and its GDS.

The check's final stage reads routed wires in the keep-out with the wire decoder. On a copy of this database with one M2 segment drawn across the keep-out (tests/cases/floorplan_final), it fails ``keepout_metal`` with one shape, as it should. It has not yet read a fully routed database, whose wires may hold patches and opcodes that this copy lacked.
