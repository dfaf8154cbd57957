Coral-CC design plan
====================

Coral-CC is the bindless constant cache of the shader core. It accepts a warp's constant load, finds the buffer's descriptor in its own descriptor cache, reads the dword of every active lane from a 16 KB line cache and returns all 32 lanes in one 1,024-bit response. What is seen at the ports is specified in Coral-CC interface. This plan describes how the block is built to meet it on ASAP7 at 1.1 GHz with the approved cell subset.

The block is one flat hardened level, ``coral_cc``, with seven SRAM macros and no partitions. There is no hierarchy to time flat. Each size, delay and margin in this plan is an estimate from hand counts, hand sums of cell delays and SRAM models that have a typical view only. Measured figures are in the run records, and those that rest on the SRAMs' typical view are estimates too.

Operation
---------

A load passes through the descriptor stage, the address stage, the replay loop, the tag stage and the data stage. The descriptor stage reads set ``handle[7:0]`` from both descriptor macros and compares each way's stored tag with ``handle[19:8]``. The descriptor stage also adds the buffer base to each lane's offset and checks each lane against the buffer size, and the address stage finds the line that each lane touches. The replay loop then issues one pass for each distinct line, starting with the lowest remaining lane (the leader). A pass reads the line's tag set, compares the four ways and reads the whole line from the four data banks at one address. The crossbar routes each lane's dword out of the line, and the collector merges the passes of a warp into the response.

A warp whose served lanes touch one line makes one pass, and a stream of such warps is served at one warp a cycle. Each further distinct line adds one cycle. A warp with no lane to serve, and a load refused with ``rsp_err``, make one pass without data macro reads and get one response.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 80

   * - instance
     - contents
   * - ``u_request``
     - two-entry input buffer and request register (RQ)
   * - ``u_desc``
     - descriptor macros' address and compare (DR, DC), per-lane base add and bound check, descriptor LRU and replay queue
   * - ``u_config``
     - configuration registers and the invalidate sweep
   * - ``u_address``
     - served mask, first leader and its match mask (AS), two-entry skid buffer
   * - ``u_replay_loop``
     - the single-cycle loop and the pass register (LP)
   * - ``u_tag``
     - tag macro address, way compare, pseudo-LRU and bank address (TR, TC)
   * - ``u_crossbar``
     - per-lane dword select
   * - ``u_collector``
     - per-lane response registers and the response handshake
   * - ``u_miss``
     - core-side miss and fill control
   * - ``u_mem_port``
     - ``mem_clk`` side of the memory port and its line register
   * - ``u_desc_ram0``, ``u_desc_ram1``
     - descriptor ways 0 and 1 (``coral_sram_256x128``)
   * - ``u_bank0`` to ``u_bank3``
     - data banks (``coral_sram_256x128``)
   * - ``u_tag_ram``
     - tag sets (``coral_sram_64x256``)
   * - ``u_core_reset_sync``, ``u_mem_reset_sync``
     - reset synchronizers (``coral_reset_sync``)

Pipeline
--------

Edge n in the table is the n-th ``core_clk`` rising edge after the edge that accepts the request (edge 0). The work of a stage is done in the cycle that ends at its edge.

.. list-table:: Stages
   :header-rows: 1
   :widths: 10 8 82

   * - stage
     - edge
     - work
   * - RQ
     - 0
     - request register samples the accepted request
   * - DR
     - 1
     - both descriptor macros take the set index
   * - DC
     - 2
     - tag compare, way select, table and enable checks, per-lane base add and bound check for both ways, registered descriptor miss
   * - AS
     - 3
     - relative line and dword from the registered sum, served mask, the warp's first leader and its match mask
   * - LP
     - 4
     - replay loop, one pass a cycle into the pass register
   * - TR
     - 5
     - tag macro takes the set index
   * - TC
     - 6
     - way compare and registered line miss, with the banks taking ``{set, way}`` straight from the compare at this edge
   * - XB
     - 7
     - bank read data through the crossbar into the collector
   * - (response)
     - 8
     - the scheduler samples ``rsp_valid`` after the warp's last pass

Hit latency is counted from the edge that samples ``req_valid`` and ``req_ready`` high to the edge that samples ``rsp_valid`` for the same request. The collector is the response register, so a single-pass hit is loaded at edge 7 and sampled at edge 8, which gives 8 cycles against the limit of 9. At ``DWORDS_PER_PASS`` = 8 a load whose lanes touch both halves of one line makes two passes and takes 9 cycles, exactly the limit. A register between the banks and the collector would add one cycle to both cases and put the 8-dword build at 10. For that reason no register may sit between the banks and the collector, and the banks take their address from the way compare without a register of their own. If placed timing needs an extra register elsewhere, a cycle is recovered by merging AS into DC, which then checks the lane bounds against the sizes of both ways in parallel.

