Hand-off 3: views of release 1.0.1, the timing model traced and judged, read-back checks
=========================================================================================

``make handoff`` wrote the views of the final database of run signoff-9 (the threshold-swap database ``vt/6_final.odb``) to ``build/handoff/`` in that run's clone, brought to commit 7f6c450, and ``make handoff-check``, ``make handoff-check-cases``, ``make handoff-compare``, ``make handoff-compare-cases``, ``make handoff-chip`` and ``make handoff-chip-cases`` ran after it. The chip-session targets ran once more at commit 6067f94, which fixed the judge's arguments, and that is the round below. Earlier rounds at commits 1e803bf to c75e4ad found the faults that those commits fixed, named in each section.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - GDS
     - ``coral_cc.gds``
     - 99.0 MB
   * - LEF abstract, keep-out open on M1 to M4
     - ``coral_cc.lef``
     - 0.3 MB
   * - netlist
     - ``coral_cc.v``
     - 8.1 MB
   * - parasitics, slow and fast (one extraction)
     - ``coral_cc_slow.spef``, ``coral_cc_fast.spef``
     - 122.8 MB each
   * - timing model, for setup and for hold, at each corner
     - ``coral_cc_slow.lib``, ``coral_cc_slow_min.lib``, ``coral_cc_fast.lib``, ``coral_cc_fast_min.lib``
     - 1.6 to 1.7 MB each
   * - constraints, each mode at each corner
     - ``coral_cc_func_slow.sdc``, ``coral_cc_func_fast.sdc``, ``coral_cc_shift_slow.sdc``, ``coral_cc_shift_fast.sdc``
     - 0.8 to 0.9 MB each

Timing model
------------

Release 1.0's comparison (run handoff-2) put the database's sign-off paths beside the model's bare arcs and found them up to 76 ps apart, with no part traced. This run splits every named arc into its parts on both sides. Each side is timed in a session of its own corner under the functional constraints read without their drivers and loads, first in the model's context (no uncertainty, no derate, ideal drivers, no load) and then with the load, the drivers, the derates and the uncertainty added back one at a time from the constraints' own lines. The database side is the flat routed database with its extracted parasitics, and the model side the model pair inside an empty chip whose ports join the model's pins. The figures are the arcs in the model's terms: for an input, the data path from the port's arrival less the capture clock's required time from its edge (setup) or the reverse (hold), and for an output, the arrival from the clock's rising edge at the pin.

Parts of the difference, as traced on the database side at SS: the uncertainty adds 30 ps to each setup arc and 8 ps to each hold arc, and nothing to an output. The derates add 20 to 45 ps to input arcs and 24 to 33 ps to the longest clock-to-output arcs, and take 22 to 29 ps from the shortest. The drivers move input arcs by -33 to +42 ps (the BUFx2's delay and transition at the data pin, less the BUFx4's at the clock pin) and add 32 to 34 ps to every clock-to-output arc (the clock pin's driver). The 5 fF load adds 11 to 14 ps to an output. At FF the same parts are about half as large.

What was left of the model's own error once these were put on both sides came from three causes, each found on trial models (written from signoff-9's clock-tree database with placement estimates, then from its final database) and fixed in the model writer (``scripts/model_fix.tcl``, ``scripts/model_drivers.tcl``):

- write_timing_model sets the derates aside, and a check arc is no cell delay, so the chip's derate could not give the block's 5% to the setup and hold arcs (up to 45 ps at SS). The check arcs are now timed with the block's derates.
- It gives one clock-to-output table a pin, from the longest path, and takes the load dependence from the driving cell alone, with the pin's own capacitance (the block's port net, up to 20.7 fF at ``req_ready``) counted in the chip's load. ``req_ready`` and ``rsp_valid`` have a second, shorter path through the reset gating, which read up to 63 ps late for hold on the clock-tree trial, and ``req_ready``'s long port wire read 11 ps short of the 5 fF load there. The tables are now timed again at no load and at 5 fF, and a second model carries the shortest path of each pin for hold checks.
- The chip's timer drives the model's pins as lumped capacitances, where the database drives the block's RC port nets, and the model took no transition at the clock pin. On the final database this left up to 30 ps on the inputs (``req_handle[11]``) and 6 to 11 ps on the outputs at SS. Every arc is now timed under the constraints' drivers and loses the delay that the chip's timer gives those drivers into the model's pins, which ``model_drivers.tcl`` reads from sta on the written model.

