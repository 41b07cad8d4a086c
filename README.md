# Bidarka-HPE hash-probe engine

The hash-probe engine of a last-level cache slice. It takes batches of 64-bit keys from the slice's mesh stop, hashes each key with a programmable 64x16 H3 matrix to a bucket in one of the slice's four banks, compares the seven keys of each bucket line at once, follows the bucket chain, and returns 64-bit match records packed eight to a line. Four probe lanes, one per bank, compare four lines a cycle. The block is built in ASAP7 for 1.35 GHz, with 20 SRAM macros, a switched supply (`VDD_SW`) and an always-on domain (`VDD_AO`) that holds the register ring, the configuration, the clamps and the power sequencer.

<img src="doc/placement.png" alt="placement of run 16, cells coloured by unit" width="480">

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets) and [doc/spec.rst](doc/spec.rst) (units, pipeline, floorplan, clocking); [doc/integration.rst](doc/integration.rst) has the integration notes and [doc/design_review.rst](doc/design_review.rst) the review table.

## Targets and results

Figures come from run 13 (commit 3b33dc2, the layout of the committed flow) and the whole sign-off run on it (`signoff run signoff/hpe.toml --record`), unless a row names another source. Memory views are typical-only, so every figure that rests on them (macro timing, power, IR drop) is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +24.1 ps (func, bist), +92.8 ps (shift) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +2.1 ps (FF), +18.9 ps (SS) | sign-off slack |
| port budgets (bank 408/296 ps, commands and results 333 ps, ring 1.6 ns) | met | met in every mode | sign-off slack |
| port skew at SS (port registers against their mean) | 5% of the period, 37.04 ps | 37.77 ps at one of 2,847 registers (open) | sign-off clocks |
| throughput at the peak workload | >= 3.9 lines a cycle | 3.969 | bench `workload` |
| random keys | recorded | 2.525 lines a cycle | bench `random` |
| dependent request after its line | <= 6 cycles | 5 | bench `chain` |
| SLVT share | <= 28% of cells | 5.28% | `scripts/slvt_share.py` |
| static IR drop at the peak workload (268 mW) | <= 2.4% per rail | VDD_SW 2.06%, VSS 2.08%, VDD_AO 0.13% | sign-off ir |
| cells | about 78,000 placed (ceiling 156,000) | 92,543 synthesized, 120,152 placed | synthesis, `scripts/utilization.py` |
| floorplan | 1.5:1, 58% at the start | core 185.06 x 278.10 um (1.503), 57.88% placed, 63.32% routed | `make check_floorplan`, `scripts/utilization.py` |
| clock trees, rising edge, without derates | measured | core_clk 447.6 to 521.5 ps (skew 73.9) at SS, 231.5 to 284.0 ps (52.5) at FF; ring_clk 309.9 to 341.1 ps (31.2) at SS, 153.8 to 173.5 ps (19.6) at FF | `make clock_report` |
| router DRC, antennas | none | 0, 0 | flow report |
| DRC and LVS | clean | pass (stock-block markers only); DRC on 111 of 551 windows, and on two more draws of 111 | sign-off drc, lvs; `--only drc --seed 2` and `3` |
| equivalence of the final netlist with the RTL | proved | equivalent | `make equiv` |
| clamps on nets leaving the switched domain | every one | 719 of 719 | `make clamp_check` |
| scan shift through every chain | every chain | 18 of 18 (16 chains of 1,760 or 1,761 flops, 2 of 754) | `make scan_check` |
| bench runs on the RTL and both netlists | pass | 12 of 12 on each | sign-off bench, gatesim |
| every bench run on the RTL, with the four runs that only coverage and mutants take | pass | 16 of 16, and `coldstart` from 7 two-state starts (commit 9559a7b) | `make bench` |
| coverage | 90% of lines and branches | 99.25% and 98.45% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 (one more of each proved equivalent) | sign-off mutants |
| four-state simulations of the final netlist | pass | pass: no control output unknown after reset; with the domain off, outputs at their clamp values and the ring working, then a batch matching the model | `make xcheck`, `make offcheck` |
| hand-off views | consistent | 8 views, every port in the LEF and both timing models | `make views` |
| flat timing across a hierarchy | | does not apply: the block is one level | |

## Status

The whole sign-off on run 13 gave SIGNOFF FAIL with 28 checks passed and one failed. Every check that judges function, layout, power and timing passed: lock, rebuilt, size, placement, design, structure, bench, grid, coverage, equiv, crossings, macros, rtl, gatesim, lvs, parasitics, electrical, slack, corners, power, mutants, drc, ir, routing, exceptions, constrained, sdc and goals (frozen, antenna, levels and faults do not apply, and the record was written to `runs/signoff.csv`). The project's own floorplan, scan plan, scan shift, clamp, SLVT, utilization, four-state, view, clock tree and flow checks pass on the same layout, and CI runs the flow at full size through detailed routing.

Open, and listed in `signoff/pending`:

- Port skew of `core_clk` at SS in the func and bist modes: one of the 2,847 registers that face the ports, `g_lane[3].u_lane.rec_word[14]`, is clocked 37.77 ps after the mean, against 37.04 ps (run 13, runs/13_dense_grid.rst). The fix is to pull lane 3's late port registers onto an earlier leaf of the routed tree.

The design is not signed off.

RTL freeze is declared at commit 218d20f, the last change to rtl/; later RTL changes need a reason from a report, a review or a failing test. Figures that rest on the memories' typical-only views (macro timing, power, IR drop) are estimates. The sign-off adds `power.macro_mw` (4 mW) to each memory's own Liberty power, which is clock-pin energy of 3.8 to 7.6 mW at 1.35 GHz, so the memories count 106 mW in the drop analysis where the requirements take 80 mW.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, every bench run on the RTL (`make bench`), synthesis and the layout flow at full size through detailed routing and the change order, the early sign-off on the placed layout, equivalence of the final netlist, and the project's own floorplan, scan, clamp, SLVT, utilization, hand-off view, clock tree, hold cell and BIST timing checks (a dry run on a clean clone took 17 minutes). `make bench` runs the sixteen bench runs on the RTL in the simulator, the twelve that the sign-off's bench check takes and four more (Verification, Runs), `make finish` builds the layout to GDS (`build/hpe/finish.gds`), `make views` writes the hand-off views and the scan chain file into `build/hpe/views/` (doc/integration.rst, Hand-off views and Scan test), `make signoff` runs the whole sign-off, `make clock_report` measures the clock trees and the spread of the port registers, `make hold_report` counts the hold cells by the paths they pad, `make exceptions_report` counts the endpoints of each timing exception, `make bist_time` times the BIST in the bench's run (doc/integration.rst, Memory BIST), `make async_checks` holds the asynchronous inputs' hold cuts to the bench's assertions (Verification, Asynchronous inputs), and `make scan_check`, `clamp_check`, `scan_plan_check`, `xcheck` and `offcheck` run the project's own netlist checks. `build/` may be a link to a scratch disk; every result is rebuilt from the committed files.

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Yosys, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

Runs that decided something are recorded in [runs/](runs/), with their figures in `runs/runs.csv`.
