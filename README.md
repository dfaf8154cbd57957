# Coral-CC

Coral-CC is the bindless constant cache of the GPU shader core. It takes a warp's constant load (a 20-bit buffer handle, a 32-lane active mask and a 16-bit byte offset per lane), finds the buffer's descriptor in a two-way descriptor cache, reads every active lane's dword from a 16 KB four-way line cache and returns one 1,024-bit response. It is one flat block, `coral_cc`, with seven SRAM macros, built for ASAP7 at a 1.1 GHz core clock with the yield-approved cell subset. The chip carries one copy in each of its 144 shader cores.

![coral_cc final layout (run signoff-12, release 1.1.1): standard and fill cells blue, macros dark, replay-loop fence green, keep-out red](runs/final.png)

Release 1.1.1 is commit cea2645: the flow of run signoff-12's build and the run record it wrote. Later commits add records, documents and own checks that read the build but do not change it (runs/runs.rst). It removes hold buffers at their causes, class by class, keeps every target of release 1.0 signed off, and meets the aim of 3,300 hold buffers or fewer. Against release 1.1 (commit 2c9d202, which stays buildable from its commit), the `mem_clk` tree is delayed at its root by the difference of the two clocks' mean register arrivals plus 60 ps at SS instead of 30: seven delay buffers instead of six, which put its mean 49.3 ps after `core_clk`'s after the tree and 48.4 ps after it at sign-off's SS. The fill data into the banks' write-data pins took 733 hold buffers, against 1,488 in release 1.1 and 3,434 in release 1.0, and the block's worst setup moved to the descriptor unit's paths from the memory port's beat registers, +7.1 ps at SS (runs/signoff-12.rst).

Release 1.1 against release 1.0.1 (commit 6067f94, which stays buildable from its commit), and so in release 1.1.1 too:

- Scan chains are stitched again after the clock tree, in tree order of the clock nets, so that most links join flops of one clock net. Scan-input hold buffers fell from 4,563 to 180 (179 in release 1.1.1).
- The `mem_clk` tree is delayed at its root as above, and the four banks take their clock one tree stage early.
- Clock nets between tree buffers route on M5 to M7, which kept the routed clock arrivals near the tree's estimate (runs scan-2 and hold-3).
- The repair stage and the threshold swap read the parasitics before the constraints, and the repair stage's incremental global route may end congested.

The hold buffers fell from 10,176 in release 1.0 to 3,873 in release 1.1 and 3,166 in release 1.1.1, the standard cells from 66,947 to 59,997 and their area from 8,749.0 to 8,255.9 um2. The flops behind input ports keep 1,957 buffers after three attempts, because the port budgets count from a reference register at the clock's mean on the register tree, while the request registers hang on the gate tree, so the early and late derates on the two clock paths get no credit, and every move of the port registers handed their hold need to the registers behind them (runs/hold-3.rst). The full table against releases 1.0 and 1.1, with the reason for each figure that got worse, is in runs/signoff-12.rst.

The build is run signoff-12: one `make signoff` from a clean clone of commit 6bb8681 with an empty build folder, in one piece from synthesis to **SIGNOFF PASS** with all 28 applicable checks and every own check passing. The release commit adds only the run's renewed `runs/signoff.csv`. `signoff run signoff/coral_cc.toml --release` on the same build, in the clone at the release commit, gave SIGNOFF PASS with 29 checks and the run record within its bounds, and the hand-off views were written from it and read back (run signoff-12). Nothing is open and the pending list is empty. Power and IR drop rest on the SRAM macros' typical-only views and are estimates, and LVS traces metal and vias to the cells' pins, since the kit has no LVS deck. `coral_cc` is one flat hardened level with no partitions, so there is no hierarchy to time flat.

Release 1.1 was built by run signoff-10 in two pieces in one clone (through detailed routing at f61ce30, then from the repair stage at b64d862). Its repeat in one piece from a clean checkout, run signoff-11, matched signoff-10 through detailed routing and was ended in the repair stage for want of memory, so release 1.1 itself has still not been built in one piece (runs/runs.rst).