The trace and the comparison, as ``make handoff-compare`` printed them (named arcs, then every port arc):

::

   timing model against the database, corner slow, ps

   database, from the model's context to the sign-off context
   arc                                   model    +load  +driver  +derate  +uncert  sign-off
   req_handle[0] -> core_clk setup      -169.8      0.0     39.1     29.0     30.0     -71.7
   req_mask[0] -> core_clk setup        -171.8      0.0    -27.6     21.5     30.0    -147.8
   req_valid -> core_clk setup           -31.8      0.0     42.1     33.6     30.0      73.8
   mem_rsp_data[0] -> mem_clk setup     -152.1      0.0     15.8     21.7     30.0     -84.6
   mem_rsp_valid -> mem_clk setup        304.5      0.0      1.1     45.2     30.0     380.8
   req_handle[0] -> core_clk hold        212.2      0.0    -24.6     28.8      8.0     224.5
   req_mask[0] -> core_clk hold          211.0      0.0     29.0     22.1      8.0     270.0
   req_valid -> core_clk hold            198.1      0.0    -33.4     29.4      8.0     202.2
   mem_rsp_data[0] -> mem_clk hold       214.2      0.0    -15.1     20.3      8.0     227.4
   mem_rsp_valid -> mem_clk hold         185.3      0.0     -0.6     23.1      8.0     215.7
   core_clk -> req_ready max             596.0     13.2     33.7     32.1      0.0     675.0
   core_clk -> rsp_data[0] max           444.3     14.1     34.4     24.6      0.0     517.5
   core_clk -> rsp_valid max             539.5     12.2     33.7     29.3      0.0     614.7
   mem_clk -> mem_req_addr[0] max        425.4     14.4     31.9     23.6      0.0     495.3
   mem_clk -> mem_req_valid max          494.8     11.8     31.9     26.9      0.0     565.5
   core_clk -> req_ready min             522.4     13.9     33.0    -28.5      0.0     540.9
   core_clk -> rsp_data[0] min           429.0     11.6     33.7    -23.7      0.0     450.6
   core_clk -> rsp_valid min             459.6     13.8     33.0    -25.3      0.0     481.1
   mem_clk -> mem_req_addr[0] min        406.1     11.0     31.8    -22.4      0.0     426.4
   mem_clk -> mem_req_valid min          464.6     12.3     31.8    -25.4      0.0     483.3

   model in an empty chip, from the model's context to the sign-off context
   arc                                   model    +load  +driver  +derate  +uncert  sign-off
   req_handle[0] -> core_clk setup      -147.2      0.0     41.0      4.5     30.0     -71.7
   req_mask[0] -> core_clk setup        -156.8      0.0    -22.4      1.4     30.0    -147.8
   req_valid -> core_clk setup            -7.0      0.0     45.7      5.1     30.0      73.8
   mem_rsp_data[0] -> mem_clk setup     -124.3      0.0      6.7      3.1     30.0     -84.6
   mem_rsp_valid -> mem_clk setup        352.8      0.0     -4.4      2.5     30.0     380.8
   req_handle[0] -> core_clk hold        239.9      0.0    -27.3      3.8      8.0     224.5
   req_mask[0] -> core_clk hold          238.3      0.0     22.4      1.4      8.0     270.0
   req_valid -> core_clk hold            232.6      0.0    -42.7      4.3      8.0     202.2
   mem_rsp_data[0] -> mem_clk hold       223.1      0.0     -6.7      3.1      8.0     227.4
   mem_rsp_valid -> mem_clk hold         200.8      0.0      4.4      2.5      8.0     215.7
   core_clk -> req_ready max             604.8     13.2     24.8     32.1      0.0     675.0
   core_clk -> rsp_data[0] max           453.9     14.1     24.8     24.6      0.0     517.5
   core_clk -> rsp_valid max             548.4     12.2     24.8     29.3      0.0     614.7
   mem_clk -> mem_req_addr[0] max        430.1     14.4     27.2     23.6      0.0     495.3
   mem_clk -> mem_req_valid max          499.6     11.8     27.2     26.9      0.0     565.5
   core_clk -> req_ready min             530.6     13.9     24.8    -28.5      0.0     540.9
   core_clk -> rsp_data[0] min           437.9     11.6     24.8    -23.7      0.0     450.6
   core_clk -> rsp_valid min             467.8     13.8     24.8    -25.3      0.0     481.1
   mem_clk -> mem_req_addr[0] min        410.7     11.0     27.2    -22.4      0.0     426.4
   mem_clk -> mem_req_valid min          469.2     12.3     27.2    -25.4      0.0     483.3

   named arcs, model less database
   arc                                 database     model    diff  model context diff
   req_handle[0] -> core_clk setup        -71.7     -71.7    -0.0                22.6
   req_mask[0] -> core_clk setup         -147.8    -147.8     0.0                15.0
   req_valid -> core_clk setup             73.8      73.8     0.0                24.9
   mem_rsp_data[0] -> mem_clk setup       -84.6     -84.6     0.0                27.8
   mem_rsp_valid -> mem_clk setup         380.8     380.8     0.0                48.3
   req_handle[0] -> core_clk hold         224.5     224.5     0.0                27.7
   req_mask[0] -> core_clk hold           270.0     270.0     0.0                27.3
   req_valid -> core_clk hold             202.2     202.2    -0.0                34.4
   mem_rsp_data[0] -> mem_clk hold        227.4     227.4     0.0                 8.9
   mem_rsp_valid -> mem_clk hold          215.7     215.7     0.0                15.5
   core_clk -> req_ready max              675.0     675.0     0.0                 8.9
   core_clk -> rsp_data[0] max            517.5     517.5     0.0                 9.6
   core_clk -> rsp_valid max              614.7     614.7     0.0                 8.9
   mem_clk -> mem_req_addr[0] max         495.3     495.3     0.0                 4.7
   mem_clk -> mem_req_valid max           565.5     565.5     0.0                 4.7
   core_clk -> req_ready min              540.9     540.9     0.0                 8.2
   core_clk -> rsp_data[0] min            450.6     450.6     0.0                 8.9
   core_clk -> rsp_valid min              481.1     481.1     0.0                 8.2
   mem_clk -> mem_req_addr[0] min         426.4     426.4     0.0                 4.6
   mem_clk -> mem_req_valid min           483.3     483.3     0.0                 4.6

   setup        788 arcs, largest difference -0.0 ps, at mem_rsp_data[103] -> mem_clk setup
   setup        788 arcs, largest difference -0.0 ps, at mem_rsp_data[103] -> mem_clk setup
   hold         788 arcs, largest difference +0.0 ps, at req_id[4] -> core_clk hold
   output_max  1094 arcs, largest difference -0.0 ps, at core_clk -> rsp_data[385] max
   output_min  1094 arcs, largest difference +0.0 ps, at core_clk -> rsp_err min
   PASS model slow: 3764 arcs, 0 missing or outside 1 ps

