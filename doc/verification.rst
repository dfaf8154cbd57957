Coral-CC verification
=====================

The top-level testbench ``coral_cc_tb`` checks ``coral_cc`` against Coral-CC interface. A transaction-level reference model, written from that specification and not from the RTL, predicts the response to every request and every line that the block fetches, in order. A memory agent plays the far side of the memory port. The bench is self-checking, and a passing run ends with the line ``BENCH PASS``.

The bench runs under Verilator with ``--binary --timing``. It uses no DPI, writes no files, does not reach inside the design and keeps the default ``DWORDS_PER_PASS`` of 16. Stimulus is generated procedurally from the run's seed, so the bench needs no input files.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``model/coral_cc_model.sv``
     - reference model and sparse memory (package ``coral_cc_model_pkg``)
   * - ``tb/coral_cc_memory_agent.sv``
     - memory agent and the checks of the memory port
   * - ``tb/coral_cc_stimulus.sv``
     - request builders and the random generator (package ``coral_cc_stimulus_pkg``)
   * - ``tb/coral_cc_tb.sv``
     - top module: clocks, request driver, scoreboard, reset control and the runs

The files are compiled in the order of the table, after the RTL, the SRAM models and the kit cells.

``core_clk`` runs at the period given by ``+period_ns`` (0.909 ns when it is absent). ``mem_clk`` runs at twice that period, and each of its rising edges falls on a rising edge of ``core_clk``. Inputs change a quarter period after a rising edge of their clock, and 0.7 of a period after it in the random runs, so that logic which samples an input early would be seen. Outputs are sampled at the edge. Reset pins move between clock edges. Both pins fall just after time zero, so that every asynchronously cleared flop sees the edge.

Request content and the driver's pacing (idle cycles, and requests changed or withdrawn while ``req_ready`` is low) draw from separate random streams. A run therefore offers the same requests whatever the block's timing, and only the cycle counts can differ between simulators.

Reference model
~~~~~~~~~~~~~~~

The model serves one request at a time, in the order in which the block accepted them. It holds the three configuration registers, the descriptor cache (two ways of 256 sets with least-recently-used replacement) and the data cache (four ways of 64 sets with the three-bit tree pseudo-LRU). Each fill takes the lowest-numbered invalid way first. Both caches keep the contents that were fetched, so a stale entry or line would be served by the model exactly as the specification requires. For each request the model gives the response, the line addresses it fetches, and its pass count at 16 and at 8 dwords per pass.

The model reads memory when a request is accepted and the agent reads it when a fetch is taken. The runs therefore change memory only while no request and no fetch is in flight.

Memory and memory agent
~~~~~~~~~~~~~~~~~~~~~~~

Every dword of the memory has a background value hashed from its address and a seed. Dwords that a run writes, such as descriptor table entries, replace it. Changing the seed changes every unwritten dword, which the runs use together with an invalidate. The reserved bits of every descriptor entry are random.

The agent takes one request at a time with random ``mem_req_ready``, waits a random fill latency and returns two beats with random ``mem_rsp_valid``, bytes 0 to 31 first. Each run sets the percentages and the latency range, and a run can hold back the request or either beat to place a reset.

The agent obeys ``mem_rst_n`` as the specification requires. A reset clears its state, so a fetch that it had taken is forgotten and must be requested again. Its outputs keep their values until the first ``mem_clk`` edge with the pin low, so requests and beats are still offered when the pin falls.

At a core reset the outstanding fetch becomes an orphan whose beats are still delivered. The line that was next in the model's list may be taken once after the reset as an orphan as well, because the block may already have passed it to the memory side. The agent accepts it only if it was raised within three ``core_clk`` cycles of ``core_rst_n`` falling, the window that Coral-CC interface, Core reset, allows.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - no.
     - check
   * - 1
     - Every response is compared in order with the model: ``rsp_id``, ``rsp_cfg``, ``rsp_err`` and all 32 lanes of ``rsp_data``. A response with no request outstanding fails.
   * - 2
     - Every fetch address is compared in order with the model's list, and a fetch that the list does not hold fails. Repeat hits and cached invalid entries therefore make no request.
   * - 3
     - ``mem_req_valid`` is never high while a fetch is outstanding, from the edge that takes the request to the edge that takes its second beat.
   * - 4
     - No port can take a transfer while its reset pin is low. ``req_ready`` and ``rsp_valid``, or ``mem_req_valid`` and ``mem_rsp_ready``, must be low at every edge with the pin low and one eighth of a period after the pin falls.
   * - 5
     - ``req_ready`` does not change between two ``core_clk`` edges, because it is a register.
   * - 6
     - After ``core_rst_n`` rises, ``req_ready`` is first sampled high after at least 256 and at most 300 cycles.
   * - 7
     - After an invalidate, no later request is answered before ``req_ready`` has been low for 256 consecutive cycles.
   * - 8
     - ``mem_req_valid`` is low at the first two ``mem_clk`` edges after ``mem_rst_n`` rises. ``mem_rsp_ready`` is high from the sixth edge after the rise, an allowance of the bench for the synchronizers.
   * - 9
     - Isolated single-pass hits take exactly 8 cycles, and back-to-back hits take no more than one cycle a pass.
   * - 10
     - A run fails when no response arrives for 20,000 cycles with requests outstanding, when the bench waits 100,000 cycles for the block to become idle, or after 400,000 cycles in all.
   * - 11
     - At the end of a run no request and no fetch is left over. In a run without a reset after power-up, the number of fetches equals the model's.

