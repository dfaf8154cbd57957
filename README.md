# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip has one in each of its 144 shader cores.

![coral_cc final layout of release 1.3 (run signoff-17, make eco1-picture): cells blue, macros dark, replay-loop fence green, keep-out red, ECO 1's 16 cells orange in 2 um frames](runs/eco1-17.png)

## Targets

The figures are those of release 1.3: ECO 1's final database (run signoff-17) on the base layout of the mended RTL (runs signoff-15 and signoff-16), and the sign-off run of `coral_cc_eco1` on it, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | +0.7 ps at SS, +128.0 ps at TT, +181.1 ps at FF, in both modes | signoff-17 |
| hold, SS and FF, 8 ps | slack of at least 0 | +5.1 ps at FF, +21.6 ps at SS, met in both modes at every corner | signoff-17 |
| port budgets (410 in, 500 out, 730 memory) | as locked | sdc, constrained and exceptions pass; port-register skew of core_clk 35.1 ps at SS, 27.7 ps at TT, 24.3 ps at FF, 0 of 2,085 over 45.5 ps; mem_clk 14.2 ps | signoff-17 |
| `scan_en` in scan shift, 4 ns input budget | slack of at least 0 | every SE pin and clock-gate test enable timed (8,067): setup +3,142.5 ps at SS, hold +11.9 ps at FF (scan-enable report) | signoff-17 |
| die area | at most 36,450 um2 | 36,448 um2, frozen outline 155.88 x 233.82 um | signoff-17 |
| starting utilization | 48% | 47.99% of the synthesized netlist inside the frozen core | signoff-17 (floorplan check) |
| outline | 1.5 times taller than wide | 1.50 | signoff-17 |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | 0 cells and 0 routed shapes on M1 to M4 inside (floorplan check) | signoff-17 |
| hit latency, single-line warp | at most 9 cycles | 8 | signoff-17 |
| cycles a pass on hits | at most 1.0 | 1.0 | signoff-17 |
| instances outside the approved list | 0 | 0 in the final netlist (cell report) | signoff-17 |
| SLVT share | at most 25% | 13.50% (8,274 of 61,285 standard cells) | signoff-17 |
| static IR drop per rail | at most 2% | VDD 1.17% (8.19 mV), VSS 1.10% (7.69 mV), fed at each rail's 14 M9 pin shapes, at the workload's 74.4 mW (an estimate: the macros have a typical view only) | signoff-17 |
| clock-pin slew, TT | at most 60 ps | 33.0 ps, 0 of 8,007 register clock pins over | signoff-17 |
| placed size | about 50,000 planned | 61,285 standard cells, 16 added by ECO 1; 52,513 cells after synthesis | signoff-16, signoff-17 |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 7,999 flops; the shift simulation passes through all 16 chains of the final netlist | signoff-17 |
| DRC, LVS, antennas, routing | clean | clean: no DRC marker outside the rules that stock blocks break, LVS traced to every pin, 0 router markers; the kit has no antenna rules | signoff-17 |
| hand-off timing model against the database | every port arc within 1 ps, setup and hold, SS and FF | 3,764 arcs a corner, all within 0.05 ps, and its case fails on the shifted arc; the views' own session equals the flow's worst slack in both modes at both corners | signoff-17 |

## Releases

| release | commit | run | change |
|---|---|---|---|
| 1.0 | f8ab620 | signoff-8 | first release |
| 1.0.1 | 6067f94 | signoff-9, handoff-3 | hand-off views: timing model pair, keep-out open in the LEF abstract |
| 1.1 | 2c9d202 | signoff-10 | scan chains stitched again after the clock tree, `mem_clk` tree later, hold buffers down to 3,873 |
| 1.1.1 | cea2645 | signoff-12 | `mem_clk` one delay buffer later, hold buffers down to 3,166 |
| 1.2 | e429ff1 | signoff-14 | ECO 1 on 1.1.1's database: loads through a null descriptor are refused (Coral-CC interface, Errors, check 4) |
| 1.3 | 740e7d1 | signoff-15, -16, -17 | memory reset window mended (a fill is handed to the core side two `mem_clk` edges after its last beat), `scan_en` timed in scan shift; base layout from the mended RTL with ECO 1 on it |

The release records and their comparisons are in [Coral-CC releases](runs/releases.rst), and what the chip team needs is in [Coral-CC integration notes](doc/integration.rst).

## Open

- ECO 1's final netlist holds 4,192 hold buffers, over the plan's estimate of about 3,300 (trace-17). The flops behind input ports take 1,835 of them, since the port budgets' reference register and the request registers sit on different clock trees (hold-3), and the macros' write data 1,239. The rise over release 1.1.1's 3,166 was not traced.
- Four mutants survive (9, 10, 97 and 103, runs signoff-16 and signoff-17).
- Power and IR drop are estimates (typical SRAM views only). LVS traces metal and vias to the cells' pins (the kit has no LVS deck).
- ECO 1's detailed route redraws nets that it does not change, clock nets among them (review row R36). One clock net's redraw cost the block's worst path 5.5 ps at its launch clock, so setup keeps 0.7 ps at SS (signoff-17).
- Release 1.3 was built in three runs in one clone (signoff-15 to signoff-17), not in one piece from a clean checkout.
- Handing the fill over two `mem_clk` edges after its last beat answers a load that misses four `core_clk` cycles later than release 1.2 did (Coral-CC integration notes, Release 1.3).
- The repair stage's 52 ps route loss and its 541 hold buffers on the mended RTL's layout are not traced (signoff-15); the closing stage works around the loss.
- The pending list is empty.

## Tools

The project needs the `signoff` command installed on the build machine, which is its sign-off, and Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), the ASAP7 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog, Tcl 8.6 and GNU make.

## Test command

    make ci

It builds the approved cell list, runs `signoff run signoff/coral_cc.toml --only lock,design,bench,coverage,mutants` and the same on ECO 1's patched copy (`signoff/coral_cc_eco1.toml`), the four-state reset simulation and its failing case, the memory reset-window simulation and its failing case on release 1.2's memory port, synthesis and the flow through global placement with the floorplan and scan check in both modes, the scan-enable report on the placed database with its failing case on release 1.2's shift constraints, the approved-list report, and `signoff run --early` on the placed database.
