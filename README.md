# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip carries one copy in each of its 144 shader cores.

![coral_cc final layout (run signoff-4): standard and fill cells blue, macros dark, replay-loop fence green, keep-out red](runs/final.png)

The block is **not signed off**. `make signoff` ran in one piece from an empty build folder to the verdict at commit e06fe9a (run signoff-4, 2 h 50 min) and gave SIGNOFF OPEN: every check passes but three, and those three stand in `signoff/pending` with their figures. They are setup slack (-12.5 ps on 7 endpoints), the port-register skew of core_clk (47.4 ps at SS, 46.3 ps at TT and 50.9 ps at FF, against 45.5) and static IR drop (VDD 2.002%, VSS 2.03%, against 2%). DRC, LVS, routing, the power grid, hold, slews, equivalence, the netlist against the RTL and the gate-level bench all pass. `coral_cc` is one flat hardened level with no partitions, so there is no hierarchy to time flat.

RTL freeze is declared at commit 36ce995. After it, an RTL change needs a reason from a report, a review or a failing test. One change came after it, at commit 150d022, for the three worst setup misses of run signoff-2: the request buffer's clock-gate enables now come from registers rather than from `req_valid`, AS finds the first active lane's line with a tree of two-way selects, and the descriptor fill strobe has a registered copy for each DC lane group.

## Targets

The figures are from the final database of run signoff-4 and its sign-off run, with the files of commit e06fe9a, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | -12.5 ps, 7 of 16,950 endpoints, 52.5 ps in all, all from the DC handle register: six DC sum registers of lane group 3 and one DC served-mask register | signoff-4 |
| hold, SS and FF, 8 ps | slack of at least 0 | +3.5 ps, met in both modes at every corner | signoff-4 |
| port budgets (410 in, 500 out, 730 memory) | as locked | sdc, constrained and exceptions pass; port-register skew of core_clk over 45.5 ps at every corner: 47.4 ps at SS (1 of 2,077 port registers, the core reset synchronizer's release register), 46.3 ps at TT (5) and 50.9 ps at FF (6, request-buffer lane registers); mem_clk 18.7 ps | signoff-4 |
| starting utilization | 48% | 48% of the synthesized netlist, die 155.88 x 233.82 um | signoff-4 |
| outline | 1.5 times taller than wide | die 155.88 x 233.82 um (1.50) | signoff-4 |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | 0 cells and 0 routed shapes on M1 to M4 inside (floorplan check, final stage) | signoff-4 |
| hit latency, single-line warp | at most 9 cycles | 8 | signoff-4 |
| cycles a pass on hits | at most 1.0 | 1.0 | signoff-4 |
| instances outside the approved list | 0 | 0 in the final netlist | signoff-4 |
| SLVT share | at most 25% | 13.02% (8,803 of 67,607 standard cells) | signoff-4 |
| static IR drop per rail | at most 2% | VDD 2.002% (14.0 mV), VSS 2.03% (14.2 mV), fed at each rail's seven M9 pin shapes, at the workload's 74.5 mW (an estimate, as the macros have a typical view only) | signoff-4 |
| clock-pin slew, TT | at most 60 ps | 52.8 ps, 0 of 8,005 register clock pins over | signoff-4 |
| pin slew | at most 320 ps | 0 pins over, worst 272.7 ps at SS | signoff-4 |
| placed size | about 50,000 planned | 67,607 standard cells after the clock trees and repairs; 52,678 cells after synthesis | signoff-4 |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 14 of 531 or 532, 279 and 280 flops, 7,997 in all; the shift simulation passes on the final netlist | signoff-4 |
| DRC, LVS, antennas, routing | clean | clean: no DRC marker outside the rules that stock blocks break (34,766 stock markers), LVS traced to every pin, 0 router markers; the kit has no antenna rules | signoff-4 |

The bench figures are the sign-off tool's (run signoff-4): the bench's 12 runs pass (16 of 16 items), coverage is 100% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20, with the same four survivors as before. Runs and their records are in `runs/`.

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

Other targets: `make flow-place` runs the flow through the repair after detailed placement, `make flow-report` reports its timing, `make flow-final` runs clock trees, routing, fill, the repair on the routed database and the GDS from the placement without that repair step, `make flow-report-final` reports the final database's timing with its extracted parasitics, `make scan-shift` (and `scan-shift-bad`) simulates the chains of a netlist, `make cell-report` reports any database against the approved list, and `make handoff` writes the hand-off views of the final database to `build/handoff/`: GDS, LEF abstract with the west-edge pin order, Verilog netlist, SPEF, Liberty at the slow and the fast corner, and the SDC of each mode written out with the reference register of each port budget.

`make signoff` rebuilds everything from a clean checkout to the GDS, then runs the project's own checks and `signoff run signoff/coral_cc.toml` with every check, both modes and every corner. In run signoff-4 it ran in one piece from an empty build folder to the verdict in 2 h 50 min (runs/signoff-4.rst): 1 h 26 min to the routed database and the flow's report (detailed routing 46 minutes on 14 threads), 49 minutes for the repair stage with its second route and GDS, and then the own checks and the sign-off run (about 25 minutes on 8 jobs). It needs about 28 GB of memory while it routes, so nothing large should run beside it: an earlier start was killed for lack of memory when a trial ran beside its router. The own checks are the floorplan and scan check on the final database with its failing case, the approved-list and SLVT report, the scan shift simulation through all 16 chains with its failing case, and the four-state reset simulation with its failing case. It takes hours, so CI does not run it.