::

   timing model against the database, corner fast, ps

   database, from the model's context to the sign-off context
   arc                                   model    +load  +driver  +derate  +uncert  sign-off
   req_handle[0] -> core_clk setup      -118.7      0.0     11.2     17.0     30.0     -60.5
   req_mask[0] -> core_clk setup        -121.4      0.0     -8.3     12.0     30.0     -87.8
   req_valid -> core_clk setup           -24.2      0.0     15.7     18.6     30.0      40.1
   mem_rsp_data[0] -> mem_clk setup      -99.7      0.0      9.9     12.0     30.0     -47.8
   mem_rsp_valid -> mem_clk setup        202.3      0.0      2.2     28.0     30.0     262.5
   req_handle[0] -> core_clk hold        141.8      0.0    -11.0     17.3      8.0     156.1
   req_mask[0] -> core_clk hold          146.1      0.0      8.8     12.4      8.0     175.3
   req_valid -> core_clk hold            137.7      0.0    -15.5     17.7      8.0     147.9
   mem_rsp_data[0] -> mem_clk hold       132.6      0.0     -9.6     11.2      8.0     142.2
   mem_rsp_valid -> mem_clk hold         129.1      0.0     -1.9     13.0      8.0     148.1
   core_clk -> req_ready max             383.0     12.5     11.4     20.3      0.0     427.2
   core_clk -> rsp_data[0] max           257.4      6.6     11.5     13.8      0.0     289.3
   core_clk -> rsp_valid max             299.6      6.5     11.4     15.9      0.0     333.4
   mem_clk -> mem_req_addr[0] max        249.7      7.0     10.2     13.3      0.0     280.3
   mem_clk -> mem_req_valid max          286.1      6.3     10.2     15.1      0.0     317.7
   core_clk -> req_ready min             319.7     12.7     11.2    -17.2      0.0     326.5
   core_clk -> rsp_data[0] min           249.6      6.7     11.3    -13.4      0.0     254.2
   core_clk -> rsp_valid min             261.3      6.5     11.2    -14.0      0.0     265.1
   mem_clk -> mem_req_addr[0] min        242.2      6.6     10.2    -12.9      0.0     246.0
   mem_clk -> mem_req_valid min          272.7      7.1     10.2    -14.5      0.0     275.5

   model in an empty chip, from the model's context to the sign-off context
   arc                                   model    +load  +driver  +derate  +uncert  sign-off
   req_handle[0] -> core_clk setup      -106.4      0.0     14.1      1.8     30.0     -60.5
   req_mask[0] -> core_clk setup        -108.7      0.0     -9.7      0.6     30.0     -87.8
   req_valid -> core_clk setup           -10.5      0.0     18.6      2.0     30.0      40.1
   mem_rsp_data[0] -> mem_clk setup      -83.7      0.0      4.5      1.4     30.0     -47.8
   mem_rsp_valid -> mem_clk setup        233.4      0.0     -2.0      1.1     30.0     262.5
   req_handle[0] -> core_clk hold        160.8      0.0    -14.5      1.8      8.0     156.1
   req_mask[0] -> core_clk hold          156.9      0.0      9.8      0.6      8.0     175.3
   req_valid -> core_clk hold            159.6      0.0    -21.9      2.2      8.0     147.9
   mem_rsp_data[0] -> mem_clk hold       137.3      0.0     -4.5      1.4      8.0     142.2
   mem_rsp_valid -> mem_clk hold         137.0      0.0      2.0      1.1      8.0     148.1
   core_clk -> req_ready max             383.3     12.5     11.0     20.3      0.0     427.2
   core_clk -> rsp_data[0] max           257.9      6.6     11.0     13.8      0.0     289.3
   core_clk -> rsp_valid max             300.0      6.5     11.0     15.9      0.0     333.4
   mem_clk -> mem_req_addr[0] max        248.0      7.0     11.9     13.3      0.0     280.3
   mem_clk -> mem_req_valid max          284.5      6.3     11.9     15.1      0.0     317.7
   core_clk -> req_ready min             320.0     12.7     11.0    -17.2      0.0     326.5
   core_clk -> rsp_data[0] min           249.9      6.7     11.0    -13.4      0.0     254.2
   core_clk -> rsp_valid min             261.5      6.5     11.0    -14.0      0.0     265.1
   mem_clk -> mem_req_addr[0] min        240.5      6.6     11.9    -12.9      0.0     246.0
   mem_clk -> mem_req_valid min          271.1      7.1     11.9    -14.5      0.0     275.5

   named arcs, model less database
   arc                                 database     model    diff  model context diff
   req_handle[0] -> core_clk setup        -60.5     -60.5     0.0                12.4
   req_mask[0] -> core_clk setup          -87.8     -87.8     0.0                12.8
   req_valid -> core_clk setup             40.1      40.1     0.0                13.7
   mem_rsp_data[0] -> mem_clk setup       -47.8     -47.8     0.0                15.9
   mem_rsp_valid -> mem_clk setup         262.5     262.5     0.0                31.2
   req_handle[0] -> core_clk hold         156.1     156.1     0.0                19.0
   req_mask[0] -> core_clk hold           175.3     175.3     0.0                10.8
   req_valid -> core_clk hold             147.9     147.9     0.0                21.8
   mem_rsp_data[0] -> mem_clk hold        142.2     142.2     0.0                 4.7
   mem_rsp_valid -> mem_clk hold          148.1     148.1     0.0                 7.9
   core_clk -> req_ready max              427.2     427.2    -0.0                 0.4
   core_clk -> rsp_data[0] max            289.3     289.3     0.0                 0.5
   core_clk -> rsp_valid max              333.4     333.4     0.0                 0.4
   mem_clk -> mem_req_addr[0] max         280.3     280.3     0.0                -1.6
   mem_clk -> mem_req_valid max           317.7     317.7     0.0                -1.6
   core_clk -> req_ready min              326.5     326.5     0.0                 0.2
   core_clk -> rsp_data[0] min            254.2     254.2     0.0                 0.3
   core_clk -> rsp_valid min              265.1     265.1     0.0                 0.2
   mem_clk -> mem_req_addr[0] min         246.0     246.0     0.0                -1.7
   mem_clk -> mem_req_valid min           275.5     275.5     0.0                -1.7

   setup        788 arcs, largest difference +0.0 ps, at mem_rsp_data[17] -> mem_clk setup
   setup        788 arcs, largest difference +0.0 ps, at mem_rsp_data[17] -> mem_clk setup
   hold         788 arcs, largest difference -0.0 ps, at mem_rsp_data[102] -> mem_clk hold
   output_max  1094 arcs, largest difference +0.0 ps, at core_clk -> rsp_data[114] max
   output_min  1094 arcs, largest difference +0.0 ps, at core_clk -> rsp_data[163] min
   PASS model fast: 3764 arcs, 0 missing or outside 1 ps

