Scan 1: shift through every chain
=================================

``make scan-shift`` wrote the netlist of the repaired placement (rerun of placement 3, files of commit 35be4fe) and simulated it in Icarus with the kit's cell models, both clock pins at the 10 ns shift period and ``scan_en`` high. Random bits were shifted into all 16 chains for 1,400 cycles, and each chain's length was found from the delayed, alternately inverted stream at its output.

::

   SCAN chain 0 shifts through 529 flops
   ...
   SCAN chain 13 shifts through 529 flops
   SCAN chain 14 shifts through 279 flops
   SCAN chain 15 shifts through 280 flops
   SCAN PASS: 16 chains, 7965 flops

The 7,965 flops found in the chains equal the scan flops of the netlist. The eight reset synchronizer flops are outside the chains. The run took about four minutes, most of it in compiling the netlist.

``make scan-shift-bad`` ties the scan input of the netlist's first scan flop low, and the run fails on that chain (seen on the stitched global placement of an earlier netlist, 7,948 flops):

::

   SCAN chain 11 does not shift
   SCAN FAIL: 2 errors

Not checked here: which clock each chain runs on (the floorplan check holds that), capture mode, and the final netlist after the clock tree and routing, which do not exist yet.
