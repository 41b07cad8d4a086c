# Bidarka-HPE hash-probe engine

The hash-probe engine of a last-level cache slice. It takes batches of 64-bit keys from the slice's mesh stop, hashes each key with a programmable 64x16 H3 matrix to a bucket in one of the slice's four banks, compares the seven keys of each bucket line at once, follows the bucket chain, and returns 64-bit match records packed eight to a line. Four probe lanes, one per bank, compare four lines a cycle. The block is built in ASAP7 for 1.35 GHz, with 20 SRAM macros, a switched supply (`VDD_SW`) and an always-on domain (`VDD_AO`) that holds the register ring, the configuration, the clamps and the power sequencer.

<img src="doc/placement.png" alt="placement of run 19, cells coloured by unit, with the spare groups marked" width="400"> <img src="doc/clock_tree.png" alt="clock trees of run 19, buffers and clock gates coloured by level, with the root, the clock gates and the memory clock buffers marked" width="400">

Placement of run 19 with each cell coloured by its unit and the 84 spare groups marked as squares (left), and its clock trees (right): buffers and clock gates coloured by their level from the clock port, the root at the port, clock gates as diamonds and the 28 memory clock buffers as rings (Specification, Floorplan, Spare cells and Clock tree; `make pictures`).

The specification is the [Interface specification](doc/interface.rst) (ports, formats, registers, resets) with the [Specification](doc/spec.rst) (units, pipeline, floorplan, clocking). The [Integration notes](doc/integration.rst) are for the top level, the [Design review](doc/design_review.rst) keeps the review table, [Verification](doc/verification.rst) describes the testbench and its runs, and the [Release notes](doc/release.rst) describe releases 1.0 and 1.1 and the layout of release 1.2.

## Targets and results

Figures come from run 19, the layout of release 1.2 at commit ccca780 (run record "19 Spare cells, revision register and capture mode"). Its whole sign-off, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of ccca780 with an empty build folder, passed every check that had reported when the session that ran it ended (see Status), so rows whose source is a check that had not reported give run 17 (release 1.1, commit 24aedeb) or run 16 (release 1.0, commit f1b78f8). The project's own reports ran on the working build of ccca780, whose synthesized netlist and final DEF equal the clean clone's byte for byte. Memory views are typical-only, so every figure that rests on them (macro timing, power, IR drop) is an estimate.

