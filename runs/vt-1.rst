Threshold swap 1: the last setup misses of signoff-6 without a route
====================================================================

This trial ran ``flow/coral_cc/vt_swap.tcl`` (as committed with this record) on the final database of run signoff-6 (``eco/6_final.odb``) with its extraction (``eco/6_final.spef``), at 2 threads, with a setup target of 5 ps, a hold floor of 2 ps and an SLVT cap of 20%. The stock final report (``do-6_report`` with the variant ``vt``) then extracted the swapped database again and timed it. No GDS was streamed and no sign-off check ran on it.

Why
---

signoff-6 ended 10.4 ps short on 10 endpoints after the repair stage's second route. Another repair that adds or resizes cells needs another route, and each route has moved setup by tens of picoseconds. In the kit's libraries the RVT, LVT and SLVT flavours of a cell have the same size, pins and metal: of 424 pairs compared in the LEFs, every one differs only in its implant layers (``RVTN``, ``RVTP`` against ``SLVTN``, ``SLVTP``). A swap between flavours therefore changes no wire.

Result
------

::

    vt_swap: start, setup -10.4 ps, hold 3.8 ps, SLVT 12.58%
    vt_swap: round 1, 14 paths below 5.0 ps, 22 cells to SLVT, setup 17.1 ps, hold 3.8 ps, SLVT 12.61%
    vt_swap: no setup path below 5 ps
    vt_swap: end, 22 cells swapped, setup 17.1 ps (from -10.4), hold 3.8 ps (from 3.8), SLVT 12.61%

The stock final report, after its own extraction of the swapped database, read setup +17.08 ps and TNS 0 at the slow corner. The starting figure (-10.4 ps) equals sign-off's for signoff-6, and the swap's own view equals the report's after extraction, since the wires did not change.

Not known from this trial: sign-off's reading of the swapped database (setup, hold at FF, DRC, LVS with the changed implants, power), which the next whole run gives. The flow now runs the swap after the repair stage (``make flow-final``), and the final database is the variant ``vt``.
