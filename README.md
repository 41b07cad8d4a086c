# Bidarka-HPE hash-probe engine

The hash-probe engine of a last-level cache slice. It takes batches of 64-bit keys from the slice's mesh stop, hashes each key with a programmable 64x16 H3 matrix to a bucket in one of the slice's four banks, compares the seven keys of each bucket line at once, follows the bucket chain, and returns 64-bit match records packed eight to a line. Four probe lanes, one per bank, compare four lines a cycle. The block is built in ASAP7 for 1.35 GHz, with 20 SRAM macros, a switched supply (`VDD_SW`) and an always-on domain (`VDD_AO`) that holds the register ring, the configuration, the clamps and the power sequencer.

<img src="doc/placement.png" alt="placement of run 16, cells coloured by unit" width="480">

The specification is the [Interface specification](doc/interface.rst) (ports, formats, registers, resets) with the [Specification](doc/spec.rst) (units, pipeline, floorplan, clocking). The [Integration notes](doc/integration.rst) are for the top level, the [Design review](doc/design_review.rst) keeps the review table, [Verification](doc/verification.rst) describes the testbench and its runs, and the [Release notes](doc/release.rst) describe release 1.0.

## Targets and results

Figures come from run 16, the layout of commit f1b78f8, and from `make signoff SIGNOFF_FLAGS=--record` on a clean clone of that commit with an empty build folder (run record "16 Fetch judgement in the always-on unit, setup in the change order, frozen outline"), unless a row names another run. That clone rebuilt the same netlist, DEF, final netlist and parasitics as the working build, byte for byte. Memory views are typical-only, so every figure that rests on them (macro timing, power, IR drop) is an estimate.

| target | limit | measured | run and source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +1.2 ps (func, bist), +62.8 ps (shift) | run 16, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +9.0 ps (FF), +21.2 ps (SS), every mode | run 16, sign-off slack |
| port budgets (bank 408/296 ps, commands and results 333 ps, ring 1.6 ns) | met | met in every mode | run 16, sign-off slack |
| port skew at SS (port registers against their mean) | 5% of the period, 37.04 ps | 8.6 ps (latest of 2,843 core_clk port registers against their mean); ring_clk 4.7 ps | run 16, sign-off clocks; `make clock_report` |
| throughput at the peak workload | >= 3.9 lines a cycle | 3.969 | run 16, bench `workload` |
| random keys | recorded | 2.525 lines a cycle | run 16, bench `random` |
| dependent request after its line | <= 6 cycles | 5 | run 16, bench `chain` |
| SLVT share | <= 28% of cells | 5.48% | run 16, `scripts/slvt_share.py` |
| static IR drop at the peak workload | <= 2.4% per rail (3% at 1.25 times peak) | VDD_SW 2.26%, VSS 2.08%, VDD_AO 0.16% | run 16, sign-off ir |
| die outline | at most 53,500 um2 | 189.378 x 282.420 um, 53,484 um2 | run 16, sign-off goals |
| cells | about 124,000 placed (the plan's 78,000 was an estimate before synthesis; ceiling 156,000) | 93,551 synthesized, 123,672 placed | run 16, synthesis, `scripts/utilization.py` |
| floorplan | 1.5:1, 58% at the start | core 185.06 x 278.10 um (1.503), 57.98% placed, 63.81% routed | run 16, `make check_floorplan`, `scripts/utilization.py` |
| clock trees, rising edge, without derates | measured | core_clk 455.1 to 513.3 ps (skew 58.1) at SS, 241.8 to 284.2 ps (42.4) at FF; ring_clk 342.8 to 373.9 ps (31.1) at SS, 168.9 to 191.4 ps (22.5) at FF | run 16, `make clock_report` |
| hold cells | counted | 15,823: 4,053 on input paths, 9,618 on scan paths, 2,152 between registers | run 16, `make hold_report` |
| router DRC, antennas | none | 0, 0 | run 16, flow report |
| DRC and LVS | clean | pass (stock-block markers only); DRC on 111 of 551 windows | run 16, sign-off drc, lvs |
| equivalence of the final netlist with the RTL | proved | equivalent | run 16, sign-off equiv; `make equiv` |
| clamps on nets leaving the switched domain | every one | 719 of 719 | run 16, `make clamp_check` |
| scan shift through every chain | every chain | 18 of 18 (16 chains of 1,760 or 1,761 flops, 2 of 756) | run 16, `make scan_check` |
| bench runs on the RTL and both netlists | pass | 12 of 12 on each | run 16, sign-off bench, gatesim |
| every bench run on the RTL, with the runs that only coverage and mutants take | pass | 16 of 16, and `coldstart` from 7 two-state starts | run 16, `make bench` |
| assertions on the asynchronous inputs' hold cuts | pass | 5 runs, and a status fetch at each `iso_en` edge | run 16, `make async_checks`, `make async_fetch_at_iso` |
| coverage | 90% of lines and branches | 99.3% and 98.5% | run 16, sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 (survivors listed in Verification, Coverage and mutants) | run 16, sign-off mutants |
| four-state simulations of the final netlist | pass | pass: no control output unknown after reset (ring, corereset and ringreset runs); with the domain off three times, outputs at their clamp values and the ring working, then batches matching the model | run 16, `make xcheck`, `make offcheck` |
| hand-off views | consistent | 9 views, every port in the LEF and both timing models, and the scan chain file | run 16, `make views`, `make scan_check` |
| timing models against flat timing at every signal port | model slack at most 1 ps above flat | fails: up to 1.92 ps above at the setup of 22 (SS) and 23 (FF) inputs, and at the setup of three asynchronous inputs whose bounds a model cannot carry; listed in `signoff/pending` | run 16, `make model_compare` |
| flat timing across a hierarchy | | does not apply: the block is one level | |

## Status

Release 1.0 is commit e0f0c06, tagged `v1.0`, described in the [Release notes](doc/release.rst). `signoff run signoff/hpe.toml --release` gave SIGNOFF PASS for `hpe` at that commit in 6,228 s, and before it at commit 5d2d31b in 5,763 s. Each time 30 checks passed (lock, rebuilt, size, placement, design, structure, grid, bench, coverage, equiv, crossings, macros, rtl, lvs, parasitics, electrical, slack, corners, power, gatesim, ir, drc, mutants, routing, exceptions, clocks, constrained, sdc, goals and record), and frozen, antenna, levels and faults were not applicable. Each run judged a copy of the build that `make signoff SIGNOFF_FLAGS=--record` had made from a clean clone of commit f1b78f8 with an empty build folder, and the record check found every figure within its bounds of `runs/signoff.csv`. Before them, the whole sign-off without the release bars had given SIGNOFF PASS on the same build at commit 6adf7d7 (5,608 s). The commits after f1b78f8 change no file that synthesis or the layout reads, and the commits after e0f0c06 change only documents.

The project's own checks of the `make signoff` recipe passed on the same build: every bench run on the RTL (23 runs), floorplan, scan plan, scan shift through all 18 chains with the scan hand-off file, clamps (719 of 719), SLVT share, clock report, hold cell report, the asynchronous input assertions with a status fetch at each `iso_en` edge, the BIST timer, the exceptions report, utilization, the hand-off views, and the four-state runs of the final netlist (`xcheck`, and `offcheck` with the domain off, which are the specification's two power-off checks with `make clamp_check`). CI (`.ci/run`) passed on a clean clone of commit e0f0c06 in 869 s.

