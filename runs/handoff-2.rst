Hand-off 2: views of signoff-8 and their read-back
==================================================

``make handoff`` wrote the views of the final database of run signoff-8 (commit f8ab620, the threshold-swap database ``vt/6_final.odb``) to ``build/handoff/`` in about 2 minutes, while that run's own checks ran, followed by ``make handoff-check``, ``make handoff-check-cases`` and ``make handoff-compare``. Each timing view was written in a session of its own corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - GDS
     - ``coral_cc.gds``
     - 99.0 MB
   * - LEF abstract
     - ``coral_cc.lef``
     - 0.3 MB
   * - netlist
     - ``coral_cc.v``
     - 8.1 MB
   * - parasitics, slow and fast (one extraction)
     - ``coral_cc_slow.spef``, ``coral_cc_fast.spef``
     - 122.8 MB each
   * - timing model
     - ``coral_cc_slow.lib``, ``coral_cc_fast.lib``
     - 1.7 MB each
   * - constraints
     - ``coral_cc_func.sdc``, ``coral_cc_shift.sdc``
     - 0.9 and 0.8 MB

LEF read-back
-------------

::

   PASS macro_size           MACRO coral_cc SIZE 155.88 BY 233.82, die 155.88 x 233.82
   PASS pins_on_edge         1945 of 1945 signal pins on the die edge
   PASS north_east_pins      0 pins on the north and east edges
   PASS west_order           1608 west pins in lane order, lane 0 at the south
   PASS supply_VDD           USE POWER, 14 shapes on M9
   PASS supply_VSS           USE GROUND, 14 shapes on M9
   PASS macro_obstruction    7 macros, uncovered: none
   PASS keepout_obstruction  north-east 15 x 15 um on M1 to M4, uncovered on: none
   case swapped_pins: FAIL west_order  1608 west pins against 1608, first difference at position 0 (found req_offset[0], expected req_mask[0])

As in handoff-1, the abstract obstructs the whole die on every routed layer, so the two obstruction items cannot fail on it.

Timing model against the database
---------------------------------

Times in ps, difference is model less database, as ``make handoff-compare`` printed them.

::

   corner slow                           database      model difference
   req_valid -> core_clk setup              43.8      -31.8      -75.7
   req_handle[0] -> core_clk setup        -101.7     -169.8      -68.1
   req_mask[0] -> core_clk setup          -177.8     -171.8        6.1
   core_clk -> rsp_valid                   614.7      551.5      -63.2
   core_clk -> rsp_data[0]                 517.5      457.4      -60.1
   core_clk -> req_ready                   675.0      599.4      -75.6
   mem_rsp_valid -> mem_clk setup          350.8      304.5      -46.3
   mem_rsp_data[0] -> mem_clk setup       -114.6     -152.1      -37.6
   mem_clk -> mem_req_valid                565.5      505.1      -60.4
   mem_clk -> mem_req_addr[0]              495.3      438.2      -57.0

   corner fast                           database      model difference
   req_valid -> core_clk setup              10.1      -24.2      -34.3
   req_handle[0] -> core_clk setup         -90.5     -118.7      -28.2
   req_mask[0] -> core_clk setup          -117.8     -121.4       -3.7
   core_clk -> rsp_valid                   333.4      305.8      -27.5
   core_clk -> rsp_data[0]                 289.3      263.1      -26.2
   core_clk -> req_ready                   427.2      384.8      -42.4
   mem_rsp_valid -> mem_clk setup          232.5      202.3      -30.2
   mem_rsp_data[0] -> mem_clk setup        -77.8      -99.7      -21.8
   mem_clk -> mem_req_valid                317.7      291.4      -26.4
   mem_clk -> mem_req_addr[0]              280.3      255.5      -24.8

The model's clock-to-output arcs are 25 to 76 ps shorter than the database's paths, close to handoff-1 (for example ``core_clk`` to ``rsp_valid`` at SS, -62.4 ps there and -63.2 ps here). The database's paths carry the 5 fF load and the 5% late derate that the model leaves to the chip. The setup arcs of the inputs differ by up to 76 ps at SS in the same direction, which was not traced in this run. The comparison passes or fails nothing but a missing arc.

Not run: a read of the GDS and the netlist back into a chip-level session, and hold arcs.