Each signal that holds the pipe comes from a register. ``req_ready`` is the registered state of the two-entry input buffer. A two-entry skid buffer between AS and LP turns the stall of the upstream stages into a registered full flag. No macro read drives a stall combinationally.

Replay loop
-----------

The replay loop is the only single-cycle loop in the block. Its state is the warp's remaining mask (32 bits) and the registered relative line of the current leader (11 bits). In each cycle it compares the 32 lanes' relative lines with the leader's, clears the matched lanes from the mask, picks the lowest remaining lane and selects that lane's line for the next cycle. The match mask goes to the pass register with the line. When no lane remains, the next warp's first leader, line and match mask, precomputed in AS, are loaded from the skid buffer in the same cycle. AS finds that line with a tree of two-way selects five levels deep, each taking its lower half's line when that half holds an active lane. At ``DWORDS_PER_PASS`` = 8 the loop compares 12-bit half-line numbers (``sum[14:3]``) and the pass also carries the half to select.

The loop must close in one ``core_clk`` cycle, or warps that touch several lines lose throughput. Its path through compare, clear, pick and select is estimated at about 820 ps at the slow corner in LVT cells. The cycle leaves 879 ps after the 30 ps setup uncertainty. With the 5% late derate the path becomes about 861 ps, which leaves under 20 ps for wire and clock skew. The loop therefore starts with two measures and keeps one in reserve:

1. The loop has its own placement region beside the AS registers, with its cells in the middle, to keep its wires short.
2. SLVT cells may be used on the loop path, within the SLVT cap.
3. In reserve, AS computes the pairwise line-equality matrix of the 32 lanes (496 compares). The loop is then left with a pick and an AND-OR. The matrix needs about 1,500 more flip-flops (the loop's own copy and two skid-buffer entries), which the size estimate does not include.

The reserve is taken only if placed timing of the loop at the slow corner still fails with the first two measures.

Misses
------

A descriptor miss is found in DC and a line miss in TC. Each is registered before it acts. The missing request or pass and the work issued behind it are squashed, which means that they change neither the replacement state nor the collector, and they are kept in that stage's own replay queue. The fill then runs. When the fill is written, the queue re-issues its entries oldest first, and the missing access hits. One fill is outstanding at a time.

Fetches leave in request order. A descriptor miss is fetched only after all older passes have cleared the tag compare, which puts the line miss of an older load ahead of it. A load whose line is being fetched for an earlier load waits in the replay queue and then hits, and no line is fetched twice while it stays in the cache.

The memory side sends the line address, takes both beats into its line register and hands the line to the core side over the timed crossing. A descriptor fill writes only the requested 16-byte entry into the victim way. A line fill writes all four banks at ``{set, way}`` in one cycle, and it writes the whole tag set, merged from the word that the missing pass read, because the tag macro has no write mask.

Data formats
------------

The in-memory descriptor is specified in Coral-CC interface, Descriptor table. The descriptor cache keeps the fields below in each 128-bit macro word. Unused bits are written as 0.

.. list-table:: Descriptor cache word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - cache valid
   * - 1
     - entry valid (entry bit 96)
   * - 13:2
     - tag, ``handle[19:8]``
   * - 59:14
     - base bits 47:2
   * - 76:60
     - size in bytes (entry bits 80:64)
   * - 127:77
     - unused

The tag macro word at address ``set`` holds the four ways of that set, way w at bits 64w+63:64w.

.. list-table:: Tag way
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - valid
   * - 36:1
     - tag, line address bits 41:6
   * - 63:37
     - unused

Data bank b (b = 0 to 3) holds dwords 4b to 4b+3 of every line, dword 4b+k at bits 32k+31:32k of the word at address ``4 * set + way``. A whole line is one read of all four banks at one address. Fill beat 0 (bytes 0 to 31) holds dwords 0 to 7 and goes to banks 0 and 1, and beat 1 goes to banks 2 and 3.

A lane's position in the buffer is found relative to the base's line. With ``sum = base[5:2] + offset[15:2]`` (15 bits), the lane's relative line is ``sum[14:4]`` (11 bits) and its dword in that line is ``sum[3:0]``. The line address is ``base[47:6]`` plus the relative line, modulo 2^42, and its bits 5:0 give the set. Two lanes share a line exactly when their relative lines are equal. The loop therefore compares 11-bit numbers rather than 42-bit line addresses. For example, base 0x4000_0044 and offset 0x3C give ``sum`` = 16, relative line 1 and dword 0, which is byte 0x4000_0080. The bound check uses the offset alone, as specified in Coral-CC interface, Lane data. DC computes ``sum`` for both descriptor ways beside their bound compares and registers the one that hits, so the AS compares start from a register. After a descriptor miss the register holds the bare offset, and the fill adds its own base to it.

Caches and replacement
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - cache
     - organisation
     - storage
     - replacement state
   * - descriptor
     - 2 ways, 256 sets, 512 entries
     - ``u_desc_ram0``, ``u_desc_ram1``
     - LRU, 1 bit a set, 256 bits in registers
   * - data
     - 4 ways, 64 sets, 64-byte lines
     - ``u_tag_ram``, ``u_bank0`` to ``u_bank3``
     - tree pseudo-LRU, 3 bits a set, 192 bits in registers

The victim is the lowest-numbered invalid way, else the way that the replacement state names, with the encoding given in Coral-CC interface, Caches and replacement. The replacement state is updated by every access that is not squashed, in request order. A disabled or out-of-range load makes no descriptor access and leaves the LRU alone. A table entry whose valid bit is clear is cached like any other entry, and only its first access fetches it.

Configuration
-------------

A configuration packet waits in RQ until all earlier requests have responded, which keeps it from meeting a load in the pipe. ``u_config`` then applies it and sends the acknowledgement on the response port when the operation has taken effect. The operations and registers are specified in Coral-CC interface, Configuration. An invalidate clears all 256 words of both descriptor macros and the 64 words of the tag macro. A table base write clears the descriptor macros only. Both run as a sweep of 256 cycles with ``req_ready`` low. The full sweep also runs after ``core_rst_n``, which makes the contents of the macros at power-up irrelevant. The replacement state needs no clearing, because each of its bits is written again before the ways of its set are all valid.

Resets
------

Each reset pin is synchronized in its own domain by one ``coral_reset_sync``. The synchronizer has two stages.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 22 30 48

   * - stage
     - cells
     - output drives
   * - clear pair
     - two ``DFFASRHQNx1_ASAP7_75t_L``
     - the gates on the port handshakes; on the core side also the request buffer's accept
   * - domain reset
     - two ``DFFHQNx1_ASAP7_75t_L``
     - the synchronous reset of every other register in the domain; on the memory side also the enables of the request and beat registers

The clear pair is cleared at once by the pin and releases on the second clock edge after the pin rises. Its output forces ``req_ready`` and ``rsp_valid`` low for ``u_core_reset_sync``, and ``mem_req_valid`` and ``mem_rsp_ready`` low for ``u_mem_reset_sync``. No port accepts a transfer from the moment its reset pin falls. The path from the pin through the clear pins to these outputs is not clocked, and the constraints bound it with a maximum delay.

The two plain flops sample the clear pair and give the domain's synchronous reset, which asserts and releases about two edges after the clear pair does. The other domain sees this domain's reset state only through the domain-reset registers, as a timed path on the crossing. All eight flops are kit cells instantiated in the wrapper and stay out of the scan chains.

On the memory side the clear pair reaches no register but the plain flops. ``u_mem_port`` takes the request and the beats with the synchronous reset as their enable, so that every register sees one enable at an edge, and may take in a reset window a request or a beat that the pins refused. No such fill reaches the core side. ``fill_ack`` rises two ``mem_clk`` edges after the fill's last beat, and the synchronous reset at that edge is the pin as the first plain flop sampled it at the beat's edge. If the pin was low there, the reset clears the fill and the core side requests the fetch again once the memory side has left reset. If it was high, the pins took the beat and the fill completes with all 512 bits of the line.

On the core side the clear pair also reaches ordinary registers. Through ``req_ready`` it enables the request buffer's count, pointers, ready register and entry registers, and the clock gates of its lane registers, which can take a request in a reset window only in part. None of them passes that state to the memory side. A fetch starts from them no earlier than the third edge after they took it (descriptor read, DC, then the miss unit's request register), and the synchronous reset holds every core register by that edge. The collector's use of the clear pair gates ``rsp_valid`` only.