Every one of the 3,764 port arcs of each corner (788 setup and 788 hold arcs of the inputs, 1,094 longest and 1,094 shortest clock-to-output arcs) agreed within 0.05 ps. The judge's tolerance of 1 ps allows only for the rounding of the written values and of the tables. The reset pins carry no arc: write_timing_model had made setup arcs of their internal max-delay bound, which are dropped, since the pins are asynchronous.

``make handoff-compare-cases`` shifted the setup arcs of ``req_valid`` 10 ps late in copies of the models, and the judge failed on that arc alone:

::

   case req_valid_setup_later: FAIL arc setup req_valid core_clk model 83.8 database 73.8 difference +10.0
   case req_valid_setup_later: FAIL model slow: 3764 arcs, 1 missing or outside 1 ps

The model matches the database under the port budgets' drivers (BUFx2, BUFx4) and 5 fF load. Other drivers and loads were not tried.

LEF and GDS read-back
---------------------

The abstract obstructs M1 to M9 over the whole block but for the monitor's keep-out, which it leaves open on M1 to M4 and on the implant layers, so that the chip can place and wire the monitor there. Release 1.0's abstract obstructed the keep-out too.

::

   PASS macro_size           MACRO coral_cc SIZE 155.88 BY 233.82, die 155.88 x 233.82
   PASS pins_on_edge         1945 of 1945 signal pins on the die edge
   PASS north_east_pins      0 pins on the north and east edges
   PASS west_order           1608 west pins in lane order, lane 0 at the south
   PASS supply_VDD           USE POWER, 14 shapes on M9
   PASS supply_VSS           USE GROUND, 14 shapes on M9
   PASS block_obstruction    whole block on M5 to M9 and all but the keep-out on M1 to M4, uncovered on: none
   PASS macro_obstruction    7 macros, uncovered: none
   PASS keepout_open         north-east 15 x 15 um open on M1 to M4, obstructed on: none
   PASS top_cell             top cells: coral_cc
   PASS outline              shapes within 0.000 0.000 155.880 233.820, die 0 0 155.88 233.82
   PASS lef_size             LEF SIZE 155.88 BY 233.82
   PASS metal_layers         metals M1 M2 M3 M4 M5 M6 M7 M8 M9; 15 layers of the cells' own layouts besides
   PASS pin_shapes           1973 of 1973 LEF pin shapes drawn in the GDS on their layer or its pin purpose
   PASS keepout              north-east 15 x 15 um, metal on: none

   case keepout_closed: FAIL keepout_open         north-east 15 x 15 um open on M1 to M4, obstructed on: M1 M2 M3 M4
   case no_block_obstruction: FAIL block_obstruction    whole block on M5 to M9 and all but the keep-out on M1 to M4, uncovered on: M1 M2 M3 M4 M5 M6 M7 M8 M9
   case no_block_obstruction: FAIL macro_obstruction    7 macros, uncovered: u_bank0.u_macro M1 u_bank0.u_macro M2 ...
   case swapped_pins: FAIL west_order           1608 west pins against 1608, first difference at position 0 (found req_offset[0], expected req_mask[0])
   case tag_macro_open: FAIL block_obstruction    whole block on M5 to M9 and all but the keep-out on M1 to M4, uncovered on: M1 M2 M3 M4
   case tag_macro_open: FAIL macro_obstruction    7 macros, uncovered: u_tag_ram.u_macro M1 u_tag_ram.u_macro M2 u_tag_ram.u_macro M3 u_tag_ram.u_macro M4
   case renamed_top: FAIL top_cell             top cells: coral_cc_copy
   case shape_past_die: FAIL outline              shapes within 0.000 0.000 156.880 233.820, die 0 0 155.88 233.82
   case shape_past_die: FAIL keepout              north-east 15 x 15 um, metal on: M3

