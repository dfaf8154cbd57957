Trace 17: release 1.3's figures for the integration notes
=========================================================

The integration notes, the plan, the verification notes and the README gave clock arrivals, scan chain lengths, power, hold-buffer counts and test figures of earlier layouts as the block's. Release 1.3's figures were read from the outputs of the runs that built it, which were still in the build folder of runs signoff-15 to signoff-17, and two read-only timing sessions on ECO 1's final database added the rest. No stage was run and no database was written.

Sources
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - read from
   * - mean clock arrival, port-register deviation and ``mem_clk`` offset at SS, TT and FF; power split; static IR drop
     - sign-off's report of ``coral_cc_eco1`` in run signoff-17 (clocks, power and ir checks)
   * - ``mem_clk`` offset after the tree
     - the clock-tree stage's log in run signoff-15
   * - scan chain lengths
     - the shift simulation of ``make eco1-own`` in run signoff-17
   * - the views' session and the timing model's comparison
     - ``make eco1-handoff`` in run signoff-17
   * - bench cycles, coverage and mutants
     - sign-off's reports of ``coral_cc`` (run signoff-16) and ``coral_cc_eco1`` (run signoff-17)
   * - ECO 1's taps and cells
     - the ECO stage's log in run signoff-17, and sign-off of ``coral_cc`` in run signoff-16 for the D pin of ``dc_entry_valid``

::

   port_skew/func/SS/core_clk: 0.035116 ns (at most 0.04545), u_collector.g_lane[1].data_q[8]$_DFF_P_/CLK at 0.3866, mean 0.3515
   port_skew/func/SS/mem_clk: 0.01416 ns (at most 0.0909), u_mem_port.high_q[35]$_DFFE_PP_/CLK at 0.3706, mean 0.3848
   mean register arrival at slow: core_clk 349.3 ps, mem_clk 223.9 ps
   mem_clk delay buffers: 7, mean register arrival at slow now 393.2 ps
   SCAN chain 14 shifts through 280 flops
   SCAN chain 15 shifts through 281 flops
   SCAN PASS: 16 chains, 7999 flops

Of the 14 chains on ``core_clk``, chains 3, 6, 10 and 13 hold 532 flops and the others 531. Chain 14 and chain 15 each hold one flop more than in release 1.1.1, whose chains release 1.2 kept: the memory port's hand-off of release 1.3 adds two ``mem_clk`` registers.

Hold buffers
------------

``scripts/hold_report.tcl`` ran through the flow's ``run`` target, as the last step of ``make flow-hold`` runs it, on ECO 1's ``6_final.odb`` and ``6_final.spef``, with 4 threads, in about 5 minutes:

::

   hold buffers of 6_final.odb, corner fast, parasitics extracted, 6_final.spef
   worst hold slack 5.1 ps
   by endpoint, where a sink of class other is replaced by the endpoint of the worst hold path through it
   macro write data        1239     90.32
   flop data               2741    199.82
   scan enable                4      0.29
   scan input               208     15.16
   flop data            core_clk to mem_clk 154, input port 1835, mem_clk to core_clk 2, register of same clock 750

.. list-table::
   :header-rows: 1

   * - hold buffers by endpoint
     - release 1.1.1 (signoff-12)
     - release 1.3 (ECO 1's database)
   * - macro write data
     - 733
     - 1,239
   * - flop data (behind input ports)
     - 2,254 (1,957)
     - 2,741 (1,835)
   * - scan input and scan enable
     - 179
     - 212
   * - all
     - 3,166
     - 4,192

The block has 1,026 more hold buffers than release 1.1.1 and is over the plan's estimate of about 3,300. The macro write-data class takes 506 more, and the ``mem_clk`` mean now stands 33.3 ps after that of ``core_clk`` at SS, against 48.4 ps in release 1.1.1. Neither this nor the 541 buffers of the repair stage (signoff-15) was traced.

Clock gates in shift mode
-------------------------

Run trace-12 found that the flow's shift-mode sessions left the registers behind clock gates untimed: with ``scan_en`` held at 1 by case analysis, the kit's own clock-gate libraries pass no edge. A probe session outside the repository read ECO 1's final database with release 1.3's shift-mode constraints, the kit libraries that the flow reads, placement estimates and propagated clocks at SS:

::

   probe: case on scan_en: X
    26.9  311.3 ^ u_collector.g_lane[0].u_cg_lane.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    35.3  404.9 ^ leaf_delay_80/Y (BUFx4_ASAP7_75t_L)
     0.3  405.2 ^ u_collector.g_lane[0].data_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Release 1.3's shift-mode constraints leave ``scan_en`` free, so the gates pass their edge and the gated registers are timed in the flow's shift sessions too. In run signoff-17 the views' session, the flow's shift-mode report and sign-off read the same shift-mode slacks at both corners. The README no longer lists the item. The probe read placement estimates, so its delays are not figures of the block.

Not done
--------

- Release 1.2's clock arrivals and power split were not written in the records of signoff-14, and its build no longer exists, so the release comparison gives them as not recorded.
- No stage, sign-off run or hand-off target was run again. The figures are those of the runs named above.