The outline is frozen at 155.88 x 233.82 um (36,448 um2, within the specification's 36,450). RTL freeze is declared at commit 36ce995. After it, an RTL change needs a reason from a report, a review or a failing test. Two changes came after it. Commit 150d022 answered the three worst setup misses of run signoff-2: the request buffer's clock-gate enables come from registers rather than from `req_valid`, AS finds the first active lane's line with a tree of two-way selects, and the descriptor fill strobe has a registered copy for each DC lane group. Commits cd83157 and 936b675 answered the seven setup misses of signoff-4, all from one `dc_handle[1]`: each DC lane group has its own copy of the fill-entry select.

## Targets

The figures are from the final database of run signoff-12 (release 1.1.1, commit 6bb8681 and the release commit cea2645) and its sign-off run, unless the row says otherwise. Release 1.0's figures are in runs/signoff-8.rst and runs/signoff-9.rst, release 1.1's in runs/signoff-10.rst.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack of at least 0 | +7.1 ps at SS, +120.1 ps at TT, +162.7 ps at FF, in both modes | signoff-12 |
| hold, SS and FF, 8 ps | slack of at least 0 | +7.2 ps at FF, +26.5 ps at SS, met in both modes at every corner | signoff-12 |
| port budgets (410 in, 500 out, 730 memory) | as locked | sdc, constrained and exceptions pass; port-register skew of core_clk 27.9 ps at SS, 25.9 ps at TT, 24.6 ps at FF, 0 of 2,085 over 45.5 ps; mem_clk 12.0 ps | signoff-12 |
| die area | at most 36,450 um2 | 36,448 um2, frozen outline 155.88 x 233.82 um | signoff-12 |
| starting utilization | 48% | 48.02% of the synthesized netlist inside the frozen core | signoff-12 (floorplan check) |
| outline | 1.5 times taller than wide | 1.50 | signoff-12 |
| keep-out, 15 x 15 um at the north-east corner | no cells, no M1 to M4 | 0 cells and 0 routed shapes on M1 to M4 inside (floorplan check, final stage) | signoff-12 |
| hit latency, single-line warp | at most 9 cycles | 8 | signoff-12 |
| cycles a pass on hits | at most 1.0 | 1.0 | signoff-12 |
| instances outside the approved list | 0 | 0 in the final netlist (cell report) | signoff-12 |
| SLVT share | at most 25% | 14.18% (8,510 of 59,997 standard cells) | signoff-12 |
| static IR drop per rail | at most 2% | VDD 0.96% (6.7 mV), VSS 1.09% (7.6 mV), fed at each rail's 14 M9 pin shapes, at the workload's 74.8 mW (an estimate, as the macros have a typical view only) | signoff-12 |
| clock-pin slew, TT | at most 60 ps | 53.1 ps, 0 of 8,005 register clock pins over | signoff-12 |
| placed size | about 50,000 planned | 59,997 standard cells after the clock trees and repairs, 3,166 of them hold buffers; 52,754 cells after synthesis | signoff-12 |
| scan chains | 16, 14 on core_clk and 2 on mem_clk | 7,997 flops, stitched again after the clock tree; the shift simulation passes through all 16 chains of the final netlist | signoff-12 |
| DRC, LVS, antennas, routing | clean | clean: no DRC marker outside the rules that stock blocks break, LVS traced to every pin, 0 router markers; the kit has no antenna rules | signoff-12 |
| hand-off timing model against the database | every port arc within 1 ps, setup and hold, SS and FF | 3,764 arcs a corner, all within 0.05 ps, and the case with one arc 10 ps late fails on that arc; the views' own session against the flow's worst slack in the functional mode: equal at both corners (SS 7.06 / 26.54 ps, FF 162.71 / 7.19 ps), which are also sign-off's; in shift mode the views' session equals the flow's shift-mode report at both corners, and sign-off's shift hold at SS is 2.5 ps lower than both (26.54 against 29.08 ps, not traced) | signoff-12 |

The bench figures are the sign-off tool's (run signoff-12): the bench's 16 items pass, coverage is 100% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20, with the same four survivors (9, 10, 97 and 104) as before. Runs and their records are in `runs/`: the hold-buffer baseline of release 1.0 by endpoint class in runs/hold-2.rst, the fixes judged at the clock tree and global route in runs/scan-2.rst and runs/hold-3.rst, the release 1.1 build in runs/signoff-10.rst, the later `mem_clk` judged at the clock tree and global route in runs/hold-4.rst, and the release 1.1.1 build in runs/signoff-12.rst.

### Releases 1.1 and 1.1.1 against release 1.0

Release 1.0's figures are from run signoff-9 (identical record to signoff-8), release 1.1's from signoff-10 and release 1.1.1's from signoff-12. Hold buffers are counted at the endpoint of the worst hold path through each, at FF (`scripts/hold_report.tcl`). runs/signoff-10.rst and runs/signoff-12.rst give the reason for each figure that got worse.

| figure | release 1.0 | release 1.1 | release 1.1.1 |
|---|---|---|---|
| hold buffers, final: macro write data / flop data / scan input | 3,434 / 2,179 / 4,563 | 1,488 / 2,205 / 180 | 733 / 2,254 / 179 |
| hold buffers, all | 10,176 | 3,873 | 3,166 |
| standard cells, standard-cell area | 66,947, 8,749.0 um2 | 60,712, 8,307.5 um2 | 59,997, 8,255.9 um2 |
| workload power, leakage at TT (estimates) | 74.96 mW, 1.061 mW | 74.85 mW, 1.061 mW | 74.83 mW, 1.062 mW |
| setup at SS, hold at FF | +12.9 ps, +3.0 ps | +5.3 ps, +6.4 ps | +7.1 ps, +7.2 ps |
| core_clk port-register skew, SS / TT / FF | 31.8 / 29.7 / 29.2 ps | 32.6 / 21.8 / 17.8 ps | 27.9 / 25.9 / 24.6 ps |
| clock insertion at SS, core_clk / mem_clk | 344.1 / 306.9 ps | 335.4 / 353.9 ps | 332.3 / 380.6 ps |
| clock-pin slew at TT | 52.6 ps | 56.4 ps | 53.1 ps |
| IR drop, VDD / VSS | 0.97% / 1.09% | 0.97% / 1.09% | 0.96% / 1.09% |
| SLVT share | 12.67% | 13.95% | 14.18% |
| cells outside the approved list | 0 | 0 | 0 |
| scan chain lengths | 531 or 532 (core_clk), 279 and 280 (mem_clk) | the same | the same |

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
| `scripts/` | approved cell list, cell report, floorplan check, scan swap and stitch, clock and hold reports, timing-model correction and comparison, LEF and GDS read-back, chip-level session, parasitics comparison |
| `signoff/` | sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the `signoff` command installed on the build machine, which is its sign-off, and Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), the ASAP7 kit (`PDK_ROOT`, default `/opt/pdk`), Verilator, Icarus Verilog, Tcl 8.6 and GNU make.

