CTS 1: clock trees, leaf balancing and repair with propagated clocks
=====================================================================

The first clock-tree runs start from the detailed placement without its repair step (``3_place.odb``), build both trees from the approved LVT buffers (BUFx4, BUFx8 and BUFx12) with clock wires estimated on M5, read the functional SDC again with ``::clock_tree_built`` set, and repair setup and hold with the approved list (flow/coral_cc/cts_pre.tcl, cts_post.tcl). Timing is at placement parasitics, SS for setup and FF for hold, with propagated clocks.

Trial A used the placement of the RTL before commit 4d7684d with the tree builder's own clustering. The builder put the 64 clock gates on a tree of their own and the registers on another (``core_clk_regs``). Mean register arrival at SS was 315 ps on ``core_clk`` and 221 ps on ``mem_clk``. Before repair the worst path ran from ``u_desc.dc_base_q`` through the per-lane add to the AS match registers (-257.9 ps). Repair left -60.0 ps and TNS -2,081 ps, and put in 7,536 hold buffers. Of these, 2,770 end at SDFH SI pins, 512 at the data banks' write-data pins and 737 at flop D pins.

Trial B, after commit 4d7684d, showed two faults of the flow and the netlist. The leaf search for the macros' clock buffers matched the clock-gate tree's leaves, and the balancing step then delayed a macro as if it were a register. The descriptor macro was clocked at 479 ps, against about 330 ps for its registers. Synthesis had also shared one 15-bit adder behind the descriptor hit select, so the hit drove a carry chain into the 480 sum registers (-297.4 ps before repair). Commit 7ca0c42 leaves only a four-bit add after the macro read, and the flow now takes leaf nets of ``core_clk_regs`` for the macros and leaves the macros out of balancing.

The spread of register arrivals was measured on the placement of commit 7ca0c42 for several tree settings (arrival at the clock pins, SS, before repair):

.. list-table::
   :header-rows: 1

   * - setting
     - registers behind no gate, 2nd to 98th percentile (ps)
     - gated registers, 2nd to 98th percentile (ps)
   * - builder's clustering (30 sinks within 50 um)
     - 286 to 391
     - 276 to 363
   * - ``-balance_levels``
     - 286 to 391
     - 276 to 363
   * - 12 sinks within 25 um
     - 298 to 377
     - 296 to 383
   * - 12 within 25 um, ``-no_obstruction_aware``
     - 313 to 358
     - 277 to 375

Obstruction awareness stays on, because without it tree buffers land on the macros and are moved by legalization afterwards. The flow keeps clusters of 12 within 25 um and then balances the leaves. Registers on a leaf net more than 20 ps ahead of the upper quartile move behind one more BUFx4, in up to three rounds. On trial C this narrowed ``core_clk`` to 351 to 388 ps (2nd to 98th percentile). A first version also moved the tree buffers that shared a leaf net with registers, which stacked delay buffers above a leaf. It now moves only the registers.

The run that counts used the RTL of commit 36ce995 and the flow of commit fd297bb. That RTL's DC registers each lane's served bit and base sum. The run was ``make flow-cts``, then the clock-tree stage again with the corrected balancing (17 minutes on 8 threads). Its first global route showed ``scan_en`` still on the input pin with 8,062 loads (GRT-0281), because the resizer leaves a net under case analysis alone. The stage now lifts the case analysis of ``scan_en`` after reading the SDC and runs ``repair_design``, which put 779 buffers on two nets. The figures below are from that second run.

::

   core_clk leaf balancing round 1: target 368.3 ps, 560 of 861 leaf nets delayed
   core_clk leaf balancing round 2: target 375.9 ps, 305 of 861 leaf nets delayed
   core_clk leaf balancing round 3: target 379.6 ps, 65 of 861 leaf nets delayed
   mean register arrival at slow: core_clk 351.2 ps, mem_clk 225.8 ps
   mem_clk delay buffers: 4, mean register arrival at slow now 322.6 ps
   [INFO RSZ-0038] Inserted 779 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 8922 hold buffers.
   worst slack max -68.31
   worst slack min 6.50
   tns max -1620.52

.. list-table::
   :header-rows: 1

   * - state
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - cells
   * - trial A, after repair
     - -60.0
     - -2,081
     - +3.3
     - not counted
   * - commit 36ce995, before repair
     - -182.6
     - -20,528
     - not read
     - 52,030
   * - commit 36ce995, after repair
     - -68.3
     - -1,621
     - +6.5
     - 62,737

On the final database of the stage, register clock arrivals at SS (placement parasitics, 5% derate) span 360 to 397 ps on ``core_clk`` and 332 to 362 ps on ``mem_clk`` from the 2nd to the 98th percentile, with the extremes at 321 and 408 ps. The mem_clk registers arrive about 30 ps ahead of the core registers on the median.

After repair, a separate timing run on the database of the first of these two runs (placement parasitics) found 75 failing endpoints. Six are enables of the request buffer's clock gates (worst -76.4 ps), 66 are DC sum registers loaded on a descriptor fill (-45.4 ps) and four are AS match registers (-2.2 ps). The gate enables come from ``req_valid`` with its 410 ps input delay, and the gates are clocked about 180 ps ahead of the registers, at the second level of the tree. That leaves too little of the cycle for the enable and the gate's 67 ps setup. No hold path fails at FF.

The 8,922 hold buffers are 14% of the cells, over twice the plan's estimate of 3,300. In trial A most of them sat on scan paths between neighbouring flops, which this run did not count.

Not run here: timing at extracted parasitics, clock slew and the port-register skew of the sign-off clocks check.
