# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip has one in each of its 144 shader cores.

![coral_cc final layout of release 1.2 (run signoff-14, make eco1-picture): cells blue, macros dark, replay-loop fence green, keep-out red, ECO 1's 16 cells orange in 2 um frames](runs/eco1.png)

## Targets

The figures are from run signoff-14, which built release 1.2 (commit e429ff1) in one piece from a clean clone: ECO 1's final database and the release run of `coral_cc_eco1`, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | +7.5 ps at SS, +119.5 ps at TT, +161.0 ps at FF, in both modes | signoff-14 |
| hold, SS and FF, 8 ps | slack of at least 0 | +6.9 ps at FF, +25.4 ps at SS, met in both modes at every corner | signoff-14 |
| port budgets (410 in, 500 out, 730 memory) | as locked | sdc, constrained and exceptions pass; port-register skew of core_clk 24.8 ps at SS, 23.4 ps at TT, 22.5 ps at FF, 0 of 2,085 over 45.5 ps; mem_clk 12.2 ps | signoff-14 |
| die area | at most 36,450 um2 | 36,448 um2, frozen outline 155.88 x 233.82 um | signoff-14 |
| starting utilization | 48% | 48.02% of the synthesized netlist inside the frozen core | signoff-14 (floorplan check) |
| outline | 1.5 times taller than wide | 1.50 | signoff-14 |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | 0 cells and 0 routed shapes on M1 to M4 inside (floorplan check) | signoff-14 |
| hit latency, single-line warp | at most 9 cycles | 8 | signoff-14 |
| cycles a pass on hits | at most 1.0 | 1.0 | signoff-14 |
| instances outside the approved list | 0 | 0 in the final netlist (cell report) | signoff-14 |
| SLVT share | at most 25% | 14.19% (8,513 of 60,013 standard cells) | signoff-14 |
| static IR drop per rail | at most 2% | VDD 0.96% (6.7 mV), VSS 1.09% (7.6 mV), fed at each rail's 14 M9 pin shapes, at the workload's 74.9 mW (an estimate: the macros have a typical view only) | signoff-14 |
| clock-pin slew, TT | at most 60 ps | 53.1 ps, 0 of 8,005 register clock pins over | signoff-14 |
| placed size | about 50,000 planned | 60,013 standard cells, 3,166 of them hold buffers, 16 added by ECO 1; 52,754 cells after synthesis | signoff-14 |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 7,997 flops; the shift simulation passes through all 16 chains of the final netlist | signoff-14 |
| DRC, LVS, antennas, routing | clean | clean: no DRC marker outside the rules that stock blocks break, LVS traced to every pin, 0 router markers; the kit has no antenna rules | signoff-14 |
| hand-off timing model against the database | every port arc within 1 ps, setup and hold, SS and FF | 3,764 arcs a corner, all within 0.05 ps, and its case fails on the shifted arc; the views' own session equals the flow's worst slack in both modes at both corners | signoff-14 |

## Releases

| release | commit | run | change |
|---|---|---|---|
| 1.0 | f8ab620 | signoff-8 | first release |
| 1.0.1 | 6067f94 | signoff-9, handoff-3 | hand-off views: timing model pair, keep-out open in the LEF abstract |
| 1.1 | 2c9d202 | signoff-10 | scan chains stitched again after the clock tree, `mem_clk` tree later, hold buffers down to 3,873 |
| 1.1.1 | cea2645 | signoff-12 | `mem_clk` one delay buffer later, hold buffers down to 3,166 |
| 1.2 | e429ff1 | signoff-14 | ECO 1 on 1.1.1's database: loads through a null descriptor are refused (Coral-CC interface, Errors, check 4) |

The release records and their comparisons are in [Coral-CC releases](runs/releases.rst), and what the chip team needs is in [Coral-CC integration notes](doc/integration.rst).

## Open

- Release 1.1 has not been built in one piece (signoff-10 ran in two; its repeat signoff-11 ran out of memory).
- The flops behind input ports keep 1,957 hold buffers (signoff-12): the port budgets' reference register and the request registers sit on different clock trees (hold-3).
- The flow's shift-mode sessions leave registers behind clock gates untimed (the kit's gates held by their test enable pass no edge): 29.08 ps of SS hold where sign-off reads 26.54 ps (trace-12).
- Four mutants survive (9, 10, 97 and 104 in runs signoff-12 and signoff-14; the same four are 9, 10, 97 and 103 from commit 72fe01a on, whose memory-port change renumbered the draw).
- Power and IR drop are estimates (typical SRAM views only). LVS traces metal and vias to the cells' pins (the kit has no LVS deck).
- ECO 1's detailed route redrew 235 nets that it did not change, 77 of them clock nets, and port arcs moved by up to 24.9 ps against release 1.1.1's views; neither is traced (signoff-14, review row R36).
- The memory reset-window mend and the timing of `scan_en` in shift (commits 72fe01a and c911858) are not in a release. Their base layout from RTL, finished by the closing stage (commit a79a4f9) on run signoff-15's build, signs off in run signoff-16: SIGNOFF PASS of `coral_cc`, setup +6.2 ps at SS, hold +8.6 ps at FF, `core_clk` port-register skew 35.1 ps at SS, `scan_en` setup +3,138 ps at SS in shift, own checks passing. ECO 1 on that layout, which the release needs for check 4, has not signed off: its stage's first run read -3.9 ps through the changed nets on the routed wires, its second -224.4 ps with read-data taps moved down the macros' buffer trees, and its third (commit 2e6f042, read-data taps back at the pins) -3.8 ps, on `dc_active_q[0]`, an existing path through a changed net. Handing the fill over two `mem_clk` edges later makes the miss-heavy workload run 13.6% longer (111,943 against 98,538 core cycles). Release 1.2 stays the released design, and the figures above are its own.
- The pending list is empty.

## Tools

The project needs the `signoff` command installed on the build machine, which is its sign-off, and Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), the ASAP7 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog, Tcl 8.6 and GNU make.

## Test command

    make ci

It builds the approved cell list, runs `signoff run signoff/coral_cc.toml --only lock,design,bench,coverage,mutants` and the same on ECO 1's patched copy (`signoff/coral_cc_eco1.toml`), the four-state reset simulation and its failing case, the memory reset-window simulation and its failing case on release 1.2's memory port, synthesis and the flow through global placement with the floorplan and scan check in both modes, the scan-enable report on the placed database with its failing case on release 1.2's shift constraints, the approved-list report, and `signoff run --early` on the placed database.