## Test command

    make ci

It builds the approved cell list, runs `signoff run signoff/coral_cc.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its failing case, synthesis and the flow through global placement with the floorplan and scan check in both modes, the approved-list report, and `signoff run --early` on the placed database.

Other targets: `make flow-place` runs the flow through the repair after detailed placement, `make flow-report` reports its timing, `make flow-final` runs clock trees, routing, fill, the repair on the routed database, the threshold swap on the repaired database (RVT and LVT logic cells on the last setup paths to their SLVT twins, which have the same metal, so no wire changes) and the GDS from the placement without that repair step, `make flow-report-final` reports the final database's timing with its extracted parasitics in both modes, `make scan-shift` (and `scan-shift-bad`) simulates the chains of a netlist, `make cell-report` reports any database against the approved list, `make flow-clock-cts`, `make flow-clock-grt` and `make flow-clock-final` report each clock's insertion delay and the deviation of its port registers from the mean at SS, TT and FF after the tree, after global route and on the final database, `make flow-hold` counts the hold buffers by endpoint class, `make flow-pictures` draws the placement, the clock tree and the static IR map of the last run, and `make handoff` writes the hand-off views of the final database to `build/handoff/`: GDS, LEF abstract with the west-edge pin order, Verilog netlist, SPEF for each corner, the timing model pair at the slow and the fast corner, and the SDC of each mode at each corner written out with the reference register of each port budget. `make handoff-check` reads the LEF and the GDS back (`make handoff-check-cases` sees each item fail on a damaged copy), `make handoff-compare` judges every port arc of the timing model against the database at 1 ps and traces the named arcs part by part (`make handoff-compare-cases` sees it fail on a model with one arc 10 ps late), `make handoff-chip` reads the views into a timing session of their own at each corner and mode and holds the worst slack of each mode to the flow's report in that mode within 1 ps (`make handoff-chip-cases`), and `make flow-hold-stages` measures what each stage after the tree takes from hold, by endpoint class.

`make signoff` rebuilds everything from a clean checkout to the GDS, then runs the project's own checks and `signoff run signoff/coral_cc.toml` with every check, both modes and every corner. In run signoff-8 it ran in one piece from an empty build folder to the verdict in 3 h 7 min (runs/signoff-8.rst), with detailed routing 43 minutes on 14 threads (and 6.5 minutes held), the repair stage with its second route about 55 minutes, the threshold swap and its reports about 15 minutes, and the own checks and the sign-off run about 30 minutes on 8 jobs. It needs about 28 GB of memory while it routes, so nothing large should run beside it: an earlier start was killed for lack of memory when a trial ran beside its router. The own checks are the floorplan and scan check on the final database with its failing case, the approved-list and SLVT report, the scan shift simulation through all 16 chains with its failing case, the four-state reset simulation with its failing case, and the clock reports after the tree, after global route and on the final database. It takes hours, so CI does not run it.
