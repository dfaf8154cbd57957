Placement 3: placed timing with scan and repair
===============================================

The run takes the RTL of commit 449b330 from synthesis through detailed placement and the timing repair after it (``make flow-place``, 31 minutes on 8 threads), with the floorplan, halos and fence of placements 1 and 2.

Synthesis at the slow corner with the approved cells left 49,658 cells: 7,969 DFFHQNx1 and 4 DFFASRHQNx1 flip-flops and 64 clock gates, 6,409 um2 of standard cells after dead logic is removed. At 48% with the macros' 9,983 um2 that gives a core of 150.12 x 227.34 um and a die of 154.44 x 231.66 um. After the floorplan, 7,965 flip-flops are SDFH. The reset synchronizers keep their 8 plain flip-flops. After global placement they are stitched into 16 chains: 14 of 529 on ``core_clk`` and 279 and 280 on ``mem_clk``.

The first repair run showed 2,832 supply pins off VDD and VSS in ``check_floorplan``. Those were the buffers that the post-placement repair had added, which the flow never connected. The repair step now ends with ``global_connect`` and ``check_power_grid``, and the rerun gives the same placement with every supply pin connected.

Timing is the committed functional SDC at the slow corner (5% derate, 10% on the SRAMs, 30 ps setup uncertainty), with ideal clocks and placement parasitics (flow/coral_cc/report_timing.tcl):

::

   core_clk  WNS    -22.1 ps  TNS     -386.6 ps     50 failing endpoints
   mem_clk   WNS      0.0 ps  TNS        0.0 ps      0 failing endpoints
   replay loop: slack 73.2 ps, from u_replay_loop/leader_line[4]$_DFFE_PP_/QN to u_replay_loop/leader_line[5]$_DFFE_PP_/D
   tag to bank: slack 126.6 ps, from u_tag_ram.u_macro/rd_out[201] to u_bank1.u_macro/addr_in[1]
   bank to collector: slack 250.9 ps, from u_bank2.u_macro/rd_out[0] to u_collector.g_lane[28].data_q[0]$_DFF_P_/D
   worst overall: slack -22.1 ps, from u_desc.dc_base_q[2]$_DFFE_PP_/QN to u_address.g_group[1].match0[1]$_DFF_P_/D
   standard cells 52376, SLVT 6161 (11.8%)

Of the 50 failing endpoints, 46 are match registers of the AS stage, 3 are the descriptor stage's bound-check registers (``u_desc.dc_in_bound_q``) and one is a leader-line register of the loop (-1.0 ps), loaded from the skid buffer's read pointer ``u_address.read_ptr``. The loop's own path keeps 73 ps. The worst path adds the descriptor's base to a lane offset and compares the lane's line with the first leader's: 871 ps of arrival against 849 ps required, nearly all in SLVT cells already, so sizing cannot close it and it goes back to the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - failing endpoints
   * - global placement
     - -215.8
     - -12,130
     - not counted
   * - detailed placement
     - -219.8
     - -12,665
     - 135
   * - after repair
     - -22.1
     - -386.6
     - 50

The repair also found 497 hold violations against ideal clocks and put in 1,368 hold buffers. ``check_floorplan`` passes on the placed database in both modes, and ``signoff run --early`` on it passes lock, placement, exceptions, constrained and sdc, once the configuration has port entries for the scan pins in functional mode and the functional pins in shift.

.. image:: placement.png

The picture (made by flow/coral_cc/picture.py from the placed DEF) shows the cells in blue, the macros dark, the loop fence green and the keep-out red. The cells crowd the west half, around the lane band and the bank channels, and the east of the core above the tag macro stays nearly empty.

The global placer's own congestion estimate ended with 1.99% of its tiles over capacity (the top 0.5% at 1.09) and stopped short of its target (GPL-0089). Global routing has not been run, so that estimate is the only figure for congestion so far.

Not run: clock tree, routing, and timing at the fast corner. Hold and every slack here are before the clock tree.

A rerun of ``make flow-place`` with the files of commit 35be4fe, whose post-placement repair sets the approved list first, gave the same 52,376 cells, and a separate timing run on its repaired database at SS read the same WNS (-22.1 ps) and TNS (-386.6 ps). The cell report on its repaired database reads 0 cells outside the approved list and an SLVT share of 11.76% (RVT 31,457, LVT 14,758, SLVT 6,161).
