CI 1 and 2: make ci on a clean clone
=====================================

``make ci`` ran on a fresh clone holding the files of commit 35be4fe, with an empty build folder and an empty HOME, on four cores (``SIGNOFF_CORES=4 FLOW_CORES=4``). It took about 30 minutes. The clone had no lock folder beside it, so the sign-off tool marked the lock check N/A there.

The first pass failed in the early sign-off run, because the configuration gave no budgets for the scan pins in functional mode or for the functional pins in shift mode:

::

   FAIL  sdc          13 of 21 items passed, 154 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 11 more: no [[timing.port]] gives input_ns

The configuration now holds each scan pin to the budget of a functional port of its chain's clock in functional mode, and the functional pins to their own budgets in shift mode, as the SDC already did. The early run then passed:

::

   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 129 s
   PASS  constrained  19 of 19 items passed, 130 s
   PASS  sdc          21 of 21 items passed, 133 s

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - function group (design, bench, coverage, mutants)
     - pass: 12 of 12 runs, 100% lines and branches, mutants 28 of 30 and 18 of 20
   * - four-state run and its failing case
     - pass, and the bad copy fails
   * - synthesis, floorplan and global placement
     - done
   * - floorplan and scan check, both modes
     - pass (0 failed)
   * - cell report at global placement
     - 50,957 cells, 0 outside the approved list, SLVT 11.21%
   * - early sign-off run
     - fail, then pass after the configuration fix

The scan shift simulation and the placement repair are not part of CI and did not run here.

A second clean clone (commit 5a6b103, with the lock folder beside it) passed the whole of ``make ci`` in 24 minutes on four cores: the function group (lock included), the four-state run and its failing case, the flow through global placement with the floorplan check in both modes, the cell report (0 outside the list, SLVT 11.21%) and the early run (lock, placement, exceptions, constrained and sdc pass). The early run passed again on commit 804a3f2, whose configuration names the synthesized netlist.
