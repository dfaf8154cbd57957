Placement 1: blocked channels and pins under the descriptor ways
================================================================

The first flow run on the full RTL (commit 2f03f57) went through synthesis, floorplan, grid, global placement with the scan stitch, and the first repair, and then stopped in detailed placement.

::

   [INFO DPL-0034] Detailed placement failed on the following 72 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the 72 cells, 23 were tie cells of ``u_desc_ram1`` and one a descriptor register, all in the 12 um channel between the two descriptor ways, 14 were the buffers of the ``scan_out`` pins, and the others were gates and repair buffers, of which the one located (``place9886``) lay in the channel between the bank columns. The floorplan then held partial blockages (30% open) in the narrow channels. The global placer fills such a blockage to its density, but the detailed placer takes every blockage as hard, so the cells in a channel had no legal site within the displacement limit of 27 um. The descriptor ways then sat on the core's south edge, over 48 south pins (the east end of the memory port and the scan outputs), so the port buffers placed at those pins landed inside the macros.

The fix has two parts. The partial blockages are gone, and the macro halos do their work: 2 um on every side, 3.5 um on the sides that face the bank channel and the descriptor channel. The descriptor ways stand 6.48 um above the core's south edge, which leaves a strip of rows for the buffers of the memory and scan pins under them.

The grid was settled in the same floorplan. With M6 connected straight to M8, pdngen finds no legal via stack, because M7 allows only the widths of its width table, and stops:

::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (152.2800, 229.5090) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M7 straps of 0.544 um under the M9 straps carry the vias, and the grid then builds with every shape connected (``check_power_grid``, PSM-0040 on VDD and VSS).

.. list-table::
   :header-rows: 1

   * - item
     - placement 1
     - after the fix (placement 3)
   * - cells without a legal site
     - 72
     - 0
   * - port buffers inside a macro
     - 14
     - 0 (strip of rows under the descriptor ways)
   * - grid
     - M1, M2, M5, M6, M7, M8, M9
     - unchanged

Not checked in this run: timing after detailed placement, and the constraints of the shift mode.
