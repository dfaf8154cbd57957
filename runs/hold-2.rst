Hold 2: hold buffers of the release by endpoint class, and what each stage takes from hold
==========================================================================================

This is the baseline for the hold-buffer work that starts from release 1.0.1. ``make flow-hold`` ran on the databases of run signoff-9 (the release build) after the clock trees, after global route and on the final database, each at the fast corner with the parasitics that its repair saw. ``make flow-hold-stages`` (new, ``scripts/hold_stages.tcl`` and ``scripts/hold_stages.py``) timed the hold slack of every endpoint at the fast corner on five databases of the same run and compared them step by step, by endpoint class.

Hold buffers by endpoint class
------------------------------

Each buffer is counted at the endpoint of the worst hold path through it (``make flow-hold``, second table).

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - after global route
     - final
   * - scan input
     - 3,927
     - 4,393
     - 4,563
   * - macro write data (all launched by ``mem_clk``)
     - 3,312
     - 3,413
     - 3,434
   * - flop data
     - 1,868
     - 2,128
     - 2,179
   * - all
     - 9,107
     - 9,934
     - 10,176
   * - worst hold slack, FF
     - +8.4 ps
     - +9.1 ps
     - +3.0 ps

In the final database 1,872 of the flop-data buffers sit behind input ports, 293 on paths between registers of one clock and 14 on ``mem_clk`` to ``core_clk`` paths. Of the scan-input buffers 4,503 are on links from the previous scan flop, and every one of those links joins flops on different leaf nets: 5,561 of the 7,976 links do, and none of the 2,415 links within one leaf net has a buffer.

What each stage takes from hold
-------------------------------

``scripts/hold_stages.py`` reads, for each stage, the fast-corner hold slack of each of the 18,044 timed endpoints. The endpoints matched by name at every step. Changes are the later stage less the earlier one, for the endpoints that were under 30 ps before the step, since only they come near a margin. Only flop data, scan input and macro write data ever come within 30 ps of zero.

::

   endpoints under 30 ps before the step: median / p90 / p99 / worst change (ps; p90 and p99 of the loss)
   cts -> grt        macro write data 667: 0.4/-3.5/-9.2/-10.4   flop data 2930: 1.3/-1.7/-10.4/-18.0   scan input 7493: 0.6/-0.7/-6.4/-19.6
   grt -> routed     macro write data 676: -0.6/-3.8/-8.4/-11.3  flop data 2922: -0.1/-3.0/-6.7/-11.6   scan input 7258: -0.5/-2.1/-5.7/-17.8
   routed -> repaired macro write data 692: 0.1/-0.8/-1.7/-2.1   flop data 3009: 0.0/-0.9/-2.4/-5.4    scan input 7254: -0.0/-0.6/-1.7/-7.1
   repaired -> final all 0.0 (best +0.4)
   cts -> routed     macro write data 667: -0.5/-4.5/-12.0/-16.4 flop data 2930: 0.6/-2.0/-9.3/-24.1   scan input 7493: 0.1/-1.5/-6.8/-25.6

.. list-table::
   :header-rows: 1

   * - stage
     - worst hold, FF
     - endpoints under 0 / under 10 ps
   * - after the tree (placement estimates, clock wires as M5)
     - +8.4 ps
     - 0 / 55
   * - after global route (global-route estimates)
     - +9.1 ps
     - 0 / 9
   * - routed, before the repair stage (extracted)
     - -0.1 ps
     - 1 / 271
   * - after the repair stage
     - +3.0 ps
     - 0 / 38
   * - final, after the threshold swap
     - +3.0 ps
     - 0 / 38

The clock-tree stage's 10 ps margin has to carry an endpoint to the repair stage, which catches the tail. From the tree to the routed database the 99th percentile of the loss was 9.3 ps for flop data, 6.8 ps for scan inputs and 12.0 ps for macro write data, so 10 ps fits the two large classes and is 2 ps short for write data, which the repair stage then takes up. The repair stage's margin is the last before sign-off and has to cover the worst endpoint: near the margin its second route took at most 7.1 ps (p99 1.7 to 2.4 ps by class), which supports 8 ps for every class, and its present 10 ps leaves about 3 ps for the difference between the flow's extraction and sign-off's, which was not measured. The resizer takes one hold margin for all endpoints, so a margin by class would need another mechanism, which was not tried.

The three lowest final endpoints (``u_mem_port.low_q[13]/SI`` at +3.0 ps, ``low_q[7]/D`` and ``low_q[28]/D`` at +7.0 and +7.8 ps) start at input ports (``scan_in[15]`` for the first, which was traced; the other two by the same 7.2 ps move). They are not a margin miss. The repair stage and the threshold swap read the constraints before the parasitics, and the port budgets take the mean clock arrival when the constraints are read, so there these pins read 10.7, 14.3 and 15.2 ps and were left alone. Which order sign-off uses was not checked. ``u_bank3.u_macro/wd_in[1]`` was 8.7 ps on the routed database and was not raised by the repair stage (final 8.0 ps), which was not traced.

Not measured: the scan-enable class, whose 7,997 pins are unconstrained in the functional mode (``scan_en`` has no input delay there), and the same for the clock-gate test enables and the four asynchronous set and reset pins. Each step mixes the physical change with a change of parasitic model. One run, the fast corner only, the flow's extraction and not sign-off's. ``hold_stages.py`` was seen to fail on a truncated file, an unparsed slack, a missing file and a stage with no timed endpoint.