The effect of each reset at the ports is given in Coral-CC interface, Resets. Inside the block, a core reset alone returns the core side to idle and runs the sweep. A fill that the memory side has already requested stays owned by the memory side, which marks it orphaned while the core side is in reset or sweeping, takes and drops its beats, and takes no new fill request until it has. A memory reset alone drops the memory side's state, and the core side requests its outstanding fill again once the memory side has left reset. ``mem_rst_n`` resets the memory agent on the far side of the port as well, and no beat of a fill requested before it arrives after it.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - pin
     - serves
   * - ``core_clk``
     - 0.909 ns
     - west, centre
     - request and response ports, pipeline, macros
   * - ``mem_clk``
     - 1.818 ns
     - south, centre
     - memory port (``u_mem_port``)

Both clocks come from the same source, and every rising edge of ``mem_clk`` coincides with a rising edge of ``core_clk``. The crossing is timed, not synchronized. Each crossing path is timed at its closest pair of edges, one ``core_clk`` period, and no multicycle path is planned. The chip must deliver the two clock pins within 25 ps of each other, and the constraints model this as 25 ps of inter-clock uncertainty on the crossing. Crossing paths are timed with 55 ps of setup and 33 ps of hold uncertainty. In shift mode both clocks run at 10 ns.

Cells
-----