In the first round the GDS check failed on the undamaged GDS: it looked for the LEF pins on the drawing layers, where the flow puts them only on the pin purpose (for example M5.PIN, 50/251), and it held the cells' own layers (wells, fins, gates) against the routing layer map. Both were fixed in commit b6ed6ef.

Chip-level session
------------------

``make handoff-chip`` read the netlist, the SPEF of the corner and the written SDC of the mode and corner into a fresh ``sta`` session each, with stock commands only (``scripts/chip_timing.tcl``), and judged the functional mode against ``make flow-report-final``. The sign-off figures are those of the release run on the same build, whose parasitics sign-off extracted afresh.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - chip session, setup / hold
     - flow report
     - sign-off
   * - SS, functional
     - +12.86 / +12.30 ps
     - +12.86 / +12.30 ps
     - +12.86 / +12.30 ps
   * - FF, functional
     - +168.36 / +2.99 ps
     - +168.36 / +2.99 ps
     - +168.36 / +2.99 ps
   * - SS, shift
     - +893.99 / +16.63 ps
     - not reported
     - recovery +893.99 ps, setup +5,666 ps / hold +12.30 ps
   * - FF, shift
     - +899.86 / +2.99 ps
     - not reported
     - setup +5,799 ps / hold +2.99 ps