| target | limit | measured | run and source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +15.0 ps (func, bist), +87.8 ps (shift, capture) | run 19, sign-off slack |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +7.4 ps (FF), +18.0 ps (SS), every mode, capture included | run 19, sign-off slack |
| port budgets (bank 408/296 ps, commands and results 333 ps, ring 1.6 ns) | met | met in every mode | run 19, sign-off slack |
| port skew at SS (port registers against their mean) | 5% of the period, 37.04 ps | 11.2 ps about the mean of 2,847 core_clk port registers, ring_clk 3.0 ps, without derates; the sign-off's own figure was 17.1 ps in run 17 | run 19, `make clock_report`; run 17, sign-off clocks |
| throughput at the peak workload | >= 3.9 lines a cycle | 3.969 | run 19, sign-off bench `workload` |
| dependent request after its line | <= 6 cycles | 5 | run 19, sign-off bench `chain` |
| SLVT share | <= 28% of cells | 7.79% | run 19, `scripts/slvt_share.py` |
| static IR drop at the peak workload | <= 2.4% per rail (3% at 1.25 times peak) | VDD_SW 2.26%, VSS 2.07%, VDD_AO 0.16% | run 19, sign-off ir |
| power at the workload | at most 270.0 mW (release 1.2) | 266.3 mW from the sign-off's power table and its 80 mW for the memories, of which the spare cells take 0.3 uW | run 19, sign-off power |
| die outline | at most 53,500 um2 | 189.378 x 282.420 um, 53,484 um2 (unchanged since run 16) | run 17, sign-off goals |
| cells | about 124,000 placed (the plan's 78,000 was an estimate before synthesis; ceiling 156,000) | 117,013 placed standard cells, of which 2,268 spares (run 17: 114,762) | run 19, `scripts/utilization.py` |
| spare cells | every placed cell within 25 um of a group of its domain; 1% to 3% of the standard-cell area | 84 groups of 27 cells (8 always-on, 76 switched), reach 12.60 um (PD_AO) and 15.29 um (PD_SW), 279.2 um2 or 1.49% | run 19, `make spare_report` |
| floorplan | 1.5:1, 58% at the start | core 185.06 x 278.10 um (1.503), 57.83% placed at the start, 63.11% routed | run 19, `make check_floorplan`, `scripts/utilization.py` |
| clock trees, rising edge, without derates | core_clk latest at most 350 ps at SS (release 1.1) | core_clk 296.1 to 341.4 ps (skew 45.3) at SS, 176.8 to 213.1 ps at FF; ring_clk 218.0 to 240.4 ps at SS, 121.4 to 140.8 ps at FF | run 19, `make clock_report` |
| hold cells | at most 7,052, port buffers apart (release 1.1) | 6,421: 3,467 on input paths, 501 on scan paths, 2,453 between registers, and 2,858 port buffers counted apart | run 19, `make hold_report` |
| router DRC, antennas | none | 0, 0 | run 19, flow report |
| DRC and LVS | clean | pass (stock-block markers only); DRC on 111 of 551 windows | run 19, sign-off drc, lvs |
| equivalence of the final netlist with the RTL | proved | equivalent | run 19, sign-off equiv, rtl |
| clamps on nets leaving the switched domain | every one | 719 of 719 | run 19, `make clamp_check` |
| scan shift through every chain | every chain | 18 of 18 (16 chains of 1,760 or 1,761 flops, 2 of 756), 168 spare flops set apart | run 19, `make scan_check`, `make scan_plan_check` |
| bench runs on the RTL and both netlists | pass | 16 of 16 on the RTL, 24 of 24 on the netlists | run 19, sign-off bench, gatesim |
| `REVISION` register | read over the ring as the Interface specification gives | 0x0000_0000_0012_4850 at reset, after writes and with the domain off | run 19, sign-off bench `ring` and `power` |
| assertions on the asynchronous inputs' hold cuts | pass | 5 runs, and a status fetch at each `iso_en` edge | run 16, `make async_checks`, `make async_fetch_at_iso` |
| coverage | 90% of lines and branches | 99.3% and 98.5% | run 19, sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 (survivors listed in Verification, Coverage and mutants) | run 19, sign-off mutants |
| four-state simulations of the final netlist | pass | pass: no control output unknown after reset; with the domain off three times, outputs at their clamp values and the ring working, then batches matching the model | run 19, `make xcheck`, `make offcheck` |
| metal-only change | a scripted stage, qualified by a rehearsal | the rehearsal (metal revision 1, a gate rebuilt from spares, a register moved onto a spare flop) rerouted 13 nets and moved no cell; its equivalence, bench, scan and frozen checks are in run record 20 | run 20, `make rehearsal`, `make rehearsal_checks` |
| hand-off views | consistent | 9 views, every port in the LEF and both timing models, and the scan chain file, renewed from run 19 | run 19, `make views`, `make scan_check` |
| timing models against flat timing at every signal port | model slack at most 1 ps above flat | in run 17 within 1 ps at every synchronous signal port; in run 19 thirteen `cmd_data` inputs are up to 1.14 ps optimistic at setup (a miss of release 1.2, listed), besides the setup of `core_rst_n`, `pwr_good` and `ring_rst_n`, whose bounds a model cannot carry; listed in `signoff/pending` | run 19 and run 17, `make model_compare` |
| flat timing across a hierarchy | | does not apply: the block is one level | |

## Status

Release 1.2 is in progress and not yet declared. Its layout is run 19 (commit ccca780): spare cell groups over both domains, the `REVISION` register with a metal revision taken from tie cells, and the timed `capture` mode, with the metal-only change stage and its rehearsal (run 20) beside it (Release notes, Release 1.2). The whole sign-off of that layout, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of ccca780 with an empty build folder, ended with SIGNOFF FAIL after 27 passed checks (clocks with a port skew of 14.2 ps, constrained, exceptions and goals among them), with sdc failing only on `period/capture` and `uncertainty/capture`. No record was written, so `runs/signoff.csv` still holds release 1.1's record. The sdc items failed because the configuration of ccca780 had no clock entry for the `capture` mode, whose uncertainty the locked clocks (func, bist and shift) do not give, as the early sign-off of CI showed; commit 5297132 adds the entry, and the early sign-off of the placed layout then passed 39 of 39 sdc items. The layout does not depend on the configuration. The whole sign-off with `--record`, the release run with `--release` and the rehearsal's whole sign-off are the next work.

Closed for 1.2 on run 19, against the targets of the release: spare groups in both domains with every placed cell within 25 um of a group of its own domain (12.60 and 15.29 um) and 1.49% of the standard-cell area, counted apart in `make cell_breakdown`; `REVISION` read over the ring against the Interface specification; the `capture` mode timed at SS and FF (hold +7.4 ps at FF); setup +15.0 ps at SS against at least +10; 6,421 hold cells against at most 7,052; core_clk insertion 341.4 ps against at most 350; 266.3 mW against at most 270.0; 117,013 placed standard cells against at most 118,230 (run 17's 114,762 with the 2,268 spares and the register's logic, plus 1%).

Open for 1.2: the timing models of run 19 are up to 1.14 ps optimistic at the setup of thirteen `cmd_data` inputs (`make model_compare`, listed in `signoff/pending`), where release 1.2 asks for every synchronous signal port within 1 ps; the sign-off checks named above that had not reported on run 19, the release run, and the rehearsal's whole sign-off with `[frozen]` (run record 20 gives the checks that ran on it, with the equivalence check's pending rows for the moved register, which the check pairs by name). Release 1.1's open items below still apply. CI (`.ci/run`) passed on a clean clone of commit 5297132 with an empty HOME in 992 s; later commits change documents, run records and `signoff/pending` only.