Only cells on the approved list may be used. A script builds the list from the installed Liberty files and cell netlists at build time, and the list binds synthesis, timing repair, clock tree synthesis and hold fixing alike.

.. list-table:: Excluded cells
   :header-rows: 1
   :widths: 30 70

   * - rule
     - excluded
   * - drive strength
     - cells whose drive is not a whole number (xp33, xp5, x1p5, x2p67 and the like). Physical cells without signal pins are not drive-rated.
   * - series stack
     - complex gates (combinational cells other than INV, BUF, NAND, NOR, AND, OR, XOR, XNOR and TIE) with three or more transistors in series in either network, as read from the kit's cell netlists
   * - SLVT
     - SLVT sequential and clock cells, and SLVT cells on a clock net

SLVT instances are at most 25% of the standard-cell instances other than tap, fill and decap cells. SLVT is planned only where timing needs it, in the replay loop, the crossbar and the address compares. Hold is fixed with whole-drive buffers, because the HB delay cells have fractional drives.

Timing budgets
--------------

All budgets are at the slow corner with 5% OCV. The SRAM model gives a clock-to-output of 218 ps and a setup of 50 ps at its typical view only, which sign-off derates by 10% to 240 ps and 55 ps. These figures are estimates until a corner model exists.

.. list-table:: Stage budgets
   :header-rows: 1
   :widths: 26 22 52

   * - path
     - stages
     - time for logic and wire
   * - macro to macro
     - TC (tag macro to banks)
     - 909 - 30 - 240 - 55 = 584 ps, about 556 ps after the 5% late derate
   * - macro to register
     - DC, XB
     - 909 - 30 - 240 = 639 ps, less the register's setup and derate
   * - register to macro
     - DR, TR
     - 909 - 30 - 55 = 824 ps, less clock-to-output and derate
   * - register to register
     - AS, LP
     - 879 ps, less clock-to-output, setup and derate

Each port has one buffer between the pin and its register, which takes about 40 ps of the port budget. Inputs are driven by a BUFx2 (RVT). Each output drives 5 fF, which stands for a receiving flop and about 20 um of wire.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 12 14 22 24

   * - ports
     - clock
     - outside delay
     - inside, after uncertainty
     - left after the port buffer
   * - request inputs
     - ``core_clk``
     - 410 ps
     - 469 ps
     - about 429 ps
   * - ``req_ready`` and response outputs
     - ``core_clk``
     - 500 ps
     - 379 ps
     - about 339 ps
   * - memory port, in and out
     - ``mem_clk``
     - 730 ps
     - 1,058 ps
     - about 1,018 ps
   * - scan ports (shift)
     - both, 10 ns
     - 4 ns
     - 5.97 ns
     - about 5.93 ns

Size and area
-------------

The first estimate is made at ``DWORDS_PER_PASS`` = 16. The planned size is measured as the placed standard cells other than tap, fill and decap cells.

.. list-table:: Size estimate
   :header-rows: 1
   :widths: 60 40

   * - item
     - estimate
   * - flip-flops
     - about 7,800
   * - crossbar cells
     - about 14,000
   * - cells after synthesis
     - about 32,000
   * - port buffers
     - about 1,950
   * - hold buffers
     - about 3,300
   * - clock trees and timing repair (by difference)
     - about 6,750
   * - placed, bottom-up
     - about 44,000
   * - planned size
     - 50,000

At ``DWORDS_PER_PASS`` = 8 the crossbar halves and the count moves further from the planned size. The parameter is set at the first synthesis to the value that comes nearest the planned size. If the design is still off, the planned size is corrected, and no logic is added to reach it.

Standard cells take about 7,000 um2 on the synthesized netlist. The macros take 9,983 um2.

.. code-block:: text

   macros      6 x 16.72 x 84.0 + 33.25 x 46.8 = 8,426.9 + 1,556.1 = 9,983 um2
   cells       about 7,000 um2
   core        (7,000 + 9,983) / 0.48 = 35,381, about 35,000 um2
   width       sqrt(35,400 / 1.5) = about 153.6 um
   height      1.5 x 153.6 = about 230 um

Utilization is standard-cell plus macro area over core area. The core is rounded to about 153 x 229 um (848 rows of 0.27 um), which gives 48.5% on the synthesized netlist, an estimate. Port buffers, clock trees and hold buffers raise it after placement.

The west edge carries the request and response pins. Counted from the port table in Coral-CC interface, Ports, each lane has 1 + 16 + 32 = 49 pins, which gives 1,568 for the 32 lanes, and the control pins (``req_valid``, ``req_ready``, ``req_cfg``, ``req_id``, ``req_handle``, ``rsp_valid``, ``rsp_cfg``, ``rsp_err``, ``rsp_id``, ``core_clk``, ``core_rst_n``) add 40, for 1,608 pins. Over 229 um the mean pitch is about 0.142 um, just under three M4 tracks (0.144 um), and the pins cannot all sit on M4 at a three-track spacing. They alternate between M4 and M6, which leaves 804 pins on each layer at about 0.285 um. A lane group takes about 7.0 um of the edge. The south edge carries 337 pins (the memory port, ``mem_clk``, ``mem_rst_n`` and the 33 scan pins) on M5 at about 0.45 um.