Figures
-------

The workload run prints the bench figures as ``FIGURE`` lines. ``hit_latency_cycles`` is the largest latency of 24 isolated single-line hits, counted from the edge that accepts the load to the edge that first samples its ``rsp_valid``. Each hit is accepted with nothing in flight, and the lanes of the hits lie in the lower half, in the upper half or in both halves of the line.

``hit_cycles_per_pass`` is measured over a window of 600 back-to-back loads on 144 lines of six buffers that are resident in both caches. About 60% of the loads touch one line and the rest two to four lines. The figure is the number of cycles from the first response of the window to the last, divided by the model's pass count (16 dwords per pass) of every load after the first. The bench fails the run when a load of the window or a latency probe is not a hit.

Every run also prints ``FIGURE cycles`` with its length in core cycles, and a summary of the traffic that the model saw.

Runs
----

Each run prints the review findings of Coral-CC design review that it exercises.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - plusargs
     - coverage
     - review finding
   * - ``+test=workload +seed=1``
     - 3,000 loads of single-line and multi-line warps on a hot set with hits, misses and descriptor misses, then the latency probes and the hit window. Its activity is the one used for power.
     - R1, R2, R9, R15
   * - ``+test=replay +seed=2``
     - warps of 1 to 32 lines, lines interleaved across lanes, the leader's line not the lowest, lanes of one line spread over the mask, loads with no lane, back to back in the second half
     - R2, R9, R15
   * - ``+test=align +seed=3``
     - buffer bases at each of the 16 dword positions in a line (0x4000_0040 among them), 32 consecutive dwords from a random phase, lane pairs on both sides of each line edge, offsets that wrap the address space, each lane in turn leading a later pass in the line past the 1024th, a descriptor table that wraps the address space
     - R2, R15
   * - ``+test=replace +seed=4``
     - seven lines in each of three data-cache sets, warps whose passes evict an earlier pass's line, five handles in each of three descriptor sets, an invalid entry fetched once, capacity misses
     - R3, R15
   * - ``+test=config +seed=5``
     - loads before any configuration, table base changes amid loads with different entries behind the same handles, a base value with low bits set, a rewrite of the table at the same base, table sizes 0, 2^20, past 2^20 and with high bits set, enable amid loads, invalidate after the memory changed, all operations back to back with loads
     - R6, R15
   * - ``+test=errors +seed=6``
     - disabled, handle at and past the table size, table size 0, buffer sizes 0 to 8 and sizes just past a dword edge, invalid entries fetched once, a changed entry still refused until an invalidate, two lanes on one dword, an empty mask
     - R3, R6, R15
   * - ``+test=collide +seed=7``
     - loads behind a miss that touch the same line or the same entry, a buffer that is the descriptor table itself, a line miss followed zero to three cycles later by a descriptor miss (from an idle pipeline and behind hits or misses that are still in the replay loop), slow fills with heavy request and beat backpressure
     - R15
   * - ``+test=core_reset +seed=8``
     - core reset with a request offered as the pin falls: during a fill slower than the reset and the sweep, in random traffic, during an invalidate sweep, between two beats, and during the sweep of the previous reset. The request offered through the reset is taken in the first cycle with ``req_ready`` high, then a new table and a miss to another line follow. Pulses of exactly one or two cycles fall 0 to 13 cycles after a line miss is accepted, so that its fetch is raised just before or just after the pin falls.
     - R5, R6, R8, R13, R14, R15
   * - ``+test=mem_reset +seed=9``
     - memory reset between request and first beat, between the beats, with either beat offered as the pin falls, with a request held back as the pin falls, and at random. The fetch is requested again and taken in its first cycle. Hits are answered while the memory side is held in reset, and a miss waits for it.
     - R4, R8, R13, R15
   * - ``+test=both_resets +seed=10``
     - both pins together, core first, memory first, released in either order, with a fetch outstanding or at random
     - R4, R5, R8, R13, R14, R15
   * - ``+test=random +seed=11``
     - random traffic, configuration, backpressure and resets of either domain
     - R2 to R6, R8, R9, R13 to R15
   * - ``+test=random +seed=12``
     - as above with another seed
     - R2 to R6, R8, R9, R13 to R15

