# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip carries one copy in each of its 144 shader cores.

![Placed coral_cc (run placement-3): cells blue, macros dark, replay-loop fence green, keep-out red](runs/placement.png)

The block is **not signed off**. The flow reaches placement with timing repair. Clock trees, routing, GDS and the whole sign-off run are still to come, and the checks that need them are listed in `signoff/pending`. RTL freeze has not been declared.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | core_clk WNS -22.1 ps, TNS -386.6 ps; mem_clk met (ideal clocks, placement parasitics); sign-off timing not run | placement-3, 449b330 |
| hold, SS and FF, 8 ps | slack of at least 0 | not run (no clock tree yet) | |
| port budgets (410 in, 500 out, 730 memory) | as locked | written in the SDC; early sign-off run passes sdc, constrained and exceptions | ci-1, 35be4fe |
| starting utilization | 48% | 48.0% of a 150.12 x 227.34 um core | placement-3, 449b330 |
| outline | 1.5 times taller than wide | die 154.44 x 231.66 um (1.50) | placement-3, 449b330 |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | floorplan check passes | ci-1, 35be4fe |
| hit latency, single-line warp | at most 9 cycles | 8 | function, 8cf89dc |
| cycles a pass on hits | at most 1.0 | 1.0 | function, 8cf89dc |
| instances outside the approved list | 0 | 0 at global placement and after repair | ci-1, 35be4fe; placement-3 rerun, 35be4fe |
| SLVT share | at most 25% | 11.2% at global placement, 11.8% after repair | ci-1, 35be4fe; placement-3 rerun, 35be4fe |
| static IR drop per rail | at most 2% | not run | |
| placed size | about 50,000 planned | 52,376 standard cells after repair, before the clock tree | placement-3, 449b330 |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 16 chains of 529 (x14), 279 and 280 flops; shift simulation passes | scan-1, 35be4fe |
| DRC, LVS, antennas, routing | clean | not run (no routed database) | |

The bench figures are the sign-off tool's (`signoff run --only lock,design,bench,coverage,mutants`): 12 of 12 runs pass, coverage is 100% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20. Runs and their records are in `runs/`.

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
| `flow/` | Tcl flow scripts and make settings for synthesis, floorplan, power grid, scan, placement and clock |
| `scripts/` | approved cell list, cell report, floorplan check, scan swap and stitch |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the `signoff` command installed on the build machine, which is its sign-off, and Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), the ASAP7 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog, Tcl 8.6 and GNU make.

## Test command

    make ci

It builds the approved cell list, runs `signoff run signoff/coral_cc.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its failing case, synthesis and the flow through global placement with the floorplan and scan check in both modes, the approved-list report, and `signoff run --early` on the placed database.

Other targets: `make flow-place` runs the flow through the repair after detailed placement, `make flow-report` reports its timing, `make scan-shift` (and `scan-shift-bad`) simulates the chains of a placed netlist, and `make cell-report` reports any database against the approved list. The flow beyond placement and the whole sign-off run (`make signoff`) are not written yet.
