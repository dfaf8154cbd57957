Run eco1-1: first trial of ECO 1
================================

The first trial of the ECO stage (``flow/coral_cc/eco1.tcl`` at commit a18a93c, before its timing fix) ran on the final database of run signoff-12 (release 1.1.1, variant ``vt``), copied with its build folder, and was followed by a full ``signoff run signoff/coral_cc_eco1.toml -j 8``. It was not a clean-checkout run: the release's database was not rebuilt.

Estimate, written before the run (Coral-CC design plan, ECO 1: null descriptors): 11 cells added, none removed or moved, about 35 nets routed again. The stage's own count after the edit was 12 cells, because the valid bit is gated in two places (write-data bit 1 and the next state of ``dc_entry_valid``), and 35 changed nets.

What the stage printed::

    eco1: start setup 7.1 ps, hold 7.2 ps
    eco1: 21 size terms, valid bit _26351_
    eco1: the valid bit also feeds _69638_ (INVx1_ASAP7_75t_R), which keeps it
    eco1: the valid bit feeds _63313_ and _81490_/B
    eco1: 20 fill cells taken out
    eco1: 35 nets changed, 23 of them lose their wires
    eco1: through the 35 changed nets, setup 27.9 ps, hold 53.7 ps
    eco1: 12 cells added, 20 fill cells taken out, 17 fill cells put back

The detailed route kept every other wire and ended with 0 violations after 30 minutes at 8 threads (peak 27 GB). The stage took 38 minutes in all, with the final report and the GDS.

Sign-off: ``SIGNOFF FAIL coral_cc_eco1 (not signed off): 28 passed; failed: frozen, slack, record``.

- ``equiv`` passed against the patched RTL's synthesis, so the gate change is the RTL change.
- ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``faults`` (the new term taken out fails the bench), ``routing``, ``drc``, ``lvs``, ``clocks``, ``ir`` and ``power`` passed.
- ``frozen`` failed only on its except entry: ``frozen.except names that match no change: FILLER_*``. The frozen check does not count fill cells, so the entry was taken out.
- ``record`` failed because ``runs/signoff.csv`` has no row for ``coral_cc_eco1`` yet.
- ``slack`` failed::

      fail setup/func/SS: -0.061716 ns (at least 0), u_desc.dc_handle[1]$_DFFE_PP_/QN to u_desc_ram0.u_macro/wd_in[1];
      13 of 16950 endpoints miss, by 0.2911 ns in all

The path runs from the fill entry's select register through the select gate of size bit 63 (831 ps), the new NOR3, AND3 and NAND3 (the NAND3x1 took 103 ps on the wire from x = 62 um, y = 106 um to the descriptor unit), the write-data AND2 ahead of the existing buffer (67 ps) and that buffer (66 ps), and reaches the macros' write-data pin at 1,173 ps against 1,112 ps required.

The stage's estimate, +27.9 ps, was taken on the global route with the extracted parasitics read back over it, so the changed nets that existed before kept their old wires in the timing, and it missed the routed figure by 90 ps.

Figures against release 1.1.1 (sign-off, SS and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (signoff-12)
     - eco1-1
   * - cells added, removed, moved, resized
     - none
     - 12, 0, 0, 0
   * - nets routed again
     - none
     - 274
   * - setup SS / FF (ps)
     - +7.1 / +162.7
     - -61.7 / +161.5
   * - hold SS / FF (ps)
     - +26.5 / +7.2
     - +25.6 / +7.3
   * - workload power (mW)
     - 74.83
     - 74.89 (the bench's workload has 99 null loads more)
   * - IR drop VSS (%)
     - 1.09
     - 1.09
   * - routed wire (um)
     - 688,766
     - 689,724

Fix, tried in run eco1-2: take the size terms at the same select gates but gate write-data bit 1 at the macros' pins behind the existing buffer (one stage less), drive the long wire with an x2 NAND3 and x2 AND3 cells and an x4 AND2, place the two AND2 cells first so that the NAND3 sits between its inputs and its loads, and judge the cone on an extraction of the routed wires inside the stage, with threshold swaps of the new cells as its only repair.
