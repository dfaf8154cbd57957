Repair stage 4: the second route keeps the clock wires
======================================================

This trial ran the repair stage of commit 69594e7 (``ECO_ROUTE_SCOPE = signal``, one route) on the routed database of run signoff-6 and its extraction, at 8 threads instead of the flow's 14, with the repair settings of signoff-6 (setup margin 35 ps, hold margin 10 ps). The stock final report (``do-6_report``, variant ``eco``) then extracted and timed the result. Neither the threshold swap nor sign-off ran on it.

Why
---

In signoff-6 the repair reached +35.1 ps in its own view, and after the second route of every signal and clock net the block missed by 10.4 ps. The worst path was captured by a gated clock about 51 ps early, and the clock nets were routed afresh too, so the clock arrivals that the repair had timed against were not the ones that sign-off read.

What changed
------------

Every signal net and every clock net that the repair changed went back to its guides. The other 2,109 clock nets kept their routed wires.

::

    eco: 832 instances added
    eco: scope signal, 2065 changed nets, 64404 of 66760 nets lose their wires (the others had none left after the repair), 2109 clock nets keep theirs
    eco: detailed route done at try 1

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (every net routed again, 14 threads)
     - this trial (clock wires kept, 8 threads)
   * - setup at SS, flow's report after extraction
     - -10.4 ps, TNS -48.9 ps
     - -1.27 ps, TNS -3.31 ps
   * - DRT-1231
     - none
     - none
   * - detailed route
     - 36 min (first route of the block), second route not timed separately
     - 78 min at 8 threads, 27.4 GB peak

The worst path is the same one as in signoff-6 (the AS leader search into ``u_address.g_group[3].match0[6]``), now 1.27 ps short. The route of every signal net took as long as a whole route, since it routes the same nets. Hold and the clock figures of this database were not read, and sign-off did not run on it.
