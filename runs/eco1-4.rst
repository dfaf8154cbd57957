Run eco1-4: the revised ECO 1 to its estimate
=============================================

The fourth trial ran the ECO stage of commit 4833fdb (the revised change of Coral-CC design plan, ECO 1: null descriptors) on the copy of run signoff-12's final database that eco1-1 to eco1-3 used, with ``ECO1_STOP_AT=estimate`` in the environment, which ends the stage with an error after the estimate on the incremental global route. No detailed route was run, since the clean-checkout build of run signoff-13 was routing on the same machine and two routes do not fit in its memory.

::

    eco1: start setup 7.1 ps, hold 7.2 ps
    eco1: 21 fill size terms, fill valid bit _26351_
    eco1: the valid bit also feeds _69638_ (INVx1_ASAP7_75t_R), which keeps it
    eco1: the valid bit feeds _63313_ and _81490_/B
    eco1: the hit word's bit 1 comes from _69633_ into _81492_/A2; way-0 hit _26474_, its inverse _26478_
    eco1: _26474_ taken at net8311, 169.7 ps of slack
    eco1: _26478_ taken at net8300, 282.0 ps of slack
    eco1: 16 cells added: OR5x1 (x10), OR5x2, OR3x2 (x2), AO22x1, AND2x2 (x2), all LVT
    eco1: 23 fill cells taken out
    eco1: 71 nets changed, 55 of them lose their wires
    eco1: through the 71 changed nets, on the global route's estimate, setup 40.9 ps, hold 53.9 ps

The counts equal the plan's estimate: 16 cells, and 71 nets (16 new, 55 that gain or lose a pin). The worst setup path through the changed nets, 40.9 ps, is release 1.1.1's own path through read-data bit 64 of ``u_desc_ram1`` at the macro's pin, whose slack was 40.9 ps before the change; the new paths have more. The first trials' estimate read 27.9 ps above the routed figure's in eco1-1, so this figure decides nothing by itself.

A copy of the stage kept outside the repository, with the stop replaced by a fill and a database write, gave an unrouted ECO database. On it:

- ``signoff run signoff/coral_cc_eco1.toml --only equiv,frozen``: equiv passed against the revised RTL patch's synthesis (``make eco1-synth``), compared with ``scan_en`` at 0, and frozen passed on its 6 items.
- ``make eco1-own`` with ``ECO1_GDS`` pointed at that database: the floorplan check in both modes, the cell report, the scan shift simulation through all 16 chains and its failing case, and the four-state runs on the patched RTL and on the ECO's netlist with its failing case all passed. This was the first run of these targets through make.

The patched bench on the revised RTL, ``signoff run signoff/coral_cc_eco1.toml --only lock,design,bench,coverage,mutants,faults``: every check passed. Mutants caught 28 of 30 and 18 of 20 (survivors 9, 10, 97 and 104, as in release 1.1.1), none drawn on the new lines, and both faults (``hit_term_dropped`` and ``fill_term_dropped``, each one term taken out) fail the bench. Figures: latency 8, 1.0 cycles a pass, 98,259 bench cycles.
