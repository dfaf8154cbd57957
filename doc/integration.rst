Coral-CC integration notes
==========================

Coral-CC is the constant cache of one shader core, and the chip carries 144 copies of it, one in each core. It is delivered as one flat hardened block, ``coral_cc``, on ASAP7 at 1.1 GHz. Every copy uses the same views. The west edge faces the warp scheduler and register file, and the south edge faces the memory system. What is seen at the ports is specified in Coral-CC interface.

Hand-off views
--------------

``make eco1-handoff`` writes the views below from ECO 1's final database, which is the released design, to ``build/handoff_eco1/``, and ``make handoff`` writes the same views of the base layout's final database to ``build/handoff/``. Release 1.3's views were written and read back in run signoff-17. Figures that rest on the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - view
     - file
     - contents
   * - GDS
     - ``coral_cc.gds``
     - the routed layout, with the SRAM macros as black boxes
   * - netlist
     - ``coral_cc.v``
     - the final Verilog netlist with the scan chains stitched, without fill and tap cells
   * - parasitics
     - ``coral_cc_slow.spef``, ``coral_cc_fast.spef``
     - extracted with the kit's one rule set, so the two files are the same extraction
   * - timing model
     - ``coral_cc_slow.lib``, ``coral_cc_slow_min.lib``, ``coral_cc_fast.lib``, ``coral_cc_fast_min.lib``
     - Liberty at SS and FF, each corner written in a session of its own, as a pair: the first for setup and every other use, the second (``_min``) for hold checks. Timing model below gives what they hold.
   * - LEF abstract
     - ``coral_cc.lef``
     - outline, pins in the west-edge order below, and obstructions on every layer over the whole block but the monitor's keep-out on M1 to M4
   * - constraints
     - ``coral_cc_func_slow.sdc``, ``coral_cc_func_fast.sdc``, ``coral_cc_shift_slow.sdc``, ``coral_cc_shift_fast.sdc``
     - the block's constraints of each mode as sign-off read them, with the reference register of each port budget written out, one file a corner, since that register is chosen for the corner
   * - approved cells
     - ``scripts/approved_cells.tcl``, ``make cell-report``
     - the script that builds the approved cell list from the installed libraries, and the report of instances outside the list (required to be zero) with the SLVT share

``make handoff-check`` reads the LEF abstract back and checks its size against the die, every signal pin on the die edge, the west-edge pins in lane order, the supply pins on M9 only, the obstruction over the whole block and over each macro, and the keep-out left open. It reads the GDS back and checks its one top cell, its outline against the die and the LEF, its metal layers against the kit's layer map, every LEF pin shape drawn on its layer or that layer's pin purpose, and no metal in the keep-out on M1 to M4. ``make handoff-check-cases`` damages copies of both views (a swapped pin pair, the keep-out obstructed, the tag macro uncovered, no block obstruction, a renamed top cell, a shape past the die) and each must fail in the item it names. ``make handoff-compare`` judges the timing model (Timing model below), and ``make handoff-chip`` reads the netlist, parasitics and constraints into a timing session of their own at each corner and mode, with stock commands only, as a chip team would, and holds the worst slack of each mode to the flow's report on the final database in that mode within 1 ps (``make handoff-chip-cases`` moves one figure of a functional and of a shift-mode report, and each must fail on that figure). ``make eco1-handoff`` runs the same checks and cases on ECO 1's views, and also compares every pin's shapes and the pin order on each edge of ECO 1's abstract with the base layout's (``make eco1-lef-cases`` must fail on a copy with two memory pins swapped).

In run signoff-17 every check and case of ``make eco1-handoff`` passed on release 1.3's views. The abstracts of ECO 1 and the base layout agree on all 1,947 pins and on the order of the south and west edges. The views' own session gives the worst slacks below, which equal the flow's report and sign-off's.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - functional, SS
     - 0.71 ps
     - 21.61 ps
   * - functional, FF
     - 181.14 ps
     - 5.06 ps
   * - shift, SS
     - 891.11 ps
     - 21.61 ps
   * - shift, FF
     - 898.18 ps
     - 5.06 ps

Release 1.3
-----------

