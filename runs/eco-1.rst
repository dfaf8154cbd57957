ECO 1: repair on the routed database
====================================

Run signoff-1 left four open checks on the routed database of run route-2: setup -44.7 ps on 178 endpoints, hold -9.9 ps on 3, 106 pins over the 320 ps slew limit, and 4 register clock pins at 79.9 ps of slew at TT against 60. The repair stage (flow/coral_cc/eco.tcl, make flow-final) works on that database with its extracted parasitics and gives the final database as the flow's variant eco.

The slow clock pins all hang on one leaf-balancing buffer, ``leaf_delay_122`` (BUFx4), whose seven registers are spread along the north end of the lane band. At SS their pins read 75 to 97 ps. The stage takes each register clock pin over 70 ps at SS and puts its driver up one size, here to BUFx8. The slew repair then buffers the 15 nets over the library limit, and the timing repair works with 5 ps of setup and hold margin:

::

   eco: clock driver leaf_delay_122/Y up to BUFx8_ASAP7_75t_L
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
   [INFO RSZ-0094] Found 145 endpoints with setup violations.
   [INFO RSZ-0051] Resized 91 instances: 48 up, 0 up match, 0 down, 43 VT
   [INFO RSZ-0049] Cloned 3 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco: 69 instances added, 370 nets rerouted

The repair's own view at the end was setup -11.5 ps on two endpoints, both enables of group 3's request-buffer clock gates (``u_request.g_group[3].u_cg_entry0.u_icg/ENA`` and ``u_cg_entry1``), and hold +5.0 ps. The rebuffering of these enables failed (RSZ-0075), since the resizer has no estimate for the new nets when the parasitics come from a SPEF.

Unchanged cells are locked while the new and resized cells are legalized. One cell stayed illegal (DPL-0033), so the stage places again with every cell free, which moved cells by 0.3 um at most.

An attempt that took the wires off only the 370 nets of moved, new or resized cells made the router pass over the whole block anyway (2,545 markers after its first pass, 501 after its second), and then stop in its third pass on a scan input that the repair had not touched:

::

   [ERROR DRT-1231] Pin u_address.g_group\[1\].rel0\[82\]$_DFF_P_/SI does not have access point

The stage now takes the wires off every signal and clock net after the incremental global route and routes the block again from its guides, on 14 threads. That took 46 minutes and ended clean:

::

   Start 0th optimization iteration     violations 21324   00:13:08
   Start 1st optimization iteration     violations  3037   00:15:55
   Start 2nd optimization iteration     violations  2620   00:09:21
   Start 3rd optimization iteration     violations    42   00:04:14
   Start 23rd guides tiles iteration    violations     0   00:00:04
   Total wire length = 690792 um.

Two other attempts failed and were changed: placement estimates read ahead of the SPEF stopped the slew repair with EST-0104 (inconsistent parasitics state), and a first attempt without the clock step was stopped in its detailed route once the step was added. The flow's copy of the final SDC also had to come from the routed database's folder, since the eco variant has no ``5_route.sdc``.
