Run eco1-2: second trial of ECO 1
=================================

The second trial ran the ECO stage with the fix that run eco1-1 pointed to, on the same copy of run signoff-12's final database. Write-data bit 1 is gated at the descriptor macros' pins behind the existing buffer, the NAND3 and AND3 cells are x2 and the write-data AND2 is x4, the two AND2 cells are placed first, and the stage extracts its routed wires and times every path through the changed nets before it writes the database.

The placement now put the NAND3 between its inputs and its loads (x = 70.6 um, y = 83.4 um, where eco1-1 had it at y = 105.6 um), and 23 fill cells were taken out. The route ended with 0 violations. The stage's check on the routed wires then stopped it::

    eco1: through the 35 changed nets, on the global route's estimate, setup 27.9 ps, hold 35.3 ps
    eco1: through the changed nets, on the routed wires, setup -37.5 ps, hold 65.5 ps
    [INFO RSZ-0094] Found 41 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -37.492 | ... | u_desc.dc_active_q\[7\]$_DFFE_PP_/D
    Signal 11 received
    ... rsz::UnbufferMove::doMove ...

The worst path through the changed nets no longer ends at the write-data pin. It ends at the served-lane register ``dc_active_q[7]``, the same endpoint and figure (-38.2 ps) that sign-off gave for run eco1-1. The fill entry's select gates feed the lane groups' bound compares as well as the write data: 19 of the 21 size terms have five logic loads at the select gate (the write-data gate and four others), and the other two have three, and the tap of bit 67 slowed its select gate from a NOR2x1 with a short wire to 72.7 ps on 19 fF. The stage's own extraction agreed with sign-off's figure within 1 ps, so the check inside the stage is kept.

The threshold-swap repair crashed the resizer in its buffer-removal move, although every cell but the new ones was held (dont_touch). The repair now skips buffer removal as well.

What the run showed about the budget (slow corner, arrival at the net, from run signoff-12's database):

.. list-table::
   :header-rows: 1

   * - size bit
     - select gate, logic loads
     - net that reaches only the write-data gate
   * - 62
     - 807 ps, 3
     - 945 ps
   * - 63
     - 830 ps, 3
     - 905 ps
   * - 64, 68, 71, 73 to 76
     - 667 to 732 ps, 5
     - 703 to 783 ps
   * - 65, 67 (first term)
     - 636 and 641 ps, 5
     - 784 and 829 ps
   * - the other ten terms, of bits 65, 66, 67, 69, 70 and 72
     - 615 to 682 ps, 5
     - none (every net of the chain feeds another logic cell)

Write-data bit 1 needs its tap by about 910 ps (1,112 ps required at the macro, less the NOR3, AND3, NAND3 with its wire and the AND2), so bits 62 and 63 cannot be taken on their own nets in time, and ten terms have no net of their own at all.

Next, tried in run eco1-3: each term is taken at the first net of its chain that reaches only its write-data gate, and at the select gate only where none exists. This keeps 11 of the 21 taps off the shared nets, but ten terms still load them, and bits 62 and 63 arrive late at the write-data pin. If it misses, the RTL patch moves the hit-side check to the read side (the cached size from the macros' read data, with the write data unchanged), where the entry-valid register had 291 ps of setup slack in release 1.1.1.
