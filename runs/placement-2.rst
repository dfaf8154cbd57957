Placement 2: the replay loop fence
==================================

The replay loop is fenced beside the AS registers at the height of the control pins. Its cells keep the path ``u_replay_loop/`` because synthesis keeps the loop's module (flow/coral_cc/synth_keep.tcl), and the fence holds them in a group.

The global placer adds the area of every placement blockage of the core to the fixed area of each fence. With the two channel blockages of placement 1 added back to this database, the fence of 1,241 um2 reads:

::

   [INFO GPL-0014] Region name: replay_loop.
   [INFO GPL-0017] Fixed instances area:         2734.712 um^2
   [INFO GPL-0019] Utilization:                   -25.446 %

against 166.6 um2 (the keep-out's share of the core) without them. An earlier run with such a fence, on a development netlist, stopped with ``GPL-0307`` (divergence). Placement 2 therefore set the fence after global placement and let the detailed placer move the loop cells in. That failed the placement check, because the fence's right edge (40.16 um) was off the site grid and four loop cells straddled it:

::

   [WARNING DPL-0008] Region placement check failed (4).
   [ERROR DPL-0033] detailed placement checks failed.

A fence set after global placement also leaves the detailed placer moves of up to the whole die: the loop's cells had spread from x = 20 to 103 um and over the full height, beyond the displacement limit of 27 um. The fence now comes with the floorplan, on the site and row grid, exclusive, and sized for half its area in cells. The macro halos of placement 1 replace the channel blockages, so the global placer sees only the keep-out besides the fence.

.. list-table::
   :header-rows: 1

   * - item
     - placement 2
     - placement 3
   * - fixed area the placer counts in the fence
     - 2,734.7 um2 with channel blockages
     - 166.6 um2
   * - loop cells across the fence edge
     - 4
     - 0
   * - loop cells outside the fence after detailed placement
     - not reached
     - 0 of 3,077

