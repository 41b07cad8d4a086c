# Bidarka-HPE hash-probe engine

The hash-probe engine of a last-level cache slice. It takes batches of 64-bit keys from the slice's mesh stop, hashes each key with a programmable 64x16 H3 matrix to a bucket in one of the slice's four banks, compares the seven keys of each bucket line at once, follows the bucket chain, and returns 64-bit match records packed eight to a line. Four probe lanes, one per bank, compare four lines a cycle. The block is built in ASAP7 for 1.35 GHz, with 20 SRAM macros, a switched supply (`VDD_SW`) and an always-on domain (`VDD_AO`) that holds the register ring, the configuration, the clamps and the power sequencer.

<img src="doc/placement.png" alt="placement of run 21, cells coloured by unit, with the spare groups marked" width="400"> <img src="doc/clock_tree.png" alt="clock trees of run 21, buffers and clock gates coloured by level, with the root, the clock gates and the memory clock buffers marked" width="400">

Placement of run 21, the layout of release 1.2, with each cell coloured by its unit and the 84 spare groups marked as squares (left), and its clock trees (right): buffers and clock gates coloured by their level from the clock port, the root at the port, clock gates as diamonds and the 28 memory clock buffers as rings (Specification, Floorplan, Spare cells and Clock tree; `make pictures`).

The specification is the [Interface specification](doc/interface.rst) (ports, formats, registers, resets) with the [Specification](doc/spec.rst) (units, pipeline, floorplan, clocking). The [Integration notes](doc/integration.rst) are for the top level, the [Design review](doc/design_review.rst) keeps the review table, [Verification](doc/verification.rst) describes the testbench and its runs, and the [Release notes](doc/release.rst) describe releases 1.0, 1.1 and 1.2.

## Targets and results

Figures come from run 21, the layout of release 1.2 (run record "21 Input buffers kept from repair"), and from run 22, its rehearsal. The sign-off figures are from the whole sign-off, `make signoff SIGNOFF_FLAGS="--record -j 14"` on a clean clone of commit 0b6f413 with an empty build folder, whose layout is that of commit bb020d0; the project's own reports ran on a copy of that build folder. Memory views are typical-only, so every figure that rests on them (macro timing, power, IR drop) is an estimate.

