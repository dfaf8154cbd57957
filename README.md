# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip carries one copy in each of its 144 shader cores.

![coral_cc after global route (run route-1): cells blue, macros dark, replay-loop fence green, keep-out red](runs/global_route.png)

The block is **not signed off**. The flow reaches global route with clock trees and repair. Detailed routing, the GDS and the whole sign-off run are still to come. Of the sign-off checks that need no routing, all but the supply-pin item of grid pass on the global-route database (run checks-grt). Every open item stands in `signoff/pending` with its figure. `coral_cc` is one flat hardened level with no partitions, so there is no hierarchy to time flat.

RTL freeze is declared at commit 36ce995. After it, an RTL change needs a reason from a report, a review or a failing test.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | core_clk WNS -14.5 ps, TNS -35.2 ps after global route and its repair (propagated clocks, global-route parasitics), failing only at the request buffer's clock-gate enables; sign-off timing not run | route-1, fd297bb |
| hold, SS and FF, 8 ps | slack of at least 0 | -1.2 ps on one endpoint after global route; 8,922 hold buffers after the tree and 732 after global route; sign-off timing not run | route-1, fd297bb |
| port budgets (410 in, 500 out, 730 memory) | as locked | written in the SDC; the early sign-off run passes sdc, constrained and exceptions | early run, 36ce995 |
| starting utilization | 48% | 48% of the synthesized netlist on a 151.36 x 229.23 um core (floorplan check) | checks-grt, fd297bb |
| outline | 1.5 times taller than wide | die 155.70 x 233.55 um (1.50) | checks-grt, fd297bb |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | floorplan check passes on the global-route database; routed wires not checked yet | checks-grt, fd297bb |
| hit latency, single-line warp | at most 9 cycles | 8 | function, 36ce995 |
| cycles a pass on hits | at most 1.0 | 1.0 | function, 36ce995 |
| instances outside the approved list | 0 | 0 after global route and repair | checks-grt, fd297bb |
| SLVT share | at most 25% | 11.56% after global route and repair | checks-grt, fd297bb |
| static IR drop per rail | at most 2% | not run (no routed database) | |
| placed size | about 50,000 planned | 66,601 standard cells after global route, of them 9,654 hold buffers and 930 leaf-balancing buffers; 52,442 cells after synthesis | checks-grt, fd297bb |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 14 of 531, 279 and 280 flops; shift simulation passes on the global-route netlist | checks-grt, fd297bb |
| DRC, LVS, antennas, routing | clean | not run: detailed routing left 20,842 markers after its first pass and 3,174 after its second, and was stopped in its third | route-1, fd297bb |

The bench figures are the sign-off tool's (`signoff run --only lock,design,bench,coverage,mutants`): 12 of 12 runs pass, coverage is 100% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20 (commit 36ce995 and its predecessors, same survivors). Runs and their records are in `runs/`.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | Coral-CC design plan: pipeline, formats, floorplan, clocking, derived sizes and margins |
| `doc/interface.rst` | Coral-CC interface: ports, registers and behaviour, the reference for verification |
| `doc/design_review.rst` | Coral-CC design review: failing cases found in the plan, fixes and covering runs |
| `doc/integration.rst` | Coral-CC integration notes for the chip team |
| `doc/verification.rst` | Coral-CC verification: testbench runs and what they cover |
| `runs/` | run table and records of the runs that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | reference model (SystemVerilog) and SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `tests/` | four-state reset simulation and the inputs that the project's checks are seen to fail on (`tests/cases/`) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Tcl flow scripts and make settings for synthesis, floorplan, power grid, scan, placement, clock trees, routing and the final database |
| `scripts/` | approved cell list, cell report, floorplan check, scan swap and stitch |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the `signoff` command installed on the build machine, which is its sign-off, and Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), the ASAP7 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog, Tcl 8.6 and GNU make.

## Test command

    make ci

It builds the approved cell list, runs `signoff run signoff/coral_cc.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its failing case, synthesis and the flow through global placement with the floorplan and scan check in both modes, the approved-list report, and `signoff run --early` on the placed database.

Other targets: `make flow-place` runs the flow through the repair after detailed placement, `make flow-report` reports its timing, `make flow-final` runs clock trees, routing, fill and the GDS from the placement without that repair step, `make scan-shift` (and `scan-shift-bad`) simulates the chains of a netlist, `make cell-report` reports any database against the approved list, and `make handoff` writes the hand-off views of the final database to `build/handoff/`: GDS, LEF abstract with the west-edge pin order, Verilog netlist, SPEF, Liberty at the slow and the fast corner, and the SDC of each mode with the clock-tree arrivals written as numbers.

`make signoff` rebuilds everything from a clean checkout to the GDS (here the stages up to global route took about 75 minutes on 8 threads, and detailed routing had not ended after pin access and two passes, 100 minutes), then runs the project's own checks and `signoff run signoff/coral_cc.toml` with every check, both modes and every corner. The own checks are the floorplan and scan check on the final database with its failing case, the approved-list and SLVT report, the scan shift simulation through all 16 chains with its failing case, and the four-state reset simulation with its failing case. It takes hours, so CI does not run it.