::

   corner   check   chip session  flow report  difference
   slow     setup          12.86        12.86       +0.00  PASS
   slow     hold           12.30        12.30       +0.00  PASS
   fast     setup         168.36       168.36       +0.00  PASS
   fast     hold            2.99         2.99       +0.00  PASS
   PASS chip session against the flow report within 1 ps
   case slow_setup_moved: slow     setup          12.86       999.00     -986.14  FAIL

The chip session's worst setup in the shift mode is the reset pins' max-delay path, which sign-off reports as recovery. Its shift-mode hold at SS is 4.3 ps above sign-off's, which was not traced. The flow reports no shift mode, so the 1 ps judgement covers the functional mode only.

Two faults were found on the way. The flow's report read the constraints before the parasitics, and the port budgets take the mean clock arrival when the constraints are read, so its fast corner read 17 ps of setup and 5 ps of hold away from sign-off; it now reads the parasitics first (commit c75e4ad). The hand-off SDC was written from a session with both corners, whose reference register for the budgets put the fast corner's setup 2 ps off; each corner now has its own SDC (commit 7f6c450). In the first round the judge's case passed on an argument error of the judge rather than on the moved figure, and the case now requires the failure on that figure (commit 6067f94).

Not run: a chip-level floorplan with the abstract, and any tool other than OpenSTA on the views.
