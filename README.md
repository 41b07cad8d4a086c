# Bidarka-HPE hash-probe engine

The hash-probe engine of a last-level cache slice. It takes batches of 64-bit keys from the slice's mesh stop, hashes each key with a programmable 64x16 H3 matrix to a bucket in one of the slice's four banks, compares the seven keys of each bucket line at once, follows the bucket chain, and returns 64-bit match records packed eight to a line. Four probe lanes, one per bank, compare four lines a cycle. The block is built in ASAP7 for 1.35 GHz, with 20 SRAM macros, a switched supply (`VDD_SW`) and an always-on domain (`VDD_AO`) that holds the register ring, the configuration, the clamps and the power sequencer.

![placed and routed layout](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers, resets) and [doc/spec.rst](doc/spec.rst) (units, pipeline, floorplan, clocking); [doc/integration.rst](doc/integration.rst) has the integration notes and [doc/design_review.rst](doc/design_review.rst) the review table.

## Targets and results

Figures come from commit bb298f8: the layout of run 11 and the whole sign-off run on it (`signoff run signoff/hpe.toml`), unless a row names another run. Run 12 (commit a8fef6f) changed only the power grid, and its IR figures come from the sign-off's power and IR checks on that layout. Memory views are typical-only, so every figure that rests on them (macro timing, power, IR drop) is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty | setup slack >= 0 | +25.8 ps (func, shift, bist) | sign-off slack, run 11 |
| hold at SS and FF, 8 ps uncertainty | hold slack >= 0 | +4.3 ps | sign-off slack, run 11 |
| port budgets (bank 408/296 ps, commands and results 333 ps, ring 1.6 ns) | met | met in every mode | sign-off slack, run 11 |
| throughput at the peak workload | >= 3.9 lines a cycle | 3.969 | bench `workload` |
| random keys | recorded | 2.525 lines a cycle | bench `random` |
| dependent request after its line | <= 6 cycles | 5 | bench `chain` |
| SLVT share | <= 28% of cells | 5.79% | `scripts/slvt_share.py`, run 11 |
| static IR drop at the peak workload (267 mW) | <= 2.4% per rail | VDD_SW 3.01%, VSS 3.21%, VDD_AO 0.21% (open) | sign-off ir, run 12 (18.1% and 22.3% on run 11) |
| cells | about 78,000 placed (ceiling 156,000) | 92,543 synthesized, 119,724 placed | synthesis and run 11 |
| floorplan | 1.5:1, 58% at the start | core 185.06 x 278.10 um (1.503), 57.88%, 63.23% routed | run 11 |
| router DRC, antennas | none | 0, 0 | run 11 |
| DRC and LVS | clean | pass (stock-block markers only) | sign-off drc, lvs |
| equivalence of the final netlist with the RTL | proved | equivalent (37 s) | `make equiv` |
| clamps on nets leaving the switched domain | every one | 719 of 719 | `make clamp_check`, run 11 |
| scan shift through every chain | every chain | 18 of 18 (16 x 1,741 flops, 2 x 754) | `make scan_check`, run 11 |
| bench runs on the RTL and both netlists | pass | 12 of 12 (netlists with the runs as of run 11) | sign-off bench at 9dfbeba, gatesim at run 11 |
| coverage | 90% of lines and branches | 99.2% and 98.5% | sign-off coverage at 9dfbeba |
| mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants at 9dfbeba |
| four-state simulations of the final netlist | pass | pass: no control output unknown after reset; with the domain off, outputs at their clamp values and the ring working, then a batch matching the model | `make xcheck`, `make offcheck`, run 11 |
| flat timing across a hierarchy | | does not apply: the block is one level | |


## Status

Closed at run 11 (sign-off checks that passed there): design, bench, gatesim on both netlists, coverage, mutants, size, equivalence and the RTL check, placement, macros, grid, routing, DRC, LVS, power, corners, parasitics, electrical and slack in every mode at every corner; structure and crossings pass on the same layout with the configuration of commit 80ec520. The project's own floorplan, scan plan, scan shift, clamp, SLVT, four-state and flow checks pass, and CI runs the flow at full size through detailed routing.

Open, and listed in `signoff/pending`:

- Static IR drop on `VDD_SW` (3.01%) and `VSS` (3.21%) against 2.4% (run 12). The drop is spread over the mesh between the bump rows; M8 and M9 already carry the widest straps the rules allow, and the bump pattern is fixed.
- `runs/signoff.csv` is not recorded yet, so the sign-off's record check fails.
- The whole sign-off run on run 11 had not finished its timing audit (clock, SDC, constraint and exception checks), goals and faults when these figures were taken; the early sign-off on every placed layout passes the SDC, constraint and exception checks. Run 12's layout has had the flow's own timing and routing checks and the sign-off's power and IR checks only.

The design is not signed off. RTL freeze is declared at commit 218d20f, the last change to rtl/; later RTL changes need a reason from a report, a review or a failing test. Figures that rest on the memories' typical-only views (macro timing, power, IR drop) are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesis and the layout flow at full size through detailed routing, the early sign-off on the placed layout, and the project's own floorplan, scan and clamp checks. `make finish` builds the layout to GDS (`build/hpe/finish.gds`), `make views` writes the hand-off views into `build/hpe/views/` (doc/integration.rst, Hand-off views), `make signoff` runs the whole sign-off, and `make scan_check`, `clamp_check`, `scan_plan_check` run the project's own netlist checks. `build/` may be a link to a scratch disk; every result is rebuilt from the committed files.

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Yosys, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

Runs that decided something are recorded in [runs/](runs/), with their figures in `runs/runs.csv`.