One check is open, and it is the project's own: `make model_compare`, which compares the timing models with flat timing at every signal port, fails and is listed in `signoff/pending`. The models are up to 1.92 ps more optimistic than flat timing at the setup of 22 inputs at SS and 23 at FF, because their arcs do not follow the growth of a long input net's wire delay with the transition, and they cannot carry the bounds of `core_rst_n`, `pwr_good` and `ring_rst_n`, which ignore clock latency inside the block. The Integration notes, Timing models, give the top's remedy. No item of the sign-off command is open.

RTL freeze was declared at commit 218d20f. The one later change to rtl/ (commit 040be1d) has a failing run as its reason (run record "15 Timing exceptions on run 13's layout", finding 5). Figures that rest on the memories' typical-only views (macro timing, power, IR drop) are estimates. The sign-off adds `power.macro_mw` (4 mW) to each memory's own Liberty power, which is clock-pin energy of 3.8 to 7.6 mW at 1.35 GHz, so the memories count 106 mW in the drop analysis where the requirements take 80 mW. The Release notes list every known limit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, every bench run on the RTL (`make bench`), synthesis and the layout flow at full size through detailed routing and the change order, the early sign-off on the placed layout, equivalence of the final netlist, and the project's own floorplan, scan, clamp, SLVT, utilization, hand-off view, timing model, clock tree, hold cell and BIST timing checks (a dry run on a clean clone of commit e0f0c06 took 869 s). `make bench` runs the sixteen bench runs on the RTL in the simulator, the twelve that the sign-off's bench check takes and four more (Verification, Runs), `make finish` builds the layout to GDS (`build/hpe/finish.gds`), `make views` writes the hand-off views and the scan chain file into `build/hpe/views/` (Integration notes, Hand-off views and Scan test), `make model_compare` compares the timing models with flat timing (Integration notes, Timing models), `make signoff` runs the whole sign-off and the project's own checks (with `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`, and with `SIGNOFF_FLAGS=--release` it applies the release bars), `make clock_report` measures the clock trees and the spread of the port registers, `make hold_report` counts the hold cells by the paths they pad, `make exceptions_report` counts the endpoints of each timing exception, `make pictures` draws the layout pictures of the specification, `make cell_breakdown` counts the placed cells by unit and kind, `make bist_time` times the BIST in the bench's run (Integration notes, Memory BIST), `make async_checks` holds the asynchronous inputs' hold cuts to the bench's assertions (Verification, Asynchronous inputs), and `make scan_check`, `clamp_check`, `scan_plan_check`, `xcheck` and `offcheck` run the project's own netlist checks. `build/` may be a link to a scratch disk; every result is rebuilt from the committed files.

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Yosys, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

Runs that decided something are recorded in [runs/](runs/), with their figures in `runs/runs.csv`.