| target | limit | measured | run and source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +26.1 ps (func, bist), +86.8 ps (shift, capture) | run 21 at 0b6f413, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +7.5 ps (FF), +17.4 ps (SS), every mode, capture included | run 21 at 0b6f413, sign-off slack |
| port budgets (bank 408/296 ps, commands and results 333 ps, ring 1.6 ns) | met | met in every mode | run 21 at 0b6f413, sign-off slack |
| port skew at SS (port registers against their mean) | 5% of the period, 37.04 ps | 16.2 ps about the mean of 2,841 core_clk port registers, ring_clk 4.9 ps (sign-off); `make clock_report` gives the 2,842 core_clk port registers +7.5 and -19.4 ps about their mean and the 246 ring_clk ones +10.2 and -3.4 ps, without derates | run 21 at 0b6f413, sign-off clocks, `make clock_report` |
| throughput at the peak workload | >= 3.9 lines a cycle | 3.969 | run 21 at 0b6f413, sign-off bench `workload` |
| dependent request after its line | <= 6 cycles | 5 | run 21 at 0b6f413, sign-off bench `chain` |
| SLVT share | <= 28% of cells | 7.29% | run 21 at 0b6f413, `scripts/slvt_share.py` |
| static IR drop at the peak workload | <= 2.4% per rail (3% at 1.25 times peak) | VDD_SW 2.10%, VSS 2.18%, VDD_AO 0.12% | run 21 at 0b6f413, sign-off ir |
| power at the workload | at most 270.0 mW (release 1.2) | 265.6 mW from the sign-off's power table and its 80 mW for the memories; the spare cells take 0.00 mW of internal and switching power | run 21 at 0b6f413, sign-off power, `make power_split` |
| die outline | at most 53,500 um2 | 189.378 x 282.420 um, 53,484 um2 (unchanged since run 16) | run 21 at 0b6f413, sign-off goals |
| cells | about 124,000 placed (the plan's 78,000 was an estimate before synthesis; ceiling 156,000) | 117,601 placed standard cells, of which 2,268 spares (run 17: 114,762) | run 21 at 0b6f413, `scripts/utilization.py` |
| spare cells | every placed cell within 25 um of a group of its domain; 1% to 3% of the standard-cell area | 84 groups of 27 cells (8 always-on, 76 switched), reach 12.60 um (PD_AO) and 15.29 um (PD_SW), 279.2 um2 or 1.49% | run 21 at 0b6f413, `make spare_report` |
| floorplan | 1.5:1, 58% at the start | core 185.06 x 278.10 um (1.503), 57.83% placed at the start, 62.97% routed | run 21 at 0b6f413, `make check_floorplan`, `scripts/utilization.py` |
| clock trees, rising edge, without derates | core_clk latest at most 350 ps at SS (release 1.1) | core_clk 287.4 to 337.0 ps (skew 49.6) at SS, 170.3 to 203.8 ps at FF; ring_clk 205.6 to 231.7 ps at SS, 116.4 to 136.6 ps at FF | run 21 at 0b6f413, `make clock_report` |
| hold cells | at most 7,052, port buffers apart (release 1.1) | 6,871: 4,570 on input paths, 372 on scan paths, 1,929 between registers, and 2,858 port buffers counted apart | run 21 at 0b6f413, `make hold_report` |
| router DRC, antennas | none | 0, 0 | run 21 at 0b6f413, flow report |
| DRC and LVS | clean | pass (stock-block markers only); DRC on 111 of 551 windows | run 21 at 0b6f413, sign-off drc, lvs |
| equivalence of the final netlist with the RTL | proved | equivalent | run 21 at 0b6f413, sign-off equiv, rtl |
| clamps on nets leaving the switched domain | every one | 719 of 719 | run 21 at 0b6f413, `make clamp_check` |
| scan shift through every chain | every chain | 18 of 18 (16 chains of 1,760 or 1,761 flops, 2 of 756), 168 spare flops set apart | run 21 at 0b6f413, `make scan_check`, `make scan_plan_check` |
| bench runs on the RTL and both netlists | pass | 16 of 16 on the RTL, 24 of 24 on the netlists | run 21 at 0b6f413, sign-off bench, gatesim |
| `REVISION` register | read over the ring as the Interface specification gives | 0x0000_0000_0012_4850 at reset, after writes and with the domain off | run 21 at 0b6f413, sign-off bench and gatesim, `ring` and `power` |
| assertions on the asynchronous inputs' hold cuts | pass | 5 runs and a status fetch at each `iso_en` edge, 0 errors | run 21 at 0b6f413, `make async_checks`, `make async_fetch_at_iso` |
| coverage | 90% of lines and branches | 99.3% and 98.5% | run 21 at 0b6f413, sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 (survivors listed in Verification, Coverage and mutants) | run 21 at 0b6f413, sign-off mutants |
| four-state simulations of the final netlist | pass | pass: no control output unknown after reset; with the domain off three times, outputs at their clamp values and the ring working, then batches matching the model | run 21 at 0b6f413, `make xcheck`, `make offcheck` |
| metal-only change | a scripted stage, qualified by a rehearsal | the rehearsal on the layout of release 1.2 (metal revision 1, a gate rebuilt from spares, a register moved onto a spare flop) rerouted 13 nets in 7.7 s and moved no cell; `make rehearsal_checks` passed; the whole sign-off with `[frozen]` gave SIGNOFF OPEN, 28 checks passed, `frozen` among them, with `equiv` and `rtl` open because they pair registers by name (listed in `signoff/pending`) | run 22 at 83cfea6, `make rehearsal`, `make rehearsal_checks`, `signoff/hpe_rehearsal.toml` |
| hand-off views | consistent | 9 views, every port in the LEF and both timing models, and the scan chain file, renewed from run 21 | run 21 at 0b6f413, `make views`, `make scan_check` |
| timing models against flat timing at every signal port | model slack at most 1 ps above flat | every synchronous signal port within 1 ps (worst `cmd_data[38]`, +0.90 ps at SS and +0.93 ps at FF); the setup of `core_rst_n`, `pwr_good` and `ring_rst_n`, whose bounds a model cannot carry, is listed in `signoff/pending` | run 21 at 0b6f413, `make model_compare` |
| flat timing across a hierarchy | | does not apply: the block is one level | |

## Status

Release 1.2 is commit 193e728, described in the [Release notes](doc/release.rst), Release 1.2. Its layout is run 21 (the layout of commit bb020d0): spare cell groups over both domains, the `REVISION` register with a metal revision taken from tie cells, the timed `capture` mode, and each input's first buffer kept from repair, with the metal-only change stage qualified by a rehearsal (run 22). `make signoff SIGNOFF_FLAGS="--record -j 14"` on a clean clone of commit 0b6f413 with an empty build folder gave SIGNOFF PASS with 29 checks in 4,811 s and renewed `runs/signoff.csv`; `signoff run signoff/hpe.toml --release` on a copy of that build at commit 193e728 gave SIGNOFF PASS with 30 checks (frozen, antenna, levels and faults not applicable) and the record 20 of 20, in 5,451 s. Commit 193e728 differs from 0b6f413 only in `runs/signoff.csv` and in documents, and the commits after 193e728 change documents, run records and the rehearsal's rows of `signoff/pending` and `runs/signoff.csv` only. Release 1.2 is rebuilt from a clean checkout of 193e728 with an empty build folder by `make signoff`, and its rehearsal by `make rehearsal` there.

Closed at 1.2, against the targets of the release: spare groups in both domains with every placed cell within 25 um of a group of its own domain (12.60 and 15.29 um) and 1.49% of the standard-cell area, counted apart in `make cell_breakdown`; `REVISION` read over the ring against the Interface specification; the `capture` mode timed at SS and FF (setup +86.8 ps, hold +7.5 ps at FF); setup +26.1 ps at SS in func and bist against at least +10; 6,871 hold cells against at most 7,052; core_clk insertion 337.0 ps against at most 350; 265.6 mW against at most 270.0, split by `make power_split` with the spares in a row of their own; 117,601 placed standard cells against at most 118,230 (run 17's 114,762 with the 2,268 spares and the register's logic, plus 1%); timing models within 1 ps at every synchronous signal port; the metal-only change stage, scripted, with its rehearsal rebuilt on this layout (13 nets rerouted, no cell changed, `make rehearsal_checks` passed). Every check of release 1.1 still passes: hold +7.5 ps at FF and +17.4 ps at SS in every mode, port skew 16.2 ps against 37.04, static drop 2.10%, 2.18% and 0.12% against 2.4%, SLVT 7.29%, 18 chains each within one domain and one clock, the die outline (53,484 um2, unchanged since run 16), the clamps (719 of 719), both power-off checks, the views, bench throughput (3.969 lines a cycle) and chain latency (5 cycles).

Open at 1.2: `make model_compare` fails at `core_rst_n`, `pwr_good` and `ring_rst_n` only (230.25, 139.72 and 138.84 ps at SS), whose bounds inside the block ignore clock latency, which no model arc carries; it is listed in `signoff/pending`, and the top times them flat (Integration notes, Timing models). Without the `BUFx2` drivers of the closure, 22 `bank3_rsp` inputs miss hold at FF by up to 3.25 ps and `scan_in[6]` misses it at SS by 8.53 ps, so the top brings each input at least such a driver's delay. With such a driver in both sessions of the comparison, the models are up to 1.85 ps optimistic at the hold of `cmd_data` inputs at SS (39 over 1 ps) and 1.48 ps at FF (5 over 1 ps), a weakness that the comparison's ideal ramp does not show; the top keeps 2 ps of hold margin at `cmd_data` or times those inputs flat. The rehearsal does not pass its whole sign-off: `equiv` and `rtl` are open at the moved register, because both pair registers by name and its name stays on the retired flop, and are listed in `signoff/pending`; its whole sign-off at commit 83cfea6 gave SIGNOFF OPEN with 28 checks passed, `frozen` among them. CI (`.ci/run`) passed on a clean clone of commit 83cfea6 with an empty HOME in 1,255 s; the later commits change documents, run records and `runs/signoff.csv` (the rehearsal's figures, under `hpe_rehearsal`) only. No item of the sign-off command is open for `hpe`, and no 'tool:' row is listed.

Release 1.1 is commit 88ac33c (the layout of run 17), described in the Release notes, Release 1.1. `signoff run signoff/hpe.toml --release` gave SIGNOFF PASS at that commit with 30 checks and the record 20 of 20, on a copy of the build that `make signoff SIGNOFF_FLAGS=--record` had made from a clean clone of commit 24aedeb with an empty build folder. It is rebuilt from a clean checkout of 88ac33c with an empty build folder by `make signoff`. Its open items were the timing models at `core_rst_n`, `pwr_good` and `ring_rst_n` and the `ring_in` drivers that a top must bring (Release notes, Release 1.1).

Release 1.0 is commit e0f0c06 (the layout of run 16 at commit f1b78f8). It is rebuilt from a clean checkout of e0f0c06 with an empty build folder by `make signoff`, which gave SIGNOFF PASS with 30 checks there. The Release notes, Release 1.0, keep its figures and known limits. No repository tag marks any release.

RTL freeze was declared at commit 218d20f. The later changes to rtl/ are commit 040be1d, with a failing run as its reason (run record "15 Timing exceptions on run 13's layout", finding 5), and the `REVISION` register of release 1.2 (commit 8bf4901), a functional change that the release plan asks for (Design review, rows T4 and T5). Figures that rest on the memories' typical-only views (macro timing, power, IR drop) are estimates. The sign-off adds `power.macro_mw` (4 mW) to each memory's own Liberty power, so the memories count about 184 mW in the power and drop analysis where the requirements take 80 mW. The Release notes list every known limit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, every bench run on the RTL (`make bench`), synthesis and the layout flow at full size through detailed routing and the change order, the early sign-off on the placed layout, equivalence of the final netlist, the project's own floorplan, scan, clamp, SLVT, utilization, spare cell, hand-off view, timing model, clock tree, hold cell, BIST timing and asynchronous input checks, and each of those checks and the metal-only change stage on bad inputs (a dry run on a clean clone of commit efdb18e with an empty HOME took 1,143 s). `make bench` runs the sixteen bench runs on the RTL in the simulator, the twelve that the sign-off's bench check takes and four more (Verification, Runs), `make finish` builds the layout to GDS (`build/hpe/finish.gds`), `make views` writes the hand-off views and the scan chain file into `build/hpe/views/` (Integration notes, Hand-off views and Scan test), `make model_compare` compares the timing models with flat timing (Integration notes, Timing models), `make signoff` runs the whole sign-off and the project's own checks (with `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`, and with `SIGNOFF_FLAGS=--release` it applies the release bars), `make clock_report` measures the clock trees and the spread of the port registers, `make hold_report` counts the hold cells by the paths they pad, `make exceptions_report` counts the endpoints of each timing exception, `make pictures` draws the layout pictures of the specification, `make cell_breakdown` counts the placed cells by unit and kind, `make spare_report` measures the spare groups, `make power_split` divides the sign-off's power by kind of cell, `make rehearsal` builds the rehearsal of a metal-only change from `eco/rehearsal` on the finished layout and `make rehearsal_checks` checks it (Integration notes, Metal-only changes), `make bist_time` times the BIST in the bench's run (Integration notes, Memory BIST), `make async_checks` holds the asynchronous inputs' hold cuts to the bench's assertions (Verification, Asynchronous inputs), and `make scan_check`, `clamp_check`, `scan_plan_check`, `xcheck` and `offcheck` run the project's own netlist checks. `build/` may be a link to a scratch disk; every result is rebuilt from the committed files.

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Yosys, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

Runs that decided something are recorded in [runs/](runs/), with their figures in `runs/runs.csv`.