The released design is ECO 1 on the base layout's final database. ECO 1 refuses loads through a null descriptor (Coral-CC interface, Errors, check 4). The chip's driver writes such a descriptor into every unbound table slot, so a shader that reads an unbound slot sees ``rsp_err``. The ECO adds 16 cells to the descriptor unit and routes again the nets that they touch (Coral-CC design plan, ECO 1: null descriptors). Sign-off's frozen check holds its outline, pins, pin order, placement and clock tree to the base layout. Its detailed route also redraws some nets that it does not change, clock nets among them, while the clock tree's cells and connections stay as they are. The views are written from the ECO's own database and extraction, so they carry those wires.

Against release 1.2 the chip sees the following changes. The release records give the full comparison (Coral-CC releases, Release 1.3).

- The memory side hands a fill to the core side two ``mem_clk`` edges after the fill's second beat, so a load that misses is answered four ``core_clk`` cycles later. The bench's miss-heavy workload run takes 112,235 core cycles, against 98,259 in release 1.2 (runs signoff-17 and signoff-14). When ``mem_rst_n`` falls at or just before the edge that offers a fill's last beat, the fill either completes with all 512 bits of the line or is requested again once the memory side has left reset, and never reaches the core side in part (Coral-CC design plan, Resets). Hits, memory requests and their order, and configuration packets are unchanged.
- ``scan_en`` is timed in scan shift (Scan below). The shift-mode constraints of release 1.2 held it at 1 by case analysis.
- The layout is new, because the mended RTL was synthesized and laid out again. No pin is added, moved or renamed, and the views replace those of release 1.2 one for one. A chip timed with release 1.2's views must be timed again with these. The abstract was compared with the base layout's, not with release 1.2's, whose build no longer exists, and the west edge's lane order was checked on its own.

Outline and pins
----------------

The die is 155.88 um wide and 233.82 um tall, a rectangle 1.5 times taller than wide, around a core of 151.52 x 229.50 um. The outline is frozen, so later netlists keep it. The block is placed in R0 only. Another orientation would move the keep-out from the north-east corner and reverse the lane order.

.. list-table::
   :header-rows: 1
   :widths: 12 50 16 22

   * - edge
     - pins
     - layers
     - count and pitch
   * - west
     - request, response, ``core_clk``, ``core_rst_n``
     - M4 and M6, alternating
     - 1,608, about 0.142 um
   * - south
     - memory port, ``mem_clk``, ``mem_rst_n``, scan
     - M5
     - 337, about 0.45 um
   * - north, east
     - none
     -
     -

The west edge is ordered by lane, lane 0 at the south end. Each lane group holds, from south to north, ``req_mask[i]``, the 16 bits of ``req_offset`` lane i and the 32 bits of ``rsp_data`` lane i, each from its lowest bit up. The control pins sit together between lanes 15 and 16, from south to north ``req_valid``, ``req_ready``, ``req_cfg``, ``req_id``, ``req_handle``, ``rsp_valid``, ``rsp_cfg``, ``rsp_err``, ``rsp_id``, ``core_clk`` and ``core_rst_n``. The chip should route the scheduler's and register file's lane signals in the same order to keep its own channel short.

The south edge holds the memory port at its centre, with ``mem_clk`` and ``mem_rst_n`` among its pins, and the scan pins beside it. The LEF abstract gives the exact positions.

The chip's process and thermal monitor takes a keep-out of 15 x 15 um at the block's north-east corner. The block places no cells there and puts no metal of any net on M1 to M4. The chip may use the area for the monitor and its wiring on those layers. The block's own power straps on M5 and above pass over it.

The block routes signals on M2 to M7. M8 and M9 carry only its power grid. The LEF abstract obstructs M1 to M9 over the whole outline, with the one exception of the keep-out on M1 to M4, so the chip must not route over the block on any layer. It joins the block only at the pins, the supply pins on M9 included. The keep-out is open in the abstract on M1 to M4 (and on the implant layers) so that the chip can place the monitor there and wire it on those layers. Its placer must be allowed to put the monitor inside the block's outline there, for example as a fixed instance.

Clocks
------

``core_clk`` (0.909 ns) and ``mem_clk`` (1.818 ns) must come from the same source, with every rising edge of ``mem_clk`` on a rising edge of ``core_clk``. The crossing between them inside the block is timed, not synchronized. The chip must deliver the two clock pins of each copy within 25 ps of each other. The block's constraints allow for exactly this skew as inter-clock uncertainty, and the block's timing model cannot show a larger one. Each clock pin is timed with a BUFx4 (RVT) as its driver. In scan shift both clocks run at 10 ns.

