# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip carries one copy in each of its 144 shader cores.

![coral_cc final layout (run eco-1): standard and fill cells blue, macros dark, replay-loop fence green, keep-out red](runs/final.png)

The block is **not signed off**. The flow runs from a clean build to the GDS, and the whole sign-off run on that GDS (run signoff-2) passes every check but three: setup slack, clock-pin slew and pin slew. That run wrote runs/signoff.csv, so the record check compares its figures from the next run on. DRC, LVS, routing, antennas, the power grid, IR drop, hold, equivalence, the netlist against the RTL and the gate-level bench all pass. Every open item stands in `signoff/pending` with its figure. `coral_cc` is one flat hardened level with no partitions, so there is no hierarchy to time flat.

RTL freeze is declared at commit 36ce995. After it, an RTL change needs a reason from a report, a review or a failing test.

## Targets

The figures are from the final database of run eco-1 and the sign-off run signoff-2 on it, unless the row says otherwise. Both ran with the files of commit db6f9ac, with the repair stage's changes that this README's commit adds.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | -42.3 ps, 72 of 16,942 endpoints, 0.98 ns in all; the worst are the enables of the request buffer's clock gates from `req_valid`, then the AS match and DC sum registers | signoff-2 |
| hold, SS and FF, 8 ps | slack of at least 0 | met in both modes at every corner | signoff-2 |
| port budgets (410 in, 500 out, 730 memory) | as locked | sdc, constrained and exceptions pass; port-register skew 35 ps passes | signoff-2 |
| starting utilization | 48% | 48% of the synthesized netlist on a 151.36 x 229.23 um core | checks-grt, route-2 (same floorplan) |
| outline | 1.5 times taller than wide | die 155.70 x 233.55 um (1.50) | signoff-2 |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | 0 cells and 0 routed shapes on M1 to M4 inside (floorplan check, final stage) | eco-1 |
| hit latency, single-line warp | at most 9 cycles | 8 | signoff-2 |
| cycles a pass on hits | at most 1.0 | 1.0 | signoff-2 |
| instances outside the approved list | 0 | 0 in the final netlist | eco-1 |
| SLVT share | at most 25% | 11.61% (7,739 of 66,670 standard cells) | eco-1 |
| static IR drop per rail | at most 2% | 1.96% (13.7 mV) on VDD and VSS, fed at each rail's seven M9 pin shapes, at the workload's 74.8 mW (an estimate, as the macros have a typical view only) | signoff-2 |
| clock-pin slew, TT | at most 60 ps | 68.0 ps on 3 of 8,001 register clock pins | signoff-2 |
| pin slew | at most 320 ps | 34 pins over at SS, worst 349 ps | signoff-2 |
| placed size | about 50,000 planned | 66,670 standard cells, of them 9,703 hold buffers and 930 leaf-balancing buffers; 52,442 cells after synthesis | eco-1 |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 14 of 531, 279 and 280 flops; the shift simulation passes on the final netlist | eco-1 |
| DRC, LVS, antennas, routing | clean | clean: no DRC marker outside the 15 rules that stock blocks break (deck on 77 of 384 windows), LVS traced to every pin, 0 router markers | signoff-2 |

The bench figures are the sign-off tool's: 12 of 12 runs pass, coverage is 100% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20, with the same four survivors as before. Runs and their records are in `runs/`.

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

`make signoff` rebuilds everything from a clean checkout to the GDS, then runs the project's own checks and `signoff run signoff/coral_cc.toml` with every check, both modes and every corner. Here the flow took 96 minutes to the routed database (detailed routing 49 minutes on 14 threads), the repair stage on the routed database with its second detailed route 50 minutes and its final report and GDS 10 minutes, and the sign-off run 25 minutes on 8 jobs (runs route-2, eco-1, signoff-2). In that session the stages were started one after the other with the same make targets, not by one `make signoff`. The own checks are the floorplan and scan check on the final database with its failing case, the approved-list and SLVT report, the scan shift simulation through all 16 chains with its failing case, and the four-state reset simulation with its failing case. It takes hours, so CI does not run it.
