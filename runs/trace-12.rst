Trace 12: the crossing report, the four-state case and three figures of release 1.1.1
======================================================================================

Every session of this trace read the build of run signoff-12 (release 1.1.1), and for release 1.1 that of run signoff-11, and left them as they were. They ran from a working tree of commit 4f010f0 with the changes below. Outputs went to a build folder of their own. Timing sessions ran one at a time on 4 threads, beside another flow run on the same machine. Two global placements of older commits were built again in clean clones on 3 threads, and no stage past global placement was run.

Crossing report
---------------

The crossing figures of run signoff-12 came from a probe outside the repository. ``scripts/crossing_report.tcl`` now makes them: the final database with its extracted parasitics, one corner a session, the functional constraints read after the parasitics with the clock tree marked as built, and the worst path to each endpoint of each launching clock, check and endpoint kind (macro pin, register or port). It stops with its own error when a direction has no path to a register or macro at either check. ``make flow-crossings`` runs it at the slow and the fast corner through ``FLOW_RUN`` on ``$(FLOW_FINAL)`` with ``$(FLOW_ECO_RESULTS)/6_final.spef``. ``make flow-crossings-cases`` runs each case of ``tests/cases/crossing`` on a copy of the final database, and the report must stop on it with that error. The one case, ``mem_clk_open``, leaves the ``mem_clk`` port driving nothing.

The recipe's command ran on signoff-12's final database and parasitics with ``FLOW_CORES=4``, and every figure equals the record's (slow corner shown, the fast corner equal as well, down to the 45 ``core_clk`` to ``mem_clk`` endpoints at 9.6 ps of hold):

::

   slow setup mem_clk->core_clk macro             640  worst    63.7  p10   222.5  median   483.0 ps
   slow setup mem_clk->core_clk flop              563  worst     7.1  p10    42.2  median    92.4 ps
   slow hold mem_clk->core_clk macro              640  worst    77.5  p10    91.0  median   111.3 ps
   slow setup core_clk->mem_clk flop               45  worst   306.9  p10   311.2  median   331.9 ps
   fast hold mem_clk->core_clk macro              640  worst     7.2  p10    10.9  median    17.2 ps

The probe read the constraints without marking the tree as built, so its port budgets counted from the ideal clock edge. That changed no figure here, because every crossing path starts and ends at a register or macro (each port row reads ``none``). With the final database and parasitics of signoff-12 linked into the build folder, ``make flow-crossings -o flow-final FLOW_CORES=4`` gave the same figures in 64 s, and ``make flow-crossings-cases -o flow-final FLOW_CORES=4`` exited 0:

::

   case mem_clk_open: Error: crossing_report.tcl, 85 crossing_report: no path to a register or macro for setup mem_clk->core_clk, hold mem_clk->core_clk, setup core_clk->mem_clk, hold core_clk->mem_clk

Four-state case
---------------

The line ``build/fourstate/bad.log: No such file or directory`` has the form of bash's message for a redirection into a missing folder. In ``fourstate-bad`` the only such redirection is the negated make's, ``! $(MAKE) ... fourstate ... >$(FOURSTATE_DIR)/bad.log``. When the redirection fails, the make never starts, its status is 1, and the ``!`` turns that into a pass. The same line by hand, with ``build/fourstate`` removed, gives exactly that line and exit 0:

::

   /bin/bash: line 1: build/fourstate/bad.log: No such file or directory
   exit 0

The recipe makes ``build/fourstate/bad/rtl`` two lines earlier, so the folder can only have been missing if something outside the recipe removed it, such as another make in the same build folder. The CI log of that landing was not at hand, and the line was not seen in ``make -j4 fourstate fourstate-bad`` on a clean build folder (three times) or in ``make fourstate-bad`` alone. The old recipe then relied on one grep of ``bad/run.log`` for 'FOURSTATE unknown', which any log of that name passes, whoever wrote it. With a stand-in ``iverilog`` that exits 127, the negated make passed and only that grep stopped the target (``grep: build/fourstate/bad/run.log: No such file or directory``).

