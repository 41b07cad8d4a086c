# Bidarka-HPE hash-probe engine

The hash-probe engine of a last-level cache slice. It takes batches of 64-bit keys from the slice's mesh stop, hashes each key with a programmable 64x16 H3 matrix to a bucket in one of the slice's four banks, compares the seven keys of each bucket line at once, follows the bucket chain, and returns 64-bit match records packed eight to a line. Four probe lanes, one per bank, compare four lines a cycle. The block is built in ASAP7 for 1.35 GHz, with 20 SRAM macros, a switched supply (`VDD_SW`) and an always-on domain (`VDD_AO`) that holds the register ring, the configuration, the clamps and the power sequencer.

<img src="doc/placement.png" alt="placement of run 23, cells coloured by unit, with the spare groups marked" width="400"> <img src="doc/clock_tree.png" alt="clock trees of run 23, buffers and clock gates coloured by level, with the root, the clock gates and the memory clock buffers marked" width="400">

Placement of run 23, the layout of the BIST fix, with each cell coloured by its unit and the 84 spare groups marked as squares (left), and its clock trees (right): buffers and clock gates coloured by their level from the clock port, the root at the port, clock gates as diamonds and the 28 memory clock buffers as rings (Specification, Floorplan, Spare cells and Clock tree; `make pictures`).

The specification is the [Interface specification](doc/interface.rst) (ports, formats, registers, resets) with the [Specification](doc/spec.rst) (units, pipeline, floorplan, clocking). The [Integration notes](doc/integration.rst) are for the top level, the [Design review](doc/design_review.rst) keeps the review table, [Verification](doc/verification.rst) describes the testbench and its runs, and the [Release notes](doc/release.rst) describe releases 1.0, 1.1 and 1.2 and the changes after them.

## Targets and results

Figures come from run 23 (run record "23 BIST result at a core reset, and the isolation strategies"), the layout that follows release 1.2 with the BIST fix and base revision 0x13. The sign-off figures are from `make signoff SIGNOFF_FLAGS="--record -j 14"` on a clean clone of commit 32e3ab6 with an empty build folder, which rebuilt the layout of commit 23aaf9f byte for byte (the same final netlist and DEF) and gave the same figures as that commit's whole sign-off, with `make power_split` from the same run. The figures of the project's other checks are from those of the same recipe on a build of commit 755a63f, whose final netlist and DEF are again the same byte for byte. Memory views are typical-only, so every figure that rests on them (macro timing, power, IR drop) is an estimate.

