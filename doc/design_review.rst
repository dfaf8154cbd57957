Coral-CC design review
======================

The plan was reviewed by reading it against the requirements, in separate passes on ordinary operation, on limits, errors and mode changes, and on the timing, area, pin and power budgets. A finding was reported only with a case that fails, worked through the plan step by step. Rows R1 to R12 are the findings of that review. Rows R13 to R16 are further failing cases against the revised plan and specification, R16 found by a probe of the testbench. Rows R17 to R20 were found in the sign-off results of runs signoff-4 and signoff-5, and R21 and R22 in those of signoff-6, and they were reviewed against the plan's clocking, power grid, DC and closure sections. Rows R23 to R25 come from the hold-buffer counts of release 1.0 (runs hold-1 and hold-2) and from trial scan-2, and were reviewed against the plan's clocking, scan and routing-layer sections for release 1.1, whose clock structure and scan order they change. Row R26 comes from the hold-buffer counts of release 1.1 (run signoff-10) and trial hold-4, and was reviewed against the plan's clocking section, the clock specification and the integration notes' clock and timing-model sections for release 1.1.1, whose ``mem_clk`` root it moves one delay buffer later. Rows R27 to R31 come from a fresh review of ECO 1 (Coral-CC interface, Errors, check 4, and Coral-CC design plan, ECO 1: null descriptors), which was given only the requirements, the interface manual and the plan, and worked the null-descriptor cases through them step by step. Rows R32 to R35 come from a second fresh review, with the same three documents only, of the revised ECO 1 (Coral-CC design plan, ECO 1: null descriptors), which worked 18 cases through it; every case met the interface manual, and the rows are gaps in what the plan stated. Row R36 was found in the results of run signoff-14, by comparing the routed wires of release 1.1.1's and the ECO's final databases net by net, and was reviewed against the plan's ECO 1 section. The fixes are in Coral-CC design plan and Coral-CC interface. The last column gives each covering test or run with its result, or says that it has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Latency was counted with a register after the banks. A single-line hit is then sampled at edge 9 or 10, and at 8 dwords per pass a load touching both halves of a line needs 10 or 11 cycles, over the limit of 9.
     - high
     - Latency is counted edge to edge. The banks take their address from the way compare, and no register sits between the banks and the collector. A hit takes 8 cycles, 9 at 8 dwords per pass.
     - Bench run workload measures hit latency on isolated single-line hits in both halves of a line: 8 cycles (sign-off run function, commit 1402c1d). Placed timing of the bank-to-collector path at SS with ideal clocks: +250.9 ps (run placement-3, commit 449b330). On the final database with extracted parasitics and propagated clocks: +124.2 ps (run eco-1).
   * - R2
     - A base aligned to 64 bytes but not to 256 (0x4000_0040) read the wrong line, and a base ending in 0x4 put lanes of two lines into one pass.
     - high
     - The base is dword aligned. Each lane adds ``base[5:2]`` to ``offset[15:2]``, and lanes are grouped by their 11-bit relative line.
     - Bench run align, with the base at every dword position and lanes across a line edge: passes (run function, commit 1402c1d).
   * - R3
     - A table entry fetched with its valid bit clear was either fetched again on each access or served as valid.
     - medium
     - The cache word keeps the entry's valid bit apart from the cache valid bit. An invalid entry is cached and answers zeros with ``rsp_err``.
     - Bench runs replace and errors, invalid entry accessed again with the fetch count checked: pass (run function, commit 1402c1d).
   * - R4
     - A memory reset between the beats of a fill left the second beat with the memory agent. It was then taken as the first beat of the re-issued fill, and all later fills stayed one beat out of step.
     - high
     - ``mem_rst_n`` resets the whole memory-port domain, the agent on the far side included. The testbench's memory model follows that rule.
     - Bench runs mem_reset and both_resets, memory reset between beats and before the first beat: pass (run function, commit 1402c1d).
   * - R5
     - A fill for line A still in flight at a core reset was written as the line of the next miss, B.
     - high
     - The memory side marks the fill orphaned while the core side is in reset or sweeping, takes and drops its beats, and takes no new request until it has.
     - Bench run core_reset, a fill of 200 to 220 memory cycles across a core reset and sweep, then a miss to another line: passes (run function, commit 1402c1d).
   * - R6
     - A table base change left stale descriptors, an unaligned table base split entries across lines, and neither the reset values nor a table of 2^20 entries were defined.
     - medium
     - A base write sweeps the descriptor cache. The base is 64-byte aligned, the size register has 21 bits, the registers reset to base 0, size 0 and disabled, and addresses wrap modulo 2^48.
     - Bench runs config, errors and core_reset, every operation among loads and a load in the first cycle of req_ready after reset: pass (run function, commit 1402c1d).
   * - R7
     - The timed crossing between ``core_clk`` and ``mem_clk`` depends on the skew between two chip clock pins, which the block's timing model cannot show.
     - medium
     - Coral-CC integration notes give a 25 ps pin-to-pin allowance, and the constraints add it as inter-clock uncertainty.
     - The clock-tree stage buffers ``mem_clk`` ahead of its root to match the core tree. On the routed database the mean register arrivals at SS are 349 ps on ``core_clk`` and 307 ps on ``mem_clk``. Hold is met at every corner, and the worst path of each of the 72 setup misses starts at a ``core_clk`` register or port, so no miss is a crossing path (run signoff-2).
   * - R8
     - Ports went on accepting for two or three cycles after a reset pin fell, and the first refused cycle depended on where the pin fell in the cycle.
     - medium
     - The synchronizers clear at once when the pin falls, and their output gates the handshake outputs.
     - Bench runs core_reset, mem_reset and both_resets with requests and beats offered as the pin falls: pass (run function, commit 1402c1d). Four-state run: passes, and fails on a copy whose ready register has no reset.
   * - R9
     - Pick, select, compare, clear and the next warp's load took about 980 ps at SS in LVT cells, longer than the 909 ps period before uncertainty and derate, and the loop cells spread over 87 um of the lane band.
     - high
     - AS precomputes the next warp's first leader, line and match mask, and the loop holds the leader's line. The loop has its own placement region and may use SLVT. The equality matrix in AS is kept in reserve.
     - Bench throughput figure: 1.0 cycle a pass (run function, commit 1402c1d). Placed timing of the replay loop at SS with ideal clocks: +73.2 ps (run placement-3, commit 449b330). On the routed database of run route-2: -22.7 ps, and +5.9 ps inside the loop after the repair of run eco-1. Sign-off still lists three ``u_replay_loop`` endpoints among its 72 setup misses (run signoff-2).
   * - R10
     - A port register wired straight to its pin leaves the port without the buffer that sign-off requires, on all of about 1,950 ports.
     - low
     - Each port has one buffer and then its register. The buffers are counted in the size estimate.
     - Sign-off electrical check: no port meets logic without a buffer (run signoff-2).
   * - R11
     - The flop count was given as about 6,000, while the units add up to about 7,800.
     - low
     - The estimates were corrected.
     - First synthesis: 7,952 flip-flops and 48,350 cells at 16 dwords a pass (run synthesis, commit 1402c1d). At commit 36ce995: 8,001 registers and 52,442 cells (run checks-grt).
   * - R12
     - Column B's read data and the bank address can cross column A only on M6, because the macros block M1 to M4 and M5 and M7 are vertical.
     - low
     - The crossing is budgeted on M6, and the M6 straps are kept sparse over the bank columns.
     - Global route of commit 36ce995: no overflow on any layer, M6 at 17.2% of its derated capacity and M7 at 12.4% (run route-1). The router's report from its fifth pass showed single overflowed tiles at the replay-loop fence and none over the banks.
   * - R13
     - A reset asserted near a clock edge reaches ordinary registers inside their setup window while the other, running domain samples them.
     - high
     - Two plain flops follow each asynchronously cleared pair and give the domain's synchronous reset, which the other domain samples as a timed path. On the memory side the cleared pair gates the port pins alone: the request and beat registers take their enables from the synchronous reset, and a fill reaches the core side two ``mem_clk`` edges after its last beat, where that reset clears it if the pin was low at the beat's edge, so that its fetch is requested again. On the core side the cleared pair also enables the request buffer's registers through ``req_ready``, and the synchronous reset holds every core register by the third edge, the first at which their state could start a fetch (Coral-CC design plan, Resets).
     - Bench runs of each reset alone in mid-traffic: pass (run function, commit 1402c1d). The crossings check on the global-route netlist finds only the two reset pins into their synchronizers' first flops and passes (run checks-grt, commit fd297bb). At extracted parasitics, the reset synchronizers' paths from the pins have 887 ps of slack, and hold is met at every register (run signoff-2). The memory side's reset window, with ``mem_rst_n`` falling 30 ps before and after a second beat's edge and the fall reaching the port's registers 50 ps after the pins (``make reset-window``): passes at commit c911858 and fails on release 1.2's memory port with the fill handed to the core side (CI run of c911858, own checks of runs signoff-15 and signoff-16). Release 1.3 carries the mend: its base layout signed off in run signoff-16 (SIGNOFF PASS of ``coral_cc``) and ECO 1 on it in run signoff-17 (SIGNOFF PASS of ``coral_cc_eco1``). The core side's window is argued in the plan and has no run of its own.
   * - R14
     - A core reset alone leaves accepted loads unanswered, and nothing said whether the scheduler forgets them.
     - medium
     - The specification now requires ``core_rst_n`` to be asserted together with the reset of the request tracking in the scheduler and register file, in Coral-CC interface and Coral-CC integration notes.
     - Bench run core_reset, whose scoreboard drops the outstanding requests with the reset: passes (run function, commit 1402c1d).
   * - R15
     - The in-memory descriptor had no bit positions, so the block and the reference model could read different fields.
     - medium
     - The specification gives base at bits 47:0, size at 80:64 and valid at 96, little-endian bytes, with reserved bits ignored.
     - Every bench run sets the reserved descriptor bits at random, checked against the reference model: pass (run function, commit 1402c1d).
   * - R16
     - A ``mem_rst_n`` pulse one ``core_clk`` cycle long made the block raise a second fetch of a line while the first was outstanding, and a ``core_rst_n`` pulse that spans no clock edge skipped the sweep. The specification gave no minimum pulse width.
     - medium
     - The interface now requires ``core_rst_n`` low across at least one ``core_clk`` edge and ``mem_rst_n`` across at least two ``mem_clk`` edges. The RTL is unchanged. A block that tolerates shorter pulses would need the memory side to wait for the core side's acknowledgement of its reset.
     - Bench run core_reset with pulses of one and two cycles: passes. The short-pulse failures were seen only in a probe outside the bench.
   * - R17
     - One ``dc_handle[1]`` register selects the fill's entry for the sum registers of all four DC lane groups, and its fan-out missed setup by 12.5 ps on seven endpoints (run signoff-4).
     - high
     - Each lane group has its own copy of the select (handle bits 1:0), kept apart through synthesis and loaded with ``dr_go`` on the ungated clock. Behind the group's compare gate the copies had been placed 115 um from the mask registers, and that clock net slewed to 62.9 ps at TT (run signoff-5).
     - ``make function`` at commits cd83157 and 936b675: bench, coverage and mutants pass. In signoff-5 no miss starts at the DC handle or select registers.
   * - R18
     - The port registers hang on the common tree, which is balanced on M5 wire estimates, while the router was free to lay clock nets on M2 and M3. Their deviation from the mean grew from about 25 ps after the tree to 47 to 51 ps at sign-off (run signoff-4), over the 45.5 ps limit.
     - high
     - The global-route hook sets the clock layers to M4 to M7, which the router applies to the nets between tree buffers. The flow reports the port-register deviation at SS, TT and FF after the tree and on the final database. A structure of their own for the port registers is not built.
     - Signoff-5: 21.7 ps at SS, 22.9 ps at TT and 29.1 ps at FF. The gain cannot be assigned to the layer setting alone, since the tree also changed.
   * - R19
     - The macros' supply current reached the mesh above M6 only under the M9 straps, every 21.6 um, and the static drop was 2.002% on VDD and 2.03% on VSS (run signoff-4).
     - medium
     - M7, M8 and M9 straps at 10.8 um, with 14 supply pin shapes for each rail.
     - Trial ir-1 on the signoff-4 placement: 1.28% and 1.44%. Signoff-5: 1.03% and 1.09%, with DRC, LVS and grid passing and no global-route overflow.
   * - R20
     - The descriptor macros are clocked about 50 ps after the DC sum registers that capture their read data, and the read path into a sum register of lane group 0 missed setup by 13.9 ps (run signoff-5).
     - high
     - The descriptor macros take their clock one tree stage higher than the other macros.
     - At the clock-tree stage on the placement of signoff-5, setup after the repair went from -31.5 to +0.5 ps. The whole run is signoff-6.
   * - R21
     - The tree builder's last H-tree level drives up to 23 leaf buffers over up to 114 um on one net, and the placement estimate prices such nets at about half their routed delay. One of them took 102 ps to its far leaf buffer, and the request buffer's handle registers behind it set the port-register skew at 52.4 to 63.4 ps, over the 45.5 ps limit (run signoff-6).
     - high
     - Each of those nets feeds its leaf buffers through a BUFx12 for each 30 um group, and the leaf balancing and the late-gate step work on arrivals corrected by a global route of the built tree (Coral-CC design plan, Clock specification).
     - Trial cts-3 on the placement of signoff-6: 35.0, 34.7 and 34.2 ps at SS, TT and FF at global route, against 61.2, 68.8 and 74.4 ps. Run signoff-8: 31.8, 29.7 and 29.2 ps at sign-off, SIGNOFF PASS.
   * - R22
     - The repair stage meets setup in its own view, and its second route of every signal net then moves setup by 27 to 49 ps (runs signoff-4 to signoff-6). No margin held across that route.
     - high
     - The clock nets that the repair did not change keep their wires through the second route, and a threshold swap on the final database takes the last picoseconds without touching a wire (Coral-CC design plan, Closure after routing).
     - Trial eco-4 on the routed database of signoff-6: -1.27 ps and TNS -3.3 ps after the second route, against -10.4 and -48.9 ps. Trial vt-1 on the final database of signoff-6: -10.4 to +17.1 ps with 22 cells, hold unchanged. Run signoff-8: the second route took 32 ps (-9.25 ps after it) and the swap of 8 cells gave +12.9 ps at sign-off, hold +3.0 ps.
   * - R23
     - The plan matched the insertion delays of ``core_clk`` and ``mem_clk`` so that the crossing would need little hold repair. The crossing is one-sided: the beat registers write the fill data through an inverter or two into the banks' write-data pins, whose check carries the macro's 55 ps derated hold time and 33 ps of inter-clock hold uncertainty, so each bit missed by about 62 ps at FF and the write data took 3,434 hold buffers in release 1.0 (run hold-2), while the same paths kept over 300 ps of setup slack at SS.
     - medium
     - The ``mem_clk`` root is delayed by the difference of the mean register arrivals plus 30 ps at SS (means 18.5 ps apart at sign-off), and the banks take their clock one tree stage early (Coral-CC design plan, Clock trees and clock gates, and Clock specification). The descriptor unit's paths from the beat registers keep the least setup on the crossing, and the 45 ``core_clk`` to ``mem_clk`` endpoints take the added hold.
     - Trial hold-3 on the release placement: write-data hold buffers 3,298 to 1,084 after the tree and 3,558 to 1,359 after global route, 90 added on ``core_clk`` to ``mem_clk`` paths, setup +0.01 ps at global route. Run signoff-10: write-data hold buffers 3,434 to 1,488 in the final netlist, SIGNOFF PASS.
   * - R24
     - The chains were stitched by location before the clock tree existed, so 5,561 of 7,976 links joined flops on different clock nets, and every buffered link was one of them: 4,563 hold buffers on scan inputs in release 1.0 (run hold-2).
     - medium
     - The chains are stitched again after the tree in tree order, with their clocks, ports and lengths kept (Coral-CC design plan, Scan).
     - Trial scan-2: links between clock nets 5,564 to 931, scan checks and the shift simulation pass after the tree and after global route. Trial hold-3: scan-input buffers 3,894 to 155 after the tree. Run signoff-10: 4,563 to 180 in the final netlist, the shift simulation passes through all 16 chains, SIGNOFF PASS.
   * - R25
     - The nets between tree buffers could route on M4. In trial scan-2 one such net took M4 where it had taken M6, and two banks were clocked 21 ps later at FF, which cost 4.7 ps of setup and about 500 write-data buffers at global route.
     - medium
     - Those nets route on M5 to M7 (Coral-CC design plan, Routing layers).
     - Trial hold-3: the register clock pins' routed arrival less their estimate fell from a median of 20.2 to 6.6 ps (max 68.9 to 51.0 ps), and with the chains stitched again global route ended at +0.15 ps setup. Run signoff-10: SIGNOFF PASS, but the repair stage's incremental global route ended congested with the unchanged clock nets' wires kept, which now passes to the detailed route (0 violations).
   * - R26
     - With the ``mem_clk`` root at the means' difference plus 30 ps, the write data kept 1,488 hold buffers in release 1.1 (run signoff-10), and their median miss without buffers was still 23.2 ps at global route (trial hold-3), while the tightest setup on the crossing, the descriptor unit's paths from the beat registers, kept 31.1 ps at SS, more than a further move of about 25 ps takes. The review of that move found three things that it changes beyond the crossing: the ``mem_clk`` insertion that the timing model carries and the integration notes give, the hold need of the 45 ``core_clk`` to ``mem_clk`` endpoints, and the worst setup of the block, which moves to those descriptor paths. The 25 ps between the clock pins and the port budgets, which count from each clock's own mean, do not change.
     - low
     - The setting is 60 ps: the loop adds a seventh delay buffer, and the means stand about 49 ps apart (Coral-CC design plan, Clock trees and clock gates, and Clock specification). The integration notes give the insertion and the offset of the released layout, and its timing model carries them.
     - Trial hold-4 on the release placement: write-data hold buffers 1,331 to 605 at global route, all 3,689 to 3,002, setup -1.13 to -0.15 ps at global route. Run signoff-12: 3,166 hold buffers in the final netlist, write data 733, ``core_clk`` to ``mem_clk`` 163 (120 in signoff-10); the descriptor paths keep 7.1 ps of setup at SS; SIGNOFF PASS, and the release run passed with 29 checks.
   * - R27
     - The ECO routes the changed nets on a routed block. The plan's closure section records that a route of only the changed nets stopped with DRT-1231 on untouched pins and made no progress past 20% of the first pass in 30 minutes (trial eco-3), and a full second route cost 27 to 49 ps in runs signoff-4 to signoff-6, more than the release's 7.1 ps of setup.
     - high
     - The ECO changes 35 nets (71 in the revision), not the 2,065 of trial eco-3, and every other wire is kept. On DRT-1231 the nets of the named pins lose their wires and are routed once more, and the stage stops if that fails.
     - Run eco1-1: the detailed route completed in 30 minutes with no DRT-1231, and sign-off's routing and DRC checks passed on its database. Run signoff-13 (the revision): the detailed route completed in 36.5 minutes with no DRT-1231.
   * - R28
     - A size term tapped at its write-data mask gate arrives about 900 ps after the core clock edge at SS, and four more gate levels from there reach write-data bit 1 of the descriptor macros after their setup time. The 21 tapped nets also gain a load on the fill-data crossing, which holds the block's worst setup.
     - high
     - The terms are taken at the fill entry's select gates, ahead of their buffers. The NAND3 and AND3 cells are x2, and the write-data AND2 is an x4 at the macros' pins, behind the existing buffer. The stage extracts its routed wires, times every path through the changed nets, repairs a miss by threshold swaps of the new cells alone, and stops on a miss that remains.
     - Runs eco1-1 to eco1-3 missed setup on write-data bit 1 by 61.7, 37.5 and 15.1 ps, so the change was revised (Coral-CC design plan, ECO 1: null descriptors): the write data stays as in release 1.1.1, the hit-side term reads the macros' read data, and the fill-side term feeds only ``dc_entry_valid``. Run signoff-13: no write-data pin is changed.
   * - R29
     - The ECO's configuration held only the locked limits and a frozen table, so a repair that added buffers or a route that touched hundreds of nets would still pass sign-off.
     - medium
     - The configuration has goals on cells added, removed, moved and resized, and on nets routed again, set from the estimate: 12, 0, 0, 12 and 400 for the first change, and 16, 0, 0, 0 and 600 for the revision (about 560 expected, since the router also takes up neighbouring wires).
     - Run eco1-1: 12 cells added, none removed, moved or resized, 274 nets routed again.
   * - R30
     - The ECO takes out fill cells and fills again. If the frozen placement counted fill cells, every run would fail it.
     - low
     - Sign-off's frozen check does not count fill cells, and an except entry that names them fails as matching no change (run eco1-1), so the frozen table has none. The stage prints the fill cells taken out and put back.
     - Run eco1-1: frozen keeps ports, pins, pin order, outline, placement and clock tree; 20 fill cells taken out, 17 put back. Run signoff-13: 23 fill cells taken out, 27 put back.
   * - R31
     - The plan did not show that the valid bit's net feeds only the two loads that the RTL change moves. A third load would take the new term where the RTL keeps the raw bit, and the term's inputs must be the size bits in true polarity.
     - low
     - The stage lists every load of the valid bit through its buffers. In release 1.1.1 a third load exists, an inverter into the lane groups' served-lane term, and it keeps the raw bit as the RTL does. In the revision the write-data gate keeps it too, and on the hit side only the input of ``dc_entry_valid``'s next-state gate that carries the hit word's bit 1 is cut; the stage checks that the hit word's gate, the way-0 hit and its inverse have the shapes it expects. Equivalence with the patched RTL decides the function and the polarity.
     - Run eco1-1: the stage found loads _63313_, _81490_ and _69638_ and cut only the first two; sign-off's equiv check passed against the patched RTL's synthesis. Run signoff-13: it cut only _81490_/B and _81492_/A2.
   * - R32
     - The plan gave no timing figure for the fill side. A null entry filled in its own load at SS: the 21 size terms are the fill entry's bits on the write-data path, which reach write-data bit 62 with 63.7 ps of slack, and the new path adds two OR5 levels and an AND2 ahead of the next-state gate of ``dc_entry_valid``. The plan also did not say that the terms carry the fill entry's size bits in the cycle in which the fill term loads ``dc_entry_valid``.
     - low
     - The plan states that the terms and the fill valid bit come from the same entry select, in the cycle of ``fill_now``. The ECO stage times every path through the changed nets on its routed wires and stops on a miss; the figure is in the run record.
     - Run signoff-13: on its routed wires the stage read -23.6 ps through the changed nets, on this fill path from ``u_mem_port.low_q[66]`` (``mem_clk``) into ``dc_entry_valid`` with the crossing's 55 ps of uncertainty, and +10.2 ps after three threshold swaps of fill-side cells; sign-off's slack check passed on that database. The hit side keeps 223.8 ps or more.
   * - R33
     - The plan describes a missing load's path two ways: the missing access is replayed and hits, and the fill decides a load whose entry is filled in its own miss. Case: a null entry filled in its own load. Both paths carry the new term, so neither answers wrongly, but a test written from the plan cannot tell which one a case takes.
     - low
     - In the descriptor unit the load that misses takes its entry from the fill, through the fill term of ``dc_entry_valid``; a later load to the same handle, behind the fill, reads the cache word and takes the hit term. The bench patch's errors run has a null entry filled in its own miss, null loads behind a line fill and behind a descriptor fill, and repeats on a hit. Dropping either term alone fails the bench (faults ``hit_term_dropped`` and ``fill_term_dropped``).
     - Run eco1-4: the patched bench passed on the revised RTL, and each of the faults ``hit_term_dropped`` and ``fill_term_dropped`` fails it.
   * - R34
     - "ORs read-data bits 76:62 of each macro in three OR5 cells and one OR3" reads as a total, which covers 15 of the 30 bits. A script written to it would leave one way's size bits out, and a hit on a null entry in that way would be answered with ``rsp_err`` at 0.
     - low
     - The plan says "for each macro" and lists the cells by side: six OR5, two OR3, one AO22 and one AND2 on the hit side, five OR5 and one AND2 on the fill side.
     - Runs eco1-4 and signoff-13: the stage built ten OR5x1, one OR5x2, two OR3x2, one AO22x1 and two AND2x2 cells, 16 in all.
   * - R35
     - Sizes 0 to 3 against 4 exercise only size bit 66 of the entry (bit 62 of the cache word). Each other size bit has its own read-data term at each macro and its own fill term, and a term wired to a neighbouring net would answer a buffer of 256 bytes, say, with ``rsp_err`` at 1 on a hit in that way.
     - low
     - The bench patch loads every size with one bit set from 4 to 65,536, each on the miss that fills it and again on a hit, and sizes past 65,536. Which way each entry takes is not chosen by the test. Sign-off's equiv check proves the ECO's netlist against the patched RTL's synthesis, and that decides every term's net.
     - Run eco1-4: the bench passed on the revised RTL. Run signoff-13: sign-off's equiv passed against the patched RTL's synthesis on the ECO's database.
   * - R36
     - The plan says that the ECO stage routes the changed nets, and the frozen table holds the clock tree, but the detailed route redrew 235 nets that the ECO did not change, 77 of them clock nets spread over the die (pin-access ends at tree buffers and gates), and cleared the TAPER mark (default-rule segments in a net with a non-default rule) on 114 clock nets; the shapes of those marks are unchanged, as the clock rules' widths equal the default ones. Sign-off's frozen check passes, since it holds the tree's cells and connections, and its goal on nets routed again (299 of at most 600) counts them.
     - medium
     - Not fixed. The plan states what the route changes. Holding every other net as special wires in a scratch session and splicing back only the changed nets' wiring, as sign-off's notes on tool traps describe, was not tried, nor was the cause of the router's choice traced.
     - Run signoff-14: 235 other nets with other wires, 77 of them clock nets; the worst setup path at FF, launched from a register whose clock net is one of them, lost 1.7 ps, and hold fell 0.25 ps at FF and 1.1 ps at SS, and 874 of 3,764 port arcs of the timing model moved by over 1 ps at SS (up to 24.9 ps), none traced to these nets; SIGNOFF PASS with frozen passing. Run signoff-17 (release 1.3): 199 nets routed again, and the redrawn net of ``clkbuf_4_1__f_core_clk_regs`` (25.6 to 28.1 fF) made the block's worst setup path 5.5 ps later at its launch register; SIGNOFF PASS with frozen passing.