Floorplan
---------

The data flows west to east and back. Requests enter on the west edge and go to the descriptor macros, through the replay loop to the tag macro and the data banks, and back through the crossbar to the response pins on the same edge. Fills come up from the south. Coordinates below are from the core's south-west corner, are estimates of the first cut, and are rounded to the row and placement grid by the floorplan script.

.. list-table:: Regions
   :header-rows: 1
   :widths: 28 72

   * - region
     - place and contents
   * - lane band
     - west edge, about 40 um wide and full height, holding each lane's pins, input registers, bound check, crossbar select and collector
   * - AS and loop region
     - about 90 um of band height centred on the control pins, holding the AS registers, skid buffer, replay loop and pass register, with the loop cells in the middle
   * - tag channel
     - about 14 um between bank column B and the tag macro, holding the way compare and bank address
   * - miss region
     - west of the descriptor macros, holding the DC compare and the miss and fill control
   * - memory port
     - south edge, centre, below the bank columns
   * - keep-out
     - 15 x 15 um at the die's north-east corner

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 10 18 46

   * - instance
     - orient
     - origin (um)
     - place
   * - ``u_bank0``, ``u_bank1``
     - R0
     - (42, 28), (42, 116)
     - column A, against the lane band, pins west
   * - ``u_bank2``, ``u_bank3``
     - R0
     - (74, 28), (74, 116)
     - column B, 15 um east of column A, pins west
   * - ``u_tag_ram``
     - R0
     - (105, 93)
     - east of column B at mid-height, pins west
   * - ``u_desc_ram0``, ``u_desc_ram1``
     - R0
     - (105, 5), (131, 5)
     - south-east, beside the memory port, pins west

Each macro has a halo of at least 2 um and sits flush to the rows. Narrow channels carry soft placement blockages. The channel between the two descriptor macros is about 9 um wide, which gives the west-facing pins of way 1 room to reach M5 and M6.

The keep-out is reserved for the chip's process and thermal monitor. It is a placement blockage with no metal of any net on M1 to M4. The M1 rails and M2 followpins are cut there, and no via stack lands in it. Straps on M5 and above may pass over it.

The macros block M1 to M4, and M5 and M7 run vertically. M6 is therefore the only horizontal signal layer that can cross a bank column. Column B's read data (256 bits) crosses column A on M6. The bank address from the tag channel crosses both columns on M6 to reach the west-facing pins. M6 straps are kept sparse over the bank columns to leave these tracks free. The M6 crossing, the tag channel and the lane band are the places to watch at global route.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M1
     - standard-cell rails
   * - M2
     - followpins over the rails
   * - M5, M6
     - straps over the standard-cell area, with M6 sparse over the bank columns
   * - M5 over macros
     - macro grid over the macros' M4 supply pins
   * - M7
     - straps under the M9 straps only, which carry the vias from M6 to M8
   * - M8, M9
     - main mesh, with the M9 straps as the block's supply pins

.. list-table:: Straps
   :header-rows: 1
   :widths: 16 16 16 52

   * - layer
     - width (um)
     - pitch (um)
     - note
   * - M5
     - 0.12
     - 5.4
     - also over the macros, on their M4 pins
   * - M6
     - 0.288
     - 10.8
     - twice the stock pitch, to leave M6 tracks over the bank columns
   * - M7
     - 0.544
     - 10.8
     - under each M9 strap
   * - M8, M9
     - 1.6
     - 10.8
     - 14 pin shapes for each rail on M9

The M9 straps are the feed points for IR analysis. Static drop is at most 2% of the supply on each of VDD and VSS, which is 14 mV at the typical 0.7 V. The analysis counts 6 mW for each of the six 256x128 macros and 5 mW for the 64x256 macro, 41 mW in all, or about 59 mA, and the standard cells at their power on the testbench's sustained workload. With M7 to M9 at 21.6 um the drop reached 2.002% on VDD and 2.03% on VSS (run signoff-4). The worst nodes were the bank macros' supply pins and the cells in the channel between the bank columns, where each macro's current crossed up to 10.8 um of M6 strap to the nearest M7 strap. At 10.8 um the same placement and power gave 1.28% and 1.44% (run ir-1).

Clock trees and clock gates
---------------------------