| target | limit | measured | run and source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | setup slack >= 0 (+10 ps, release 1.2) | +35.8 ps (func, bist), +72.6 ps (shift, capture) | run 23, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +7.7 ps (FF), +20.6 ps (SS), every mode, capture included | run 23, sign-off slack |
| port budgets (bank 408/296 ps, commands and results 333 ps, ring 1.6 ns) | met | met in every mode | run 23, sign-off slack |
| port skew at SS (port registers against their mean) | 5% of the period, 37.04 ps | 16.7 ps about the mean of the core_clk port registers (sign-off); `make clock_report` gives the 2,845 core_clk port registers +13.2 and -20.3 ps about their mean and the 247 ring_clk ones +10.0 and -4.9 ps, without derates | run 23, sign-off clocks, `make clock_report` |
| throughput at the peak workload | >= 3.9 lines a cycle | 3.969 | run 23, sign-off bench `workload` |
| dependent request after its line | <= 6 cycles | 5 | run 23, sign-off bench `chain` |
| SLVT share | <= 28% of cells | 7.14% | run 23, `scripts/slvt_share.py` |
| static IR drop at the peak workload | <= 2.4% per rail (3% at 1.25 times peak) | VDD_SW 2.15%, VSS 2.10%, VDD_AO 0.12% | run 23, sign-off ir |
| power at the workload | at most 270.0 mW (release 1.2) | 266.4 mW from the sign-off's power table and its 80 mW for the memories; `make power_split` gives the clock tree 15.91, registers 43.56, logic 20.51, memories 103.73 and 80.00, leakage 2.73 mW, and 0.00 mW of internal and switching power to the spare cells | run 23, sign-off power, `make power_split` |
| die outline | at most 53,500 um2 | 189.378 x 282.420 um, 53,484 um2 (unchanged since run 16) | run 23, sign-off goals |
| cells | at most 118,230 placed standard cells (release 1.2) | 117,425 placed standard cells, of which 2,268 spares (run 21: 117,601) | run 23, `scripts/utilization.py` |
| spare cells | every placed cell within 25 um of a group of its domain; 1% to 3% of the standard-cell area | 84 groups of 27 cells (8 always-on, 76 switched), reach 12.60 um (PD_AO) and 15.29 um (PD_SW), 279.2 um2 or 1.49% | run 23, `make spare_report` |
| floorplan | 1.5:1, 58% at the start | core 185.06 x 278.10 um (1.503), 57.94% placed at the start, 63.02% routed | run 23, `make check_floorplan`, `scripts/utilization.py` |
| clock trees, rising edge, without derates | core_clk latest at most 350 ps at SS (release 1.1) | core_clk 293.2 to 343.0 ps (skew 49.8) at SS, 171.4 to 213.7 ps at FF; ring_clk 206.9 to 235.5 ps at SS, 117.5 to 137.5 ps at FF | run 23, `make clock_report` |
| hold cells | at most 7,052, port buffers apart (release 1.1) | 6,593: 4,097 on input paths, 440 on scan paths, 2,056 between registers, and 2,858 port buffers counted apart | run 23, `make hold_report` |
| router DRC, antennas | none | 0, 0 | run 23, flow report |
| DRC and LVS | clean | pass (stock-block markers only); DRC on 111 of 551 windows | run 23, sign-off drc, lvs |
| equivalence of the final netlist with the RTL | proved | equivalent | run 23, sign-off equiv, rtl |
| clamps on nets leaving the switched domain | every one, shown from the netlist and the UPF | 719 of 719, each named by exactly one of the UPF's two strategies, whose elements are disjoint, and each controlled by its strategy's isolation signal | run 23, `make clamp_check`; `make clamp_bad_inputs` in CI at c90ddb0 |
| scan shift through every chain | every chain | 18 of 18 (16 chains of 1,760 or 1,761 flops, 2 of 756), 168 spare flops set apart | run 23, `make scan_check`, `make scan_plan_check` |
| bench runs on the RTL and both netlists | pass | 16 of 16 on the RTL, 24 of 24 on the netlists in the sign-off; 17 runs and 7 cold starts on the RTL in `make bench` | run 23, sign-off bench, gatesim, `make bench` |
| BIST result at a core reset near the end of a march | done or aborted, never a value without either and without the error flag | `bistreset`: 71 resets 2 ns apart, 20 aborted and 51 done; on the RTL before the fix 3 read 0 without the error flag | run 23, `make bench` |
| `REVISION` register | read over the ring as the Interface specification gives | 0x0000_0000_0013_4850 at reset, after writes and with the domain off | run 23, sign-off bench and gatesim, `ring` and `power` |
| assertions on the asynchronous inputs' hold cuts | pass | 5 runs and a status fetch at each `iso_en` edge, 0 errors | run 23, `make async_checks`, `make async_fetch_at_iso` |
| coverage | 90% of lines and branches | 99.3% and 98.5% with the design's own bench, 99.4% and 98.9% with the five more runs | run 23, sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 (survivors listed in Verification, Coverage and mutants) | run 23, sign-off mutants |
| four-state simulations of the final netlist | pass | `make xcheck` passed (no control output unknown after reset in `ring`, `corereset` and `ringreset`); `make offcheck` passed: the domain off three times, each time 138,178 switched pins forced unknown and 28,694 state cells and 20 memories lost, no switched flop output known when the rail returned, the switched output ports at their clamp value in all 4,208 core cycles with `iso_en` high, 1,810 valid flits on the ring and 158 result lines after the power-ups matching the reference model | run 23, `make xcheck`, `make offcheck` |
| metal-only change | a scripted stage, qualified by a rehearsal | the stage runs on this layout's database in CI on its seven bad edit lists (`make eco_metal_bad_inputs`); the rehearsal that qualifies it was built on the layout of release 1.2 (run 22) and is not rebuilt on this layout | run 22 at 83cfea6; run 23 at 23aaf9f, `make eco_metal_bad_inputs` |
| hand-off views | consistent | 9 views, every port in the LEF and both timing models, the scan chain file and the UPF, renewed from run 23 | run 23, `make views`, `make scan_check` |
| timing models against flat timing at every signal port | model slack at most 1 ps above flat | every synchronous signal port within 1 ps (worst `cmd_data[162]`, +0.68 ps at SS and +0.71 ps at FF); the setup of `core_rst_n`, `pwr_good` and `ring_rst_n`, whose bounds a model cannot carry, is listed in `signoff/pending` | run 23, `make model_compare` |
| flat timing across a hierarchy | | does not apply: the block is one level | |