Release 1.1 is commit 88ac33c, described in the [Release notes](doc/release.rst), Release 1.1. `signoff run signoff/hpe.toml --release` gave SIGNOFF PASS for `hpe` at that commit with 30 checks (frozen, antenna, levels and faults not applicable) and the record 20 of 20, in 4,422 s, on a copy of the build that `make signoff SIGNOFF_FLAGS=--record` had made from a clean clone of commit 24aedeb with an empty build folder (SIGNOFF PASS, 29 checks, record renewed). Commit 88ac33c differs from 24aedeb only in `runs/signoff.csv`, and the commits up to 1fa7210 change only documents and pictures. Release 1.1 is rebuilt from a clean checkout of 88ac33c with an empty build folder by `make signoff`. No repository tag marks either release.

Closed at 1.1: every target of release 1.1 (hold cells 6,528 against at most 7,052; 114,762 placed standard cells against at most 116,095; core_clk insertion at SS 337.4 ps against at most 350; setup +19.5 ps against at least +10; power 267.2 mW against at most 270.0, split by `make power_split`; timing models within 1 ps at every synchronous signal port), and every check of release 1.0. The project's own checks of the `make signoff` recipe passed on the same build, except `make model_compare`, as listed below.

Open at 1.1: `make model_compare` fails at `core_rst_n`, `pwr_good` and `ring_rst_n` only, whose bounds inside the block ignore clock latency, which no model arc carries; it is listed in `signoff/pending`, and the Integration notes, Timing models, give the top's remedy. Without the `BUFx2` drivers of the closure four `ring_in` bits miss hold at FF by up to 2.26 ps, so the top brings each input at least such a driver's delay. No item of the sign-off command is open. Release 1.1 changes the clock arcs of the timing models and the order of every scan chain: a top closed on the 1.0 views rebalances its clocks at this block and regenerates its scan patterns from the new chain file. CI (`.ci/run`) passed on a clean clone of the release commit 88ac33c with an empty HOME in 1,044 s, and on a clean clone of commit 2e0773c (documents only after 88ac33c) in 901 s.

Release 1.0 is commit e0f0c06 (the layout of run 16 at commit f1b78f8). It is rebuilt from a clean checkout of e0f0c06 with an empty build folder by `make signoff`, which gave SIGNOFF PASS with 30 checks there. The Release notes, Release 1.0, keep its figures and known limits.

RTL freeze was declared at commit 218d20f. The later changes to rtl/ are commit 040be1d, with a failing run as its reason (run record "15 Timing exceptions on run 13's layout", finding 5), and the `REVISION` register of release 1.2 (commit 8bf4901), a functional change that the release plan asks for (Design review, rows T4 and T5). Figures that rest on the memories' typical-only views (macro timing, power, IR drop) are estimates. The sign-off adds `power.macro_mw` (4 mW) to each memory's own Liberty power, so the memories count about 184 mW in the power and drop analysis where the requirements take 80 mW. The Release notes list every known limit.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, every bench run on the RTL (`make bench`), synthesis and the layout flow at full size through detailed routing and the change order, the early sign-off on the placed layout, equivalence of the final netlist, and the project's own floorplan, scan, clamp, SLVT, utilization, hand-off view, timing model, clock tree, hold cell and BIST timing checks (a dry run on a clean clone of commit e0f0c06 took 869 s). `make bench` runs the sixteen bench runs on the RTL in the simulator, the twelve that the sign-off's bench check takes and four more (Verification, Runs), `make finish` builds the layout to GDS (`build/hpe/finish.gds`), `make views` writes the hand-off views and the scan chain file into `build/hpe/views/` (Integration notes, Hand-off views and Scan test), `make model_compare` compares the timing models with flat timing (Integration notes, Timing models), `make signoff` runs the whole sign-off and the project's own checks (with `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`, and with `SIGNOFF_FLAGS=--release` it applies the release bars), `make clock_report` measures the clock trees and the spread of the port registers, `make hold_report` counts the hold cells by the paths they pad, `make exceptions_report` counts the endpoints of each timing exception, `make pictures` draws the layout pictures of the specification, `make cell_breakdown` counts the placed cells by unit and kind, `make bist_time` times the BIST in the bench's run (Integration notes, Memory BIST), `make async_checks` holds the asynchronous inputs' hold cuts to the bench's assertions (Verification, Asynchronous inputs), and `make scan_check`, `clamp_check`, `scan_plan_check`, `xcheck` and `offcheck` run the project's own netlist checks. `build/` may be a link to a scratch disk; every result is rebuilt from the committed files.

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Yosys, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

Runs that decided something are recorded in [runs/](runs/), with their figures in `runs/runs.csv`.
