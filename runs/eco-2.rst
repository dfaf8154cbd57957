Repair 2: routing only the changed nets and their neighbours
=============================================================

This trial ran the repair stage's script of commit 86ad440 with the neighbour step of the next commit (the same script as committed there, before its comment was updated), ``ECO_ROUTE_TRIES`` 3 and ``ECO_NEIGHBOUR`` 1.0 um, on the routed database and extracted parasitics of run signoff-4, at the flow's 14 threads. It was stopped unfinished.

Why
---

In runs signoff-3 and signoff-4 the repair stage reached its own target (+15.0 ps in signoff-4), and the second route of every net then took 20 to 27 ps of it. Routing only the nets that the repair changed keeps the extracted wires of all others, but that route had stopped twice with DRT-1231 on a pin that the repair had not touched (runs eco-1 and signoff-3).

What ran
--------

The repair reproduced signoff-4's repair exactly: setup +15.03 ps in its own view, 146 hold buffers, 187 cells added. The stage's own lines:

::

   eco: 392 changed cells, 937 changed nets and 12911 more nets of cells within 1.0 um of them
   eco: 13661 of 13848 nets to route again
   [ERROR DRT-1231] Pin u_request.handle1\[1\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231 at try 1 on 1 pins, their nets lose their wires: _02601_

The router's first pass ended with 25,372 violations and its second with 1,992. The third pass stopped with DRT-1231 about 40 minutes after the stage had started (the repair took about 10 of them), as in signoff-3. The retry found the instance from the router's escaped name and stripped that net. The second try was stopped at once, since it would have taken about as long again. A full second route in signoff-4 took 40.5 minutes, so this route, with a fifth of the nets, was not faster up to its failure.

Earlier the same day a first attempt of this trial, at 4 threads beside the router of make signoff, was stopped after the kernel had killed that router for lack of memory. It gave no result.

Result
------

No final database and no timing. Stripping the nets of neighbouring cells did not prevent DRT-1231. Whether the pin's own net had kept its wires was not read. The flow keeps ``ECO_ROUTE_TRIES`` at 0.