## Status

The block at commit 755a63f (run 23) is signed off. `make signoff SIGNOFF_FLAGS="--record -j 14"` on a clean clone of commit 32e3ab6 with an empty build folder rebuilt the layout of commit 23aaf9f byte for byte, gave SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not applicable) in 9,780 s and renewed `runs/signoff.csv`; its recipe's own checks passed until `make xcheck`, which that commit ran without the simulator's optimizer and which ran out of its 900 s budget (run record 23, Domain-off check). Commit 755a63f gives `make xcheck` its earlier command back and rebuilds the same layout byte for byte, and on that build every project check of the recipe passed, `make xcheck` and `make offcheck` among them, except `make model_compare`, which fails at the three asynchronous inputs only as listed in `signoff/pending`. It lays the block out again after two fixes to release 1.2, on new base layers (`REVISION` base revision 0x13): the always-on side takes a BIST result only while it sees the core ready, so a core reset near the end of a march no longer leaves `BIST_RESULT` at 0 without the error flag (Interface specification, BIST), and the UPF's two isolation strategies each apply to their own input ports of `u_ao` and name their own clamps, which the clamp check now holds them to (Specification, Power domains and clamps). No release has taken this layout, and `signoff run --release` has not been run on it. Commit 755a63f differs from 23aaf9f in documents, run records, pictures, `runs/signoff.csv`, the project's cell breakdown and power split scripts, and in running `make offcheck` without the simulator's optimizer (tools/README.rst, Netlist simulation); the later commits change documents, run records, `runs/signoff.csv` and the notes in tools/ only. The Release notes, Changes after release 1.2, list what changed.

Closed at 755a63f, against every target of release 1.2: setup +35.8 ps at SS in func and bist against at least +10; the `capture` mode timed (setup +72.6 ps, hold +7.7 ps at FF); 6,593 hold cells against at most 7,052; core_clk insertion 343.0 ps against at most 350, after the change order moved one packer register that placement had drawn 73 um from its clock gate's other registers onto another leaf (run record 23); 266.4 mW against at most 270.0; 117,425 placed standard cells against at most 118,230; spare groups in both domains within 25 um (12.60 and 15.29 um, 1.49% of the standard-cell area); `REVISION` read over the ring against the Interface specification; timing models within 1 ps at every synchronous signal port. Every check of release 1.1 still passes: hold in every mode, port skew, static drop 2.15%, 2.10% and 0.12% against 2.4%, SLVT 7.14%, 18 chains each within one domain and one clock, the die outline, the clamps (719 of 719, now against their strategies), the four-state checks after reset (`make xcheck`) and with the domain off (`make offcheck`), the views, bench throughput (3.969 lines a cycle) and chain latency (5 cycles).

Open: `make model_compare` fails at `core_rst_n`, `pwr_good` and `ring_rst_n` only (232.32, 139.25 and 147.58 ps at SS), whose bounds inside the block ignore clock latency, which no model arc carries; it is listed in `signoff/pending`, and the top times them flat (Integration notes, Timing models). Without the `BUFx2` drivers of the closure, 5 inputs miss hold at FF by up to 5.93 ps (`bank2_rsp_data[366]`, with `bank2_rsp_data[331]` and `bank3_req_ready`), and none at SS, so the top brings each input at least such a driver's delay. The models' optimism at the hold of `cmd_data` inputs with such a driver in both sessions of the comparison (up to 1.85 ps at SS on the layout of release 1.2) was not measured again on run 23, so the top keeps 2 ps of hold margin at `cmd_data` or times those inputs flat. The rehearsal of a metal-only change is built on the layout of release 1.2: its edit list names that layout's cells, so `make rehearsal` and `make rehearsal_checks` run at commit 83cfea6, outside `make ci` and `make signoff`, and no rehearsal has been built on run 23; its whole sign-off at 83cfea6 gave SIGNOFF OPEN with `equiv` and `rtl` open at the moved register (listed in `signoff/pending`). The UPF has been read by the project's own reader and clamp check only, since no tool here applies IEEE 1801 isolation. CI (`.ci/run`) passed on a clean clone of commit c90ddb0 with an empty HOME in 2,242 s; the later commits run `make offcheck` without the simulator's optimizer (tools/README.rst, Netlist simulation) and change documents, run records and `runs/signoff.csv`. No item of the sign-off command is open for `hpe`, and no 'tool:' row is listed.