``fourstate-bad`` now stops unless the simulation of this run failed with its own message: the case must change ``coral_request.v``, the make of the damaged copy must fail, its ``run.log`` must be newer than the damaged source, hold a ``FOURSTATE unknown`` line, and end in the testbench's ``FOURSTATE FAIL`` verdict. A missing folder or simulator now fails at the log's age.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the case as committed (``make fourstate fourstate-bad``, clean build folder)
     - exit 0, ``FOURSTATE FAIL: watchdog at cycle 2198``
   * - a sed case that changes nothing
     - exit 2, ``fourstate-bad: the case left coral_request.v unchanged``
   * - a sed case that removes only a comment
     - exit 2, ``fourstate-bad: the copy without the reset passed``
   * - a stand-in ``iverilog`` that exits 127
     - exit 2, ``fourstate-bad: the simulation did not run, see build/fourstate/bad.log``

Shift-mode hold at SS
---------------------

Sign-off's shift-mode hold at SS is 26.54 ps, on ``scan_in[11]`` to ``u_tag.replay0[147]$_DFFE_PP_/SI``, as in its functional mode. The flow's shift-mode report reads 29.08 ps. In shift mode ``scan_en`` holds every clock gate's SE pin at 1. With the kit's own SEQ libraries, which the flow's sessions read, OpenSTA then passes no rising edge through the gates, a trap that sign-off's notes on tool traps name for ASAP7. Sign-off's session reads copies of those libraries in which the clock gate's timing group from CLK to GCLK has no ``when`` condition. Both sessions read the same shift-mode SDC, with its case analysis, derates and propagated clocks. Sign-off reads its own extraction before and again after the SDC and sets on-chip variation, while the flow's session reads the flow's extraction once, before the SDC. None of these moved the figure: the flow's session with on-chip variation set read 29.08 ps again, and with the flow's extraction and the condition removed it read sign-off's 26.54 ps.

In the flow's session the gated registers get no rising arrival (``u_collector.g_lane[0].data_q[3]$_DFF_P_/CLK ... max_rise -INF``), so ``at_mean_arrival`` takes the mean of the ungated registers alone and picks another reference register for every ``core_clk`` port budget. The ``core_clk`` input ports' hold paths then start about 7.4 ps later, and ``scan_in[11]`` reads 33.92 ps. The worst shift-mode hold moves to ``scan_in[15]`` into ``u_mem_port.high_q[79]$_DFFE_PP_/SI``, a ``mem_clk`` path whose reference is the same in both sessions and which reads 29.08 ps in both. A session with the same script and scratch copies of the three slow-corner SEQ libraries, whose only change is that condition line, gave sign-off's reference, mean and figure.

.. list-table::
   :header-rows: 1

   * - shift mode, SS, final database
     - flow's session, kit libraries
     - the same, clock-gate condition removed
     - sign-off
   * - ``core_clk`` mean register arrival
     - 339.03 ps
     - 332.26 ps
     - 332.26 ps
   * - ``core_clk`` reference register
     - ``u_address.first_line0[8]``, 317.34 ps
     - ``u_collector.g_lane[0].data_q[3]``, 309.96 ps
     - the same, 310.0 ps
   * - ``scan_in[11]`` to ``u_tag.replay0[147]``
     - 33.92 ps
     - 26.54 ps
     - 26.54 ps
   * - worst hold
     - 29.08 ps (``scan_in[15]``)
     - 26.54 ps
     - 26.54 ps

The sign-off figure stands. The flow's shift-mode report and the chip-level session of ``make handoff-chip``, which reads the same libraries, share the blind spot, so their agreement in shift mode says nothing about the 5,056 of the 8,005 flops of the final netlist that hang behind a clock gate. The gated registers that were read got no rising arrival, but the number of shift-mode checks that the flow's session leaves untimed was not counted.

core_clk port-register skew at TT and FF
----------------------------------------

Sign-off puts the worst ``core_clk`` port register of release 1.1.1 at every corner at ``u_request.handle0[4]$_DFFE_PP_`` (``0.025947 ns ... at 0.2699, mean 0.244`` at TT), one of 12 request-handle registers on the leaf net of ``leaf_delay_674``. The flow's clock report gives the same register on the final database (26.9 ps at TT, 25.7 ps at FF against the mean of all registers). Release 1.1's final database is not on this machine, so the routed databases of run signoff-11, whose stages up to and including detailed routing gave the figures of signoff-10, and of run signoff-12 were read with the flow's clock report session at TT and FF. After the tree both builds put that register 28.4 ps after the mean at TT, and their clock-tree logs give the same leaf balancing, gate moves and means, and differ only in the ``mem_clk`` delay buffers, so the ``core_clk`` tree is the same.