The ``core_clk`` tree is built in LVT cells from the pin at the centre of the west edge. Clock gates are instantiated by hand through ``coral_clock_gate`` (one ICG, instance names starting with ``u_cg_``) on the collector lanes and the lane input registers. A collector lane's gate is enabled by its match bit or by the warp's first pass. A gate sits ahead of its own subtree and so is clocked earlier than the registers, by about 175 ps at the far lane group (run signoff-2), so no gate enable comes from an input port: the request buffer's write entry is free whenever the buffer is ready, and its lane registers load on every ready cycle, with enables from ``ready_q``, ``port_enable`` and the write pointer. An unaccepted load stays outside the count. The macros' clock pins hang on the ungated register tree, one tree stage above the registers around them. The ``mem_clk`` tree serves the memory port in the south. Buffers ahead of its root delay it by the difference of the two clocks' mean register arrivals plus 60 ps at SS, and the banks take their clock one stage early. The root's delay does not move the mean one for one: seven delay buffers put the ``mem_clk`` mean 43.9 ps after that of ``core_clk`` on the tree's placement estimate (run signoff-15) and 33.3 ps after it at sign-off's SS (run signoff-17). The crossing is one-sided for hold: the memory port's beat registers write the fill data through an inverter or two into the banks' write-data pins, whose check carries the macro's 55 ps derated hold time and the 33 ps of inter-clock hold uncertainty, and with matched trees each bit took six hold buffers (3,434 in release 1.0, run hold-2), while the same paths kept over 300 ps of setup slack at SS. The other direction carries the fill request, its line address and the core side's reset and sweep state into the memory side. Among the paths from ``mem_clk``, the descriptor unit's paths from the beat registers have the least setup slack, and a later ``mem_clk`` takes it from them. Port registers are balanced on their tree, because port budgets count from the mean clock arrival at the registers. After the tree is built, leaf nets that arrive early get one more buffer, and a clock gate whose registers arrive more than 20 ps after the clock's mean takes its clock from one tree stage higher, since the tree builder put the collector's lane 15 gate one stage deeper than the other lanes and its registers set the port-register skew of run signoff-3.

Each clock gate takes ``scan_en`` on its test enable, and all gated clocks run in shift. In functional mode ``scan_en`` is held at 0.

Scan
----

The block has full scan in 16 chains, 14 on ``core_clk`` (``scan_in[0]`` to ``scan_in[13]``) and 2 on ``mem_clk`` (``scan_in[14]`` and ``scan_in[15]``). No chain mixes clocks. The flops are mux-D scan flops (SDFH), swapped in and stitched by the project's own script after placement, in chains ordered by location, and stitched again after the clock tree in tree order: the flops of each clock net in one run, and the nets in the order of their branches. A link between flops on different clock nets sees the early and late derates on the clock path below their last common buffer, and in release 1.0 every buffered link was one of these (4,563 hold buffers on scan inputs, run hold-2). Chains of one clock are balanced in length. Until stitching, ``scan_out`` is tied low in the RTL. The eight reset synchronizer flops stay out of the chains, because no ASAP7 scan flop has an asynchronous reset. The macros are not scanned. Shift runs at 10 ns on both clocks.

Clock specification
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``core_clk``
     - ``mem_clk``
   * - sinks
     - about 7,450 registers, 6 macros, the clock gates
     - about 560 registers, the 64x256 macro
   * - insertion delay at SS, register mean
     - about 355 ps
     - later than ``core_clk`` by the root delay above; the measured offset is in Coral-CC integration notes, Clocks
   * - register spread at SS, 2nd to 98th percentile
     - at most 60 ps
     - at most 35 ps
   * - port registers, deviation from the clock's mean
     - 35 ps aim, 45.5 ps limit, at SS, TT and FF
     - 35 ps aim, 90.9 ps limit
   * - clock-pin slew
     - 60 ps at TT, about 70 ps at SS
     - the same
   * - buffers
     - BUFx4, BUFx8 and BUFx12 in LVT
     - the same
   * - leaf clusters
     - 12 sinks within 25 um
     - the same
   * - leaf feeds
     - a BUFx12 for each group of leaf buffers within 30 um on the register tree's last H-tree nets
     - none (its last-level nets took at most 15 ps of wire in run signoff-6)
   * - routing layers
     - M5 to M7 between tree buffers, M2 to M7 on leaf nets
     - the same

The tree builder sizes the tree on M5 wire parasitics. The platform's MIN_CLK_ROUTING_LAYER (M4) is not applied by the stock scripts, so the global-route hook sets the clock layers to M5 to M7 and the repair stage keeps them. Before any setting one 53 um branch between two tree buffers went from 38.9 to 61.1 ps of wire delay between two routes with its buffers in the same places (run signoff-4). With M4 to M7, one net of trial scan-2 took M4 where the same net had taken M6 before and clocked two banks 21 ps later at FF; with M5 to M7 the registers' routed arrival less their placement estimate fell from a median of 20.2 ps to 6.6 ps on the release placement (trial hold-3). The global router applies the clock layers to the nets between tree buffers only. Leaf nets, from the last buffer or gate to the registers, route on M2 to M7 like signals, and they carry most of the clock wire (53% of 27,201 um on M2 and M3 in the routed database of run signoff-5, before its repair stage). The tree builder gives its root nets double spacing, and leaf nets route at default width. The longest wire between two clock buffers was 53 um in signoff-4, and no buffer distance is set.