Release 1.2 is commit 193e728 (the layout of run 21), described in the Release notes, Release 1.2. `make signoff SIGNOFF_FLAGS="--record -j 14"` on a clean clone of commit 0b6f413 gave SIGNOFF PASS with 29 checks, and `signoff run signoff/hpe.toml --release` on a copy of that build at commit 193e728 gave SIGNOFF PASS with 30 checks and the record 20 of 20. It is rebuilt from a clean checkout of 193e728 with an empty build folder by `make signoff`, and its rehearsal by `make rehearsal` at commit 83cfea6. Its open items are listed in the Release notes, Release 1.2.

Release 1.1 is commit 88ac33c (the layout of run 17), described in the Release notes, Release 1.1. `signoff run signoff/hpe.toml --release` gave SIGNOFF PASS at that commit with 30 checks and the record 20 of 20, on a copy of the build that `make signoff SIGNOFF_FLAGS=--record` had made from a clean clone of commit 24aedeb with an empty build folder. It is rebuilt from a clean checkout of 88ac33c with an empty build folder by `make signoff`. Its open items were the timing models at `core_rst_n`, `pwr_good` and `ring_rst_n` and the `ring_in` drivers that a top must bring (Release notes, Release 1.1).

Release 1.0 is commit e0f0c06 (the layout of run 16 at commit f1b78f8). It is rebuilt from a clean checkout of e0f0c06 with an empty build folder by `make signoff`, which gave SIGNOFF PASS with 30 checks there. The Release notes, Release 1.0, keep its figures and known limits. No repository tag marks any release.

RTL freeze was declared at commit 218d20f. The later changes to rtl/ are commit 040be1d, with a failing run as its reason (run record "15 Timing exceptions on run 13's layout", finding 5), the `REVISION` register of release 1.2 (commit 8bf4901), a functional change that the release plan asks for (Design review, rows T4 and T5), and the BIST fix (commit 434e662), with the bench's failing `bistreset` run as its reason, and the base revision 0x13 of its new base layers (commit 471fbf2) (run record 23). Figures that rest on the memories' typical-only views (macro timing, power, IR drop) are estimates. The sign-off adds `power.macro_mw` (4 mW) to each memory's own Liberty power, so the memories count about 184 mW in the power and drop analysis where the requirements take 80 mW. The Release notes list every known limit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, every bench run on the RTL (`make bench`), synthesis and the layout flow at full size through detailed routing and the change order, the early sign-off on the placed layout, equivalence of the final netlist, the project's own floorplan, scan, clamp, SLVT, utilization, spare cell, hand-off view, timing model, clock tree, hold cell, BIST timing and asynchronous input checks, and each of those checks and the metal-only change stage on bad inputs, the clamp check on UPF files whose strategies overlap or are swapped among them (CI on a clean clone of commit c90ddb0 with an empty HOME took 2,242 s). `make bench` runs the seventeen bench runs on the RTL in the simulator, the twelve that the sign-off's bench check takes and five more (Verification, Runs), and seven cold starts, `make finish` builds the layout to GDS (`build/hpe/finish.gds`), `make views` writes the hand-off views and the scan chain file into `build/hpe/views/` (Integration notes, Hand-off views and Scan test), `make model_compare` compares the timing models with flat timing (Integration notes, Timing models), `make signoff` runs the whole sign-off and the project's own checks (with `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`, and with `SIGNOFF_FLAGS=--release` it applies the release bars), `make clock_report` measures the clock trees and the spread of the port registers, `make hold_report` counts the hold cells by the paths they pad, `make exceptions_report` counts the endpoints of each timing exception, `make pictures` draws the layout pictures of the specification, `make cell_breakdown` counts the placed cells by unit and kind, `make spare_report` measures the spare groups, `make power_split` divides the sign-off's power by kind of cell, `make rehearsal` builds the rehearsal of a metal-only change from `eco/rehearsal` on the finished layout and `make rehearsal_checks` checks it (Integration notes, Metal-only changes); its edit list names cells of release 1.2's layout, so both run at commit 83cfea6, `make bist_time` times the BIST in the bench's run (Integration notes, Memory BIST), `make async_checks` holds the asynchronous inputs' hold cuts to the bench's assertions (Verification, Asynchronous inputs), `make upf` writes `upf/hpe.upf` from the clamps of the RTL, and `make scan_check`, `clamp_check`, `scan_plan_check`, `xcheck` and `offcheck` run the project's own netlist checks. `build/` may be a link to a scratch disk; every result is rebuilt from the committed files.

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Yosys, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

Runs that decided something are recorded in [runs/](runs/), with their figures in `runs/runs.csv`.
