Run eco1-3: third trial of ECO 1
================================

The third trial ran the ECO stage of commit f0fcd5e on the same copy of run signoff-12's final database. Each size term is taken at the first net of its buffer chain that reaches only its write-data gate, and at the select gate only where no such net exists (run eco1-2). The threshold-swap repair skips buffer removal. The stage took 38 minutes, and the detailed route again ended with 0 violations.

::

    eco1: 18 fill cells taken out
    eco1: 35 nets changed, 23 of them lose their wires
    eco1: through the 35 changed nets, on the global route's estimate, setup 57.6 ps, hold 39.9 ps
    eco1: through the changed nets, on the routed wires, setup -58.5 ps, hold 64.4 ps
           0* | ... |  -58.512 | ... |  -142.4 |  27 | u_desc_ram0.u_macro/wd_in[1]
           7* | ... |  -15.132 | ... |   -24.5 |  27 | u_desc_ram0.u_macro/wd_in[1]
    eco1: after the repair, setup -15.2 ps, hold 64.4 ps: NOR3x1_ASAP7_75t_SL, ..., AND3x2_ASAP7_75t_SL, ...,
          NAND3x2_ASAP7_75t_SL, AND2x6_ASAP7_75t_SL, AND2x2_ASAP7_75t_SL
    Error: eco1.tcl, 536 eco1: the changed nets miss timing: setup -15.2 ps, hold 64.4 ps

Moving the taps off the shared nets took the served-lane registers out of the worst paths: the worst endpoint is write-data bit 1 again. The taps of bits 62 and 63 arrive at 945 and 905 ps on their own nets, so the new term reaches the macros' pin too late. The repair swapped five new cells to SLVT and sized the write-data AND2 from x4 to x6, and gained 43 ps, but it ended at -15.1 ps. The stage stopped as written, so no database was kept. The x6 cell is 0.648 um wide against the x4's 0.54 um in the kit's LEF, although the repair was asked to keep each cell's footprint, so a kept database would have needed that cell placed and routed again, which the stage does not do after its route. That is a fault of the stage, left for the next version: its repair must take only threshold twins.

The three trials show that any function of the fill entry's 15 size bits on write-data bit 1 of the descriptor macros misses setup by 15 to 60 ps. That path had 63.7 ps of slack on bit 62 in release 1.1.1, and the OR of 15 bits adds four cell levels and a wire of about 60 um. The next version of the change leaves the write data alone. The cache word keeps the entry's valid bit, and the hit-side check reads the cached size from the macros' read data, where ``dc_entry_valid`` had 291 ps of setup slack in release 1.1.1 (Coral-CC design plan, ECO 1: null descriptors, to be revised with it). The fill-side check of a load that fills its own entry stays on the fill entry's size bits, with the taps of this run, into ``dc_entry_valid`` only. That changes the RTL patch, the gate change and the estimate, and it was not run in this session.