The mean clock arrival at the block's registers, from the clock pin, is given below for balancing at the chip level (run signoff-17, extracted parasitics). The port budgets count from these means. The deviation is that of the port register furthest from its clock's mean.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival
     - 351.5 ps
     - 259.0 ps
     - 206.7 ps
   * - ``core_clk`` port registers, largest deviation
     - 35.1 ps
     - 27.7 ps
     - 24.3 ps
   * - ``mem_clk`` mean arrival
     - 384.8 ps
     - 283.4 ps
     - 225.5 ps
   * - ``mem_clk`` port registers, largest deviation
     - 14.2 ps
     - 12.2 ps
     - 11.2 ps
   * - ``mem_clk`` mean after the ``core_clk`` mean
     - 33.3 ps
     - 24.5 ps
     - 18.9 ps

The ``mem_clk`` tree is later than the ``core_clk`` tree by design. The chip still delivers the two clock pins within 25 ps of each other, and the block's constraints and timing model carry the difference inside the block.

Resets
------

``core_rst_n`` and ``mem_rst_n`` are active low and asynchronous at the pin. The block synchronizes each in its own domain, so the chip needs no synchronizer of its own. From the moment a reset pin falls, the ports of its domain take no transfer. Each reset pin is timed with a BUFx2 (RVT) as its driver.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - requirement on the chip
   * - ``core_rst_n``
     - Must be asserted together with the reset of the request tracking in the warp scheduler and register file. No load accepted before a core reset is answered after it, and the scheduler must not wait for one.
   * - ``mem_rst_n``
     - Resets the whole memory-port domain, the memory agent on the far side of the port included. The agent must drop every request and beat that it took before the reset.

The two resets may be asserted alone or together and released in either order. The timing of the first request after each reset is given in Coral-CC interface, Resets.

Port timing
-----------

The budgets below are the chip's share of each cycle at the slow corner. Delays count from the mean arrival of the clock at the block's port registers, and the timing model will carry the block's clock insertion delay between the clock pin and those registers. The minimum delay is 0 for every port. Each input is assumed to be driven by a BUFx2 (RVT), and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 38

   * - ports
     - clock
     - chip's share
     - meaning
   * - ``req_valid``, ``req_cfg``, ``req_id``, ``req_handle``, ``req_mask``, ``req_offset``
     - ``core_clk``
     - 410 ps
     - input delay, latest arrival at the pin after the edge
   * - ``req_ready``, ``rsp_valid``, ``rsp_cfg``, ``rsp_err``, ``rsp_id``, ``rsp_data``
     - ``core_clk``
     - 500 ps
     - output delay, time left to the chip before the next edge
   * - ``mem_req_ready``, ``mem_rsp_valid``, ``mem_rsp_data``
     - ``mem_clk``
     - 730 ps
     - input delay
   * - ``mem_req_valid``, ``mem_req_addr``, ``mem_rsp_ready``
     - ``mem_clk``
     - 730 ps
     - output delay
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift, 10 ns
     - 4 ns
     - input and output delay in scan shift

Timing model
------------

Each corner's model is a pair of Liberty files, written from the final database with its extracted parasitics. The chip reads the first as its maximum library and the second as its minimum library (in OpenSTA ``read_liberty -max coral_cc_slow.lib`` and ``read_liberty -min coral_cc_slow_min.lib``). The two files differ only in their clock-to-output tables.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - arc
     - what it holds
   * - clock pins
     - the insertion delay of the longest and shortest path into the block (``max_clock_tree_path``, ``min_clock_tree_path``), without derates
   * - setup and hold of an input
     - the check at the block's registers against the clock at the pin, with the block's own 5% derates (data late and clock early for setup, the other way round for hold) and the transition that a BUFx2 (RVT) driver gives at the pin, but without the driver's own delay and without uncertainty. Check arcs are not cell delays, so the chip's derate does not touch them.
   * - clock to output
     - the path from the clock pin to the output pin, without derates, indexed by the load outside the block. The tables carry the slope of the block's own wire to the pin as well as that of the driving cell. In the ``_min`` file each table is moved down to the shortest path to that pin.
   * - reset pins
     - no arc. ``core_rst_n`` and ``mem_rst_n`` are asynchronous at the pin.

