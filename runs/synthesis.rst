First synthesis and the pass width
==================================

The first synthesis of the full RTL (commit 1402c1d) ran through the flow's Yosys step at the slow corner with the approved cell list as dont-use, at both accepted pass widths. The logic was mapped without ABC's gate-level script and without the stock adder map.

.. list-table::
   :header-rows: 1

   * - DWORDS_PER_PASS
     - cells
     - flip-flops
     - clock gates
     - cell area (um2, macros included)
   * - 16
     - 48,350
     - 7,952 (DFFHQNx1) plus 4 DFFASRHQNx1
     - 64 (ICGx1)
     - 16,048
   * - 8
     - 39,937
     - 7,544 plus 4
     - 64
     - 15,119

The plan estimated about 7,800 flip-flops and 32,000 cells. The flip-flop count is 2% over it. The cell count is 51% over it, mainly because the crossbar's 16,384 AND-OR terms and the compares map to two-input cells when the three-stack complex gates are excluded.

At 16 dwords a pass, the database after global placement, port buffers and the first repair held 49,312 standard cells other than tap, fill and decap (run placement-1). The clock trees, timing repair and hold buffers add roughly 2,000 to 5,000 more, which gives an expected 51,000 to 54,000 placed cells. The same additions to the 8-dword netlist give 44,000 to 47,000. The 16-dword width comes nearer the planned 50,000, keeps one pass a line and leaves a cycle of latency margin, so ``DWORDS_PER_PASS`` stays at 16.

The cell counts were read from the flow's synthesis report. The 8-dword netlist was not placed.
