Sign-off 9: the release build made again from a clean clone
============================================================

The machine that held the build of run signoff-8 was replaced, so the final database of release 1.0 was made again. This run started ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` from a clean clone of commit 857f7dc with an empty build folder at 16:30 and ended at 19:25 with SIGNOFF PASS and every own check passing (2 h 55 min). No other router ran beside it. Commit 857f7dc differs from f8ab620 only in ``runs/``, ``doc/`` and the README, so the flow, the constraints and the sign-off configuration were those of release 1.0.

The flow repeats exactly at its pinned thread counts, and this run gave the same figures as signoff-8 at every stage that was compared. The ``runs/signoff.csv`` that its ``--record`` wrote is identical, byte for byte, to the one committed from signoff-8.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-9
     - signoff-8
   * - clock trees
     - 16 leaf feed nets, 76 buffers; 7 late gates moved; 10 min 29 s
     - 76 feed buffers, 7 late gates moved
   * - detailed route, 14 threads
     - 0 violations, 686,858 um
     - 0 router markers, 686,858 um
   * - repair stage
     - 973 changed nets, 2,107 clock nets kept their wires, route done at the first try
     - the same
   * - threshold swap
     - 8 cells to SLVT, setup -9.3 to +12.9 ps, hold +8.0 ps, SLVT 12.71%
     - 8 cells on 4 paths, +12.9 ps, +8.0 ps
   * - hold buffers in the final netlist (``make flow-hold``)
     - 10,176, worst hold +3.0 ps at FF
     - 10,176

::

   SIGNOFF PASS coral_cc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, signoff exit 0

The figures of the README's targets table are signoff-8's and equal this run's, since the record is the same.

Release run
-----------

The clone was then brought to commit 1e803bf, whose tree differs from 857f7dc only in hand-off scripts, their cases, a report script and documents, and ``signoff run signoff/coral_cc.toml -j 8 --release --out build/signoff/release`` ran on the same build from 20:01 to 20:19:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.012863 hold_slack_ns=0.002986 power_mw=74.963 wire_length_um=6.8452e+05 ...
   SIGNOFF PASS coral_cc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This build is the one behind release 1.0.1 (commit 6067f94, which adds only hand-off fixes and the flow report's read order to 1e803bf). The hand-off views were written from it in run handoff-3.