The chip must apply its own conditions to the model, exactly as the block's constraints apply them to the block: the derates of 0.95 and 1.05 on cell and net delays (which reach the model's clock-to-output arcs and the chip's own clock and data paths), the clock uncertainty (30 ps for setup and 8 ps for hold within a clock, 55 and 33 ps across the two clocks), its own drivers on the inputs and the clock pins, and its own loads on the outputs. The model holds no port budget. The chip times its registers against the model's arcs directly, and the budgets of Port timing are what the block was closed against.

The model is characterised under the port budgets' own conditions. Every arc is timed on the final database with a BUFx2 (RVT) on each data input, a BUFx4 (RVT) on each clock pin and 5 fF on each output, and the delay that the chip's timer gives the same drivers into the model's lumped pin capacitance is then taken out. With other drivers the check arcs keep the transition of a BUFx2 at the pin, and with other loads the clock-to-output tables keep the shape that the driving cell gives, with a linear term for the block's own port wire. Neither departure was measured.

``make handoff-compare`` times every port arc at each corner twice under the functional constraints, on the database and on the model pair inside an empty chip whose ports join the model's pins, and fails on a missing arc or on one more than 1 ps apart. It also traces the named arcs of the table below from the model's context (no derate, no uncertainty, ideal drivers, no load) to the sign-off context one part at a time, on both sides. For release 1.3 (run signoff-17):

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - FF
   * - setup of 788 input arcs
     - largest difference 0.0 ps
     - 0.0 ps
   * - hold of 788 input arcs
     - 0.0 ps
     - 0.0 ps
   * - longest clock-to-output, 1,094 arcs
     - 0.0 ps
     - 0.0 ps
   * - shortest clock-to-output, 1,094 arcs
     - 0.0 ps
     - 0.0 ps

Each difference was under 0.05 ps. The tolerance of 1 ps allows for the rounding of the written values and of the table interpolation.

Power
-----

The block's supply pins are its VDD and VSS straps on M9, and the chip connects to them there. The block keeps its own static IR drop within 2% of the supply on each rail, measured from those pins. Drops in a hierarchy add, so this 2% is part of the chip's budget, and the chip's grid must keep its own drop to the block's pins within the rest. Each rail has 14 pin shapes, 1.6 um wide straps at a pitch of 10.8 um. On the testbench's sustained workload the block draws 74.4 mW at the typical corner, of which 63.1 mW are in the macros, 5.2 mW in the clock tree and 1.06 mW leakage (run signoff-17). The macro figures rest on the typical-only SRAM views and the macro allowances of the specification, so they are estimates. The static drop, fed at the pin shapes, is 1.17% (8.19 mV) on VDD and 1.10% (7.69 mV) on VSS (run signoff-17).

Scan
----

The block has 16 scan chains, with ``scan_in[k]`` and ``scan_out[k]`` at the ends of chain k. Chains 0 to 13 are clocked by ``core_clk`` and chains 14 and 15 by ``mem_clk``. No chain mixes clocks. Shift runs at 10 ns (100 MHz) on both clock pins. ``scan_en`` selects shift and is also the test enable of every clock gate in the block, so all gated clocks run while it is high. The chip must hold ``scan_en`` at 0 in functional mode. The chains are stitched after the clock tree in tree order, so the flops in a chain follow the clock tree rather than their position. The lengths below are those of ECO 1's final netlist, through which a shift of every chain was simulated and passes (run signoff-17).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0, 1, 2, 4, 5, 7, 8, 9, 11, 12
     - ``core_clk``
     - 531
   * - 3, 6, 10, 13
     - ``core_clk``
     - 532
   * - 14
     - ``mem_clk``
     - 280
   * - 15
     - ``mem_clk``
     - 281

The 16 chains hold 7,999 flops in all. ``scan_en`` is timed in scan shift against its 4 ns input budget to every scan flop's SE pin and every clock gate's test enable, 8,067 pins, so a chip session in shift mode built from the block's constraints times the port too. Its slack is +3,142.5 ps for setup at SS and +11.9 ps for hold at FF (run signoff-17).