R7, R10, R11 and R12 are timing, electrical, size and routing findings, and no bench run covers them. Every run uses the timed crossing between the two clocks, but only at zero skew.

Build and run
-------------

The bench is built from the project root with the RTL, the SRAM models and models of the three kit cells that the RTL instantiates (``ICGx1``, ``DFFASRHQNx1`` and ``DFFHQNx1`` with ``_ASAP7_75t_L`` names)::

   verilator --binary --timing -Wno-fatal --top-module coral_cc_tb -Irtl rtl/*.v model/sram/*.v \
       model/coral_cc_model.sv tb/coral_cc_memory_agent.sv tb/coral_cc_stimulus.sv tb/coral_cc_tb.sv <kit cell models>
   obj_dir/Vcoral_cc_tb +test=workload +seed=1 +period_ns=0.909

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it runs
   * - ``flow-place``, ``flow-report``
     - the flow through the repair after detailed placement, and its timing
   * - ``flow-final``, ``flow-report-final``
     - clock trees, routing, fill, the repair stage on the routed database, the threshold swap (variant ``vt``) and the closing stage (variant ``close``), from the placement without its repair step; the final database's timing with its extracted parasitics in both modes, one corner a session
   * - ``scan-shift``, ``scan-shift-bad``
     - the shift simulation through every chain of a netlist, and the same on a copy with the first scan input tied low, which must fail
   * - ``fourstate``, ``fourstate-bad``
     - the Icarus run in which no control output may be unknown after reset, and the same on a copy whose ready register has lost its reset
   * - ``reset-window``, ``reset-window-bad``
     - the Icarus run of the memory reset synchronizer and memory port (``tests/reset_window``), with ``mem_rst_n`` falling 30 ps before and 30 ps after the edge of a fill's second beat and the fall reaching the port's registers 50 ps after the pins, in which no fill may reach the core side for a beat that the pins refused, the fetch must be requested again and a fill whose beats the pins took must complete; and the same on release 1.2's memory port (``tests/cases/reset_window``), which must fail on the fill handed over
   * - ``flow-scan-enable-global``, ``flow-scan-enable-final``, ``flow-scan-enable-cases``
     - the setup and hold paths from ``scan_en`` to the SE pin of every scan flop and clock gate under the shift constraints, on the placed database with ideal clocks and on the final database at SS and FF; and the same with release 1.2's shift constraints, which hold the port by case analysis and must fail
   * - ``cell-report``
     - any database against the approved cell list, with the SLVT share
   * - ``flow-clock-cts``, ``flow-clock-grt``, ``flow-clock-final``
     - each clock's insertion delay and the deviation of its port registers from the mean at SS, TT and FF, after the tree, at global route and on the final database
   * - ``flow-hold``, ``flow-hold-stages``
     - hold buffers by endpoint class, and what each stage after the tree takes from hold by class
   * - ``flow-pictures``
     - the placement, clock-tree and IR pictures of the last run
   * - ``handoff`` and its ``-check``, ``-compare`` and ``-chip`` targets with their ``-cases``
     - the hand-off views and their read-back, model and chip-session checks (Coral-CC integration notes, Hand-off views)
   * - ``eco1-sources``, ``eco1-synth``, ``eco1``
     - the patched copies of the RTL, testbench and model under ``build/eco1``, the patched RTL through the release's synthesis script, and the ECO stage on the final database (variant ``eco1``)
   * - ``eco1-function``, ``eco1-own``, ``eco1-handoff``, ``eco1-picture``
     - sign-off's source checks on the patched copy; the floorplan check, cell report, scan shift simulation and four-state runs (patched RTL and ECO netlist) on the ECO; the ECO's hand-off views with their checks; a picture of the ECO's final database with its new cells in orange

Results
-------

The figures below are those of release 1.3's sign-off runs: ``coral_cc`` on the base layout (run signoff-16) and ``coral_cc_eco1``, whose testbench and model carry ECO 1's patch, on ECO 1's final database (run signoff-17). Both give 1.0 cycle a pass and a hit latency of 8 cycles. Coverage is 100% of lines (353) and branches (200). The mutant check caught 28 of 30 mutants over all modules and 18 of 20 in control logic, with the four survivors below, and proved one further mutant of each set equivalent. The gate-level bench passes on the synthesized netlist, and both of ECO 1's planted faults fail the patched bench. All twelve runs pass in both configurations. The patched bench's errors run adds the null-descriptor cases, and its workload run mixes in 99 null loads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - core cycles, ``coral_cc``
     - core cycles, ``coral_cc_eco1``
   * - test=workload, seed=1
     - 111,943
     - 112,235
   * - test=replay, seed=2
     - 204,933
     - 204,933
   * - test=align, seed=3
     - 97,365
     - 97,365
   * - test=replace, seed=4
     - 148,176
     - 148,176
   * - test=config, seed=5
     - 258,718
     - 258,718
   * - test=errors, seed=6
     - 45,233
     - 46,759
   * - test=collide, seed=7
     - 322,376
     - 322,376
   * - test=core_reset, seed=8
     - 62,546
     - 62,546
   * - test=mem_reset, seed=9
     - 99,222
     - 99,222
   * - test=both_resets, seed=10
     - 60,186
     - 60,186
   * - test=random, seed=11
     - 176,408
     - 176,408
   * - test=random, seed=12
     - 244,118
     - 244,118

Earlier runs of the bench, outside the sign-off tool, also passed with random start values in every register and memory (``--x-initial unique`` with ``+verilator+rand+reset+2``), at ``core_clk`` periods of 2.5 ns and 10 ns, and with further seeds of each test.

Mutant survivors
----------------

The default draw leaves four survivors, mutants 9, 10, 97 and 103 (runs signoff-16 and signoff-17). No test can catch any of them within the specification, and none was proved equivalent by the tool.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - why no run fails
   * - 9
     - the collector's configuration flag is loaded on every pass, not only the last
     - it changes ``rsp_cfg`` only in cycles with ``rsp_valid`` low, which the specification leaves undefined
   * - 10
     - one clock gate of the loop's warp registers takes the inverted clock
     - the registers then load half a cycle early from inputs that are already stable, which a zero-delay simulation cannot tell apart
   * - 97, 103
     - the descriptor macros are also read for configuration packets and refused loads
     - the extra reads feed no output

A second draw (``--seed 2``, before commit cd83157, whose RTL change renumbered the draw) left two more. Mutant 107 (the reset of the tag stage's compare-valid register lost) changes only response fields in cycles without ``rsp_valid``. Mutant 9 (``fill_ack`` stuck at 0 in the miss unit's release condition) changed no output in any cycle of the twelve runs, about 100 further seeds and directed resets around the end of a fill. No test for it was found, and the tool's proof was undecided.

Limits
------

The bench does not check the following:

- ``DWORDS_PER_PASS`` of 8. The model gives the pass count at 8, but no run builds the block that way.
- ``rsp_cfg``, ``rsp_err``, ``rsp_id`` and ``rsp_data`` in cycles without ``rsp_valid``, and ``mem_req_addr`` without ``mem_req_valid``, which the specification leaves undefined.
- ``scan_out`` and scan shift, because the chains are stitched after placement.
- Skew between the two clock pins, since a zero-delay simulation cannot show it, and a reset pin that moves exactly at a clock edge.
- Four-state values, since Verilator is a two-state simulator. A separate short Icarus run (``make fourstate``) checks that no control output is unknown after reset.
- A reset pin falling inside a register's setup or hold window. The Icarus run ``make reset-window`` models it on the memory side only, with one delay from the pins to all of the memory port's registers; it does not model a line register split between two fills, nor the core side.
- The exact cycle at which ``mem_rsp_ready`` rises after a memory reset, before the sixth edge.
- The length of an invalidate sweep when fills are slow, because a stalled pipe also holds ``req_ready`` low for long stretches.
- A second fetch of the line that was next in the model's list at a core reset, raised within three cycles of the pin falling. It is accepted once as an orphan.
- Reset pulses shorter than the minimum width in Coral-CC interface, Resets. A probe outside the bench showed that a ``mem_rst_n`` pulse of one ``core_clk`` cycle makes the block raise a second fetch while the first is outstanding, and that a ``core_rst_n`` pulse that spans no clock edge skips the sweep.
- Memory that changes while an entry or line is cached, except for the one case in the errors run.
- The rule that a descriptor fill completes only while DC holds a looked-up miss. DC keeps the bare offsets of a miss so that the fill can add its own base, and the miss unit starts a descriptor fill only on a DC miss. No assertion checks this, and a fill at any other time would add the base twice.