The port registers are the request lane registers and the response and collector registers along the west edge, the memory-port registers on the south edge, and the two reset synchronizers. They hang on the common tree. A structure of their own, such as a balanced spine along the west edge, is not built. The tree builder's last H-tree level drives 9 to 23 leaf buffers per region over up to 114 um, and in run signoff-6 one such net took 102 ps of wire to its far leaf buffer, which put the request buffer's handle registers 64 ps after the mean. After the tree, each of those nets feeds its leaf buffers through one BUFx12 per 30 um group (leaf feeds). The clock-tree hook then routes the block globally once and corrects each register's estimated arrival by its arrival on that route, since the placement estimate priced the gate tree's long branches at about half their routed delay. On those corrected arrivals, leaf balancing adds a buffer to early leaf nets, and a clock gate whose registers arrive more than 20 ps after the mean moves up one tree stage. On signoff-6's placement this gave a worst port-register deviation of 35.0, 34.7 and 34.2 ps at SS, TT and FF at global route, against 61.2, 68.8 and 74.4 ps (trial cts-3). The flow's clock report (``make flow-clock-cts``, ``make flow-clock-grt`` and ``make flow-clock-final``) gives the insertion, the spread and the worst port-register deviation of each clock at SS, TT and FF: after the tree on placement estimates, after global route on its routes, and on the final database on extracted parasitics.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M1
     - cell pins only
   * - M2 to M7
     - signal routing
   * - M5 to M7
     - clock nets between tree buffers
   * - M4, M6
     - west-edge pins
   * - M5
     - south-edge pins
   * - M8, M9
     - power only

Closure after routing
---------------------

Setup and hold are repaired once more on the routed database, with its extracted parasitics, by the repair stage (``flow/coral_cc/eco.tcl``): slew and capacitance first, then setup with a 35 ps margin and hold with a 10 ps margin. New and resized cells are placed with every other cell held, and every signal net and the changed clock nets are routed again from their guides, while the other clock nets keep their wires so that the clock arrivals the repair timed against stay as they were. A route of only the changed nets is not used: it stopped with DRT-1231 on untouched pins in earlier runs and reported no progress past 20% of the router's first pass in 30 minutes in trial eco-3.

The second route moves every signal wire, and in runs signoff-4 to signoff-6 it cost 27 to 49 ps against the repair's own view. The last picoseconds are taken by a threshold swap (``flow/coral_cc/vt_swap.tcl``): the RVT and LVT logic cells on setup paths below 5 ps take their SLVT twins, which have the same size, pins and metal, so no wire changes and the extraction stays valid. Registers, clock gates, latches and clock-net cells keep their cells. A round that would put hold below 2 ps at any corner, or the SLVT share above 20%, is undone. On the final database of run signoff-6 it swapped 22 cells and took setup from -10.4 to +17.1 ps with hold unchanged (trial vt-1).

A closing stage (``flow/coral_cc/close.tcl``, flow variant ``close``) gives the final database. It works on the threshold swap's database and extraction with three steps. First, every port register whose clock arrives more than 40 ps after its clock's mean over all registers at SS, and whose clock pin hangs on a leaf-balancing buffer of the clock-tree hook, loses that buffer, and the buffer's driver drives its registers directly. The hook delays those leaves on the placement estimate; where the registers sit far from their lane's tree buffers, the routed wire to the leaf buffer is slower than that estimate and the delay overshoots. In run signoff-15 all 12 port registers over sign-off's 45.5 ps hung on such buffers, the worst two 25 um from their lane's tree. Second, setup and hold are repaired with margins of 10 and 2 ps. Third, new cells are placed with every other cell held, and only the changed nets are routed again, each net of a pin without an access point (DRT-1231) losing its wires too, up to three routes. The GDS is streamed from the final DEF with its short wire ends written as paths of their own, as for ECO 1.

ECO 1: null descriptors
-----------------------

ECO 1 refuses a load through a valid table entry whose size is under 4 bytes, as check 4 of the interface manual's error rules. The locked reference model of ``coral_cc`` has no check 4, so the RTL keeps the change out. The base layout is built from that RTL, and ECO 1 is made on the base layout's final database by its own stage and patches. The released design is ECO 1's final database.

In the RTL, the descriptor unit refuses a null entry where the entry's validity enters the compare stage, in the next state of ``dc_entry_valid``. On a hit, ``hit_usable`` is bit 1 of the cache word with bits 76:62 of the word (the entry's size bits 80:66) not all zero. When a miss is filled, ``fill_usable`` is the fill entry's valid bit with its bits 80:66 not all zero. The cache word holds the entry as it is, so the write data, the tag valid bit and the replacement state do not change, and a null entry is cached like any valid one. A later hit on it fails through ``dc_entry_valid``, as does a load whose entry is filled in its own miss. The lane groups' served lanes keep the raw valid bit: with a size under 4 bytes every lane is out of bounds, so no lane is served and ``rsp_data`` is 0. No register, pass or memory request is added. The patches are ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to a copy under ``build/eco1``.