.. list-table::
   :header-rows: 1

   * - routed database, after the mean of all ``core_clk`` registers
     - release 1.1 (signoff-11), TT / FF
     - release 1.1.1 (signoff-12), TT / FF
   * - ``u_request.handle0[4]``
     - +17.6 / +17.9 ps
     - +28.2 / +26.7 ps
   * - ``u_collector.g_lane[13].data_q[31]``
     - +25.0 / +18.6 ps
     - +7.7 / +2.4 ps
   * - ``core_clk`` mean
     - 263.6 / 209.5 ps
     - 259.9 / 206.6 ps

The handle registers moved by their routed clock wire. The net from ``clkbuf_4_1__f_core_clk_regs`` to ``clkbuf_feed_9`` took M5 76 um and M6 55 um in release 1.1, and M5 41 um, M6 55 um and M7 55 um in release 1.1.1. The arrival at ``clkbuf_feed_9`` went from 195.4 to 200.8 ps at TT, and at the registers from 281.2 to 288.0 ps, while the mean fell by 3.7 ps. In release 1.1 the late register was a collector lane 13 register, whose last leaf net took 58 um of M5 there and 5 um in release 1.1.1. Both nets route on M5 to M7 in the global-route stage, after a hold repair that left 2,817 buffers in release 1.1.1 against 3,350, so the global router saw another design. The rise comes from the routes of these few clock nets and not from a change of the ``core_clk`` tree. The ``mem_clk`` setting reaches them only through the design that the router saw, and the skew stays under its 45.5 ps limit.

SLVT share of CI's global placement
-----------------------------------

Both figures come from the cell report (``make cell-report CELL_REPORT_DB=$(FLOW_GLOBAL)``, ``slvt_pct``) of ``make ci``. Sign-off's early check reports no SLVT share. 13.08% is the first CI record, at commit 204926d, and 13.19% that of 4ba2cec. In the runs table the sentence with 13.08% had come to stand after the CI run of 62e96c0, but the cell report of that run reads 15.20% (8,100 of 53,272), as does that of 3cc054c, and the sentence is corrected there. The counting did not change, as the global placements built again in this trace show:

.. list-table::
   :header-rows: 1

   * - commit, database
     - SLVT share
     - SLVT of standard cells
   * - 4ba2cec, global placement built again
     - 13.19%
     - 7,097 of 53,806
   * - 936b675, global placement built again
     - 15.20%
     - 8,100 of 53,272
   * - 2c9d202 (signoff-11) and 6bb8681 (signoff-12), their global placements
     - 15.20%
     - 8,100 of 53,272
   * - 4ba2cec, synthesized netlist
     - 17.02%
     - 9,053 of 53,178
   * - 936b675, synthesized netlist
     - 18.91%
     - 9,974 of 52,754

4ba2cec gives its old figure on this machine, and the only change that reaches synthesis and placement between 4ba2cec and 936b675 is that commit's descriptor-unit change (the fill-entry select copies on the ungated clock). Synthesis already maps 921 more cells to SLVT. Every later global placement read here gives 15.20%: 936b675, releases 1.1 and 1.1.1, and the two latest CI runs.

Not done
--------

- The CI log with the ``bad.log`` line was not read, so what removed ``build/fourstate`` in that landing is not known. The missing-folder case was shown by hand on the old recipe's line, not through ``make ci``.
- ``make ci`` and ``make signoff`` were not run with these changes. ``flow-crossings`` and its case ran on signoff-12's database, not on a build of this tree.
- The number of shift-mode checks left untimed by the flow's sessions behind clock gates was not counted, and the flow's shift-mode report and the chip-level session were not changed to time them.
- Release 1.1's port-register skew was read on signoff-11's routed database, not on signoff-10's final one. Why the global router took another route for those two clock nets was not traced.
- The ``core_clk`` figures at SS were not read again, and the synthesis change of 936b675 was not read cell by cell.
