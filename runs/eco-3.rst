Repair stage 3: a route of only the changed nets, stopped
==========================================================

This trial ran the repair stage (``flow/coral_cc/eco.tcl`` of the working tree before commit 69594e7) on the routed database of run signoff-6 and its extraction, at 6 threads instead of the flow's 14, with the repair settings of signoff-6 (setup margin 35 ps, hold margin 10 ps). Only the nets that the repair changed were to lose their wires, with up to four routes, each stripping the nets of pins named by DRT-1231. It was stopped during the router's first pass. It gave no database and no timing.

Why
---

In signoff-6 the repair reached +35.1 ps in its own view, and the full second route of every net ended at -10.4 ps. The closing notes of the flow name this trap: a route of only the touched nets can stop with DRT-1231, and stripping the named nets' wires and routing again served elsewhere. Earlier tries here (eco-1, signoff-3, eco-2) had stopped at the first DRT-1231 and not tried again.

What the log shows
------------------

- The repair touched 999 cells (832 added) and 2,065 nets. None of those nets had wires left when the route began: the repair and the incremental global route had already removed them. Every other net kept its wires.
- Pin access took 4 min 39 s. The router's first pass reached 10% at 4 min 3 s and 20% at 5 min 42 s, and then reported no further progress for over 30 minutes, with 24.7 GB resident. A whole route's first pass (signoff-6, 14 threads) takes 8 minutes, with 20% at 58 s.
- No DRT-1231 had appeared when it was stopped.

Outcome
-------

The stage keeps routing more than the changed nets. The next form (``ECO_ROUTE_SCOPE = signal`` in commit 69594e7) sends every signal net and the changed clock nets back to their guides and keeps the wires of the other clock nets, so that the second route cannot move the clock arrivals that the repair timed against. Its trial is eco-4. Why the first pass stalled with most nets routed was not traced.