In the netlist, the next state of ``dc_entry_valid`` is an AO21: the compare stage's advance ANDed with the hit word's bit 1, ORed with the fill and hold term. The hit word's bit 1 comes from one AO21, which selects one macro's read-data bit 1 by that macro's select and ORs in an AND2 of the other macro's bit 1 with the other select. Synthesis may put either macro on the AO21's own inputs (ram0, by the way-0 hit, in the base netlist). The stage takes ram0's select as the way-0 hit and ram1's as its inverse, and stops unless the logic cones of both selects, back to registers, macros and ports, miss read-data bit 1 of both macros: the gates give the RTL's choice between the two bits, so with ram0's bit alone at 1 the output is ram0's select, which is then the way-0 hit, and with ram1's bit alone it is ram1's select, which is then its inverse. For each macro, the ECO ORs read-data bits 76:62, taken at the macro's pins, in three OR5 cells and one OR3; it selects the two ORs by the way-0 hit and its inverse in an AO22, and ANDs the result with the hit word's bit 1 where it enters the next-state gate. The way-0 hit and its inverse are taken at the buffer-driven nets of their trees with the most setup slack, since their other nets drive the lane groups' way selects. The fill side takes the fill entry's size bits from the write-data path: each at the first net of its buffer chain that reaches only its sweep mask gate, and both terms where the mask gate forms the bit as the OR of two, 16 terms in the base netlist, ORed in three OR5 cells and one OR4. A term with no net of its own is taken at the net of its buffer tree with the most setup slack, among the nets that the tree's buffers drive where it has any, since a tap on the select gate's own output loads the tree's weakest driver. A term whose tap keeps less than 25 ps takes a BUFx2 beside the tap's driver, so that the tap's net gains only a short branch (one of bit 69's two terms in run signoff-17). An AND2 gates the fill valid bit where it enters the fill term of ``dc_entry_valid``. The write data, the served-lane term and every other load keep their nets. The fill entry's select and the fill valid bit come from the same entry select, in the cycle of ``fill_now`` in which the fill term loads ``dc_entry_valid``.

The hit side is six OR5 cells, two OR3, one AO22 and one AND2, and the fill side three OR5 cells, one OR4, one AND2 and the tap's BUFx2, 16 cells in all, with none removed, moved or resized. The ECO changes 66 nets: the 16 new nets and 50 existing nets that gain or lose a pin (30 read-data pin nets, 16 fill size taps, the two way-0 hit taps, and the hit word's and fill valid bit's nets into the next-state gates). On the base layout at SS the way-0 hit taps keep 125.6 and 123.7 ps of setup slack (the stage's log in run signoff-17) and the D pin of ``dc_entry_valid`` 276.9 ps (run signoff-16), against about five new cell levels on the hit side. In run signoff-17 the route changed the wires of 199 nets, more than the 66 that the ECO changes, because the router also takes up neighbouring wires. The goal allows 600.

The ECO stage (``flow/coral_cc/eco1.tcl``, flow variant ``eco1``) finds every object by its register or net name, places the new cells in free sites beside the gates that they read, with every start cell locked and only the fill cells under them taken out, routes the changed nets by an incremental global route and a detailed route, writes the routed database, extracts a copy of it in the same session to time every path through the changed nets and choose threshold twins of the new cells where setup falls short, applies those masters and the fill to the written database in a second session (the extraction drops the router's patches, run signoff-13), and streams the GDS through the stock final report from a DEF whose short wire ends are written as paths of their own. Its sign-off configuration, ``signoff/coral_cc_eco1.toml``, holds the same limits as ``coral_cc`` and a frozen table that keeps the ports, pins, pin order, outline, placement and clock tree of the base layout's final database, the closing stage's. The detailed route does not keep to the changed nets. It redraws some other nets, clock nets among them, while the clock tree's cells and connections stay as they are (Coral-CC design review, row R36). In run signoff-17 the redrawn net of ``clkbuf_4_1__f_core_clk_regs`` rose from 25.6 to 28.1 fF and clocked the block's worst setup path 5.5 ps later at its launch register.

The write data and the cache word's valid bit are left as they are. With ``fill_usable`` in the valid bit as well, the OR adds four cell levels and a long wire behind the fill entry's size bits, which reach the write data with little slack, and that change missed setup at SS on write-data bit 1 of the descriptor macros by 61.7, 37.5 and 15.1 ps (runs eco1-1 to eco1-3). The hit-side check therefore reads the macros' read data, where the next state of ``dc_entry_valid`` has slack to spare.
