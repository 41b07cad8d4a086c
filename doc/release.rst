Release notes
=============

Changes after release 1.2
-------------------------

Commit 23aaf9f lays the block out again (run record "23 BIST result at a core reset, and the isolation strategies") after two faults of release 1.2 that change what the top receives. ``make signoff SIGNOFF_FLAGS="--record -j 14"`` on a clean clone of that commit with an empty build folder gave SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not applicable) in 9,965 s and renewed ``runs/signoff.csv``. ``make offcheck``, the four-state simulation with the domain off, did not finish within its budget there; run again alone, the simulator's optimizer stood still in it, and without the optimizer it passed on this layout (run record 23, Domain-off check). ``make signoff SIGNOFF_FLAGS="--record -j 14"`` on a clean clone of commit 32e3ab6 rebuilt the same layout byte for byte and gave SIGNOFF PASS with 29 checks in 9,780 s with the same figures, and renewed ``runs/signoff.csv``. On a build of commit 755a63f, the same layout again, every project check of the recipe passed, ``make offcheck`` among them, but ``make model_compare``, as listed in ``signoff/pending``. No release has taken this layout, and ``signoff run --release`` has not been run on it.

- RTL: the always-on side takes the BIST result only while it sees the core ready, and a test whose core it sees not ready before the handshake ends reads as aborted (Interface specification, BIST). Before, a core reset in the last ring cycle or two before the acknowledge was taken left ``BIST_RESULT`` at 0 without done, aborted or the error flag. ``REVISION`` has the base revision 0x13, since the fix is laid out on new base layers, and reads 0x0000_0000_0013_4850.
- Bench: the ``bistreset`` run (Verification, Runs), a fifth run of ``[[extra_bench]]``, which fails on the RTL before the fix, and ``REVISION_VALUE`` 0x0000_0000_0013_4850. No check was removed or weakened.
- UPF: ``make upf`` writes ``upf/hpe.upf`` from the RTL. Its two strategies apply only to their own input ports of ``u_ao`` and name their clamps with ``-instance``, so they no longer overlap on every output of ``PD_SW`` and nothing is inferred (Specification, Power domains and clamps). The clamp check holds each clamp to its strategy, and ``make clamp_bad_inputs`` runs it on eight bad UPF files in CI.
- Flow: the change order moves a register later than 350 ps at SS onto another leaf of its own tree and routes it before its repairs, and repairs slew and capacitance on the extracted wires. The hold report and the cell breakdown count every buffer on a port's net as a port buffer when none is a hold cell.
- Tools: ``make offcheck`` runs the simulator without its optimizer, which once stood still at one time step in the power run with the domain off and then ran on too slowly to finish within its budget (tools/README.rst, Netlist simulation; run record 23, Domain-off check).
- Views: renewed from run 23 with the UPF. The scan chain order and the clock arcs of the timing models change with the new placement; the port list is unchanged.
- Documents: rules for ports and registers in 21 places of the Interface specification, the Specification and the Integration notes, among them the throughput target of a smaller build, the bank latency up to which the peak rate holds, the release of the power-on reset and of the ring stop, and the clock ratios that the block takes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (run 21)
     - target of 1.2
     - run 23
   * - setup at SS, sign-off, func and bist
     - +26.1 ps
     - at least +10 ps
     - +35.8 ps
   * - setup at SS, shift and capture; hold at FF and SS
     - +86.8 ps; +7.5 and +17.4 ps
     - met
     - +72.6 ps; +7.7 and +20.6 ps
   * - hold cells, port buffers apart (``make hold_report``)
     - 6,871 (input 4,570, scan 372, register 1,929)
     - at most 7,052
     - 6,593 (input 4,097, scan 440, register 2,056), and 2,858 port buffers
   * - core_clk insertion at SS, latest register, rise (``make clock_report``)
     - 337.0 ps (287.4 to 337.0)
     - at most 350 ps
     - 343.0 ps (293.2 to 343.0)
   * - power at the workload, sign-off
     - 265.6 mW
     - at most 270.0 mW
     - 266.4 mW
   * - placed standard cells (``scripts/utilization.py``)
     - 117,601, of which 2,268 spares
     - at most 118,230
     - 117,425, of which 2,268 spares
   * - spare reach in PD_AO and PD_SW, spare area (``make spare_report``)
     - 12.60 and 15.29 um, 1.49%
     - within 25 um, 1% to 3%
     - 12.60 and 15.29 um, 1.49%
   * - timing models against flat timing, worst synchronous signal port (``make model_compare``)
     - +0.90 ps at SS, +0.93 ps at FF
     - within 1 ps
     - +0.68 ps at SS, +0.71 ps at FF (``cmd_data[162]``)
   * - static IR drop: VDD_SW, VSS, VDD_AO
     - 2.10%, 2.18%, 0.12%
     - at most 2.4%
     - 2.15%, 2.10%, 0.12%
   * - port skew, sign-off
     - 16.2 ps
     - at most 37.04 ps
     - 16.7 ps
   * - SLVT share
     - 7.29%
     - at most 28%
     - 7.14%
   * - mutants; coverage of lines and branches
     - 27 of 30, 18 of 20; 99.3% and 98.5%
     - 26 of 30, 14 of 20; 90%
     - 28 of 30, 18 of 20; 99.3% and 98.5%

What stays open: ``make model_compare`` fails at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` only, as in release 1.2. Without the ``BUFx2`` drivers of the closure, 5 inputs miss hold at FF by up to 5.93 ps (``bank2_rsp_data[366]``) and none at SS, where release 1.2 had 22 inputs up to 3.25 ps at FF and ``scan_in[6]`` by 8.53 ps at SS, so the rule for the top is unchanged. The models' hold optimism at ``cmd_data`` with such a driver in both sessions was not measured again. No rehearsal of a metal-only change has been built on this layout; the rehearsal of release 1.2 runs at commit 83cfea6. The UPF has been read by the project's own reader and clamp check only.

Release 1.2
-----------

Release 1.2 is commit 193e728. It prepares the block for a fix in metal alone and times scan capture. Its layout is that of run 21 (run record "21 Input buffers kept from repair"), built by ``make signoff SIGNOFF_FLAGS="--record -j 14"`` from a clean clone of commit 0b6f413 with an empty build folder, which gave SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not applicable) in 4,811 s and renewed ``runs/signoff.csv``. ``signoff run signoff/hpe.toml --release`` on a copy of that build at commit 193e728 gave SIGNOFF PASS with 30 checks (frozen, antenna, levels and faults not applicable) and the record 20 of 20, in 5,451 s. Commit 193e728 differs from 0b6f413 only in ``runs/signoff.csv`` and in documents, the later commits change documents, run records and the rehearsal's rows of ``signoff/pending`` and ``runs/signoff.csv`` only, and the layout of 0b6f413 is that of commit bb020d0: the commits between change documents, pictures, ``signoff/pending`` and the rehearsal's edit list only, and the synthesized netlist and final DEF of the two builds are the same byte for byte. Release 1.2 first took the layout of run 19 (commit ccca780), on which the timing models were up to 1.14 ps optimistic at the setup of thirteen ``cmd_data`` inputs; run 21 keeps each input's first buffer from repair and brings every synchronous signal port within 1 ps.

What changed:

- RTL: ``REVISION`` at ring address 0x19 in the always-on unit, with a block identifier, a base revision of 0x12 and a metal revision of four bits, each taken from a pair of tie cells (Interface specification, Registers). It is a functional change, made for this release's review (Design review, rows T4 and T5), after the RTL freeze of release 1.0.
- Bench: ``git diff 88ac33c -- tb/`` gives 19 lines added and one changed. Added: the constants ``REG_REVISION`` (0x19) and ``REVISION_VALUE`` (0x0000_0000_0012_4850, metal revision 0 in bits 27:24); in the ``ring`` run, reads of ``REVISION`` at reset and after each of two writes (a random value and the complement of the expected one), each write answered with the register's value and no error flag; in the ``power`` run, a read of ``REVISION`` with the domain off. Changed: the unmapped-address check reads 0x1A where it read 0x19. No check was removed or weakened.
- Layout: 84 groups of 27 spare cells (Specification, Spare cells), placed on a lattice planned from the floorplan after the timing-driven global placement and fixed; the two tie cells of each metal revision bit side by side; the scan scripts and checks set the spare flops and retired registers apart. Placement keeps each input's first buffer from repair as well as its pin net (run 21), so that the route stage no longer upsizes the command inputs' buffers and pushes them off their pins.
- Constraints: the ``capture`` mode (Integration notes, SDC modes and Scan test), timed at SS and FF in the whole sign-off, with the reset crossings of ``core_rst_n`` and ``ring_rst_n`` named in it. Each capture cycle pulses one clock port only, which is why the hold cut between the domains stays in capture.
- Metal-only change stage: ``flow/eco_metal.tcl`` applies an edit list to a release's routed database with wires alone, and ``make rehearsal`` rebuilds the rehearsal of ``eco/rehearsal`` (Integration notes, Metal-only changes).
- Views: renewed from the layout of run 21 by ``make views``. The order of the scan chains changed with the new placement, so a top takes its patterns from the new ``hpe.scan``; the clock arcs of the timing models change by a few picoseconds (Integration notes, Timing models). The port list is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - figure
     - release 1.1 (run 17)
     - target of 1.2
     - release 1.2 (run 21)
   * - spare cell groups (``make spare_report``)
     - none
     - in both domains, every placed cell within 25 um of a group of its own domain
     - 84 groups of 27 cells (8 in PD_AO, 76 in PD_SW), reach 12.60 um in PD_AO and 15.29 um in PD_SW
   * - spare cell area (``make spare_report``, ``make cell_breakdown``)
     - 0
     - 1% to 3% of the standard-cell area, counted apart
     - 279.2 um2, 1.49% of 18,693.5 um2; 2,268 cells in a row of their own
   * - ``REVISION`` register (sign-off bench and gatesim)
     - none
     - read over the ring, metal revision bits from tie cells
     - 0x0000_0000_0012_4850, read in the ``ring`` and ``power`` runs on the RTL and both netlists; four bits, each a TIELO cell with a TIEHI cell beside it
   * - metal-only change stage
     - none
     - scripted and qualified by a rehearsal that passes the whole sign-off with ``[frozen]``
     - ``flow/eco_metal.tcl``; the rehearsal on this layout is run 22: 13 nets rerouted in 7.7 s, no cell changed; ``make rehearsal_checks`` passed; its whole sign-off with ``[frozen]`` gave SIGNOFF OPEN, 28 checks passed, with ``equiv`` and ``rtl`` open on the moved register (listed in ``signoff/pending``)
   * - scan capture mode (sign-off slack)
     - not timed
     - timed at SS and FF, setup and hold, in the whole sign-off
     - setup +86.8 ps at SS, hold +7.5 ps at FF and +17.4 ps at SS
   * - setup at SS, sign-off, func and bist
     - +19.5 ps
     - at least +10 ps
     - +26.1 ps
   * - hold cells, port buffers apart (``make hold_report``)
     - 6,528
     - at most 7,052
     - 6,871 (input 4,570, scan 372, register 1,929), and 2,858 port buffers
   * - core_clk insertion at SS, latest register, rise (``make clock_report``)
     - 337.4 ps
     - at most 350 ps
     - 337.0 ps (287.4 to 337.0)
   * - power at the workload, sign-off
     - 267.2 mW
     - at most 270.0 mW, spares in the split
     - 265.6 mW from the sign-off's power table with its 80 mW for the memories; the spare cells take 0.00 mW of internal and switching power, their leakage counted in the leakage row (``make power_split``)
   * - placed standard cells (``scripts/utilization.py``)
     - 114,762
     - at most 118,230 (run 17's, the 2,268 spares and the register's logic, plus 1%)
     - 117,601, of which 2,268 spares

Every figure of run 21 above comes from that sign-off or from the project's own reports on the same build. Hold slack is +7.5 ps at FF and +17.4 ps at SS in every mode, ``capture`` included; the port skew is 16.2 ps at SS against 37.04 ps; the static drop 2.10% on ``VDD_SW``, 2.18% on ``VSS`` and 0.12% on ``VDD_AO`` against 2.4%; the SLVT share 7.29%; the die outline 189.378 x 282.420 um, unchanged; the bench 16 of 16 on the RTL and 24 of 24 on the netlists, with 3.969 lines a cycle and a chain step of 5 cycles; mutants 27 of 30 and 18 of 20; coverage 99.3% of lines and 98.5% of branches. The timing models agree with flat timing within 1 ps at every synchronous signal port (worst ``cmd_data[38]``, +0.90 ps at SS and +0.93 ps at FF, ``make model_compare``). ``make power_split`` divides the 265.6 mW into the clock tree 15.56 mW, registers 43.49, logic 20.23 (hold cells 0.92 and port buffers 2.17 of it), spare cells 0.00, memories 103.62 from Liberty and 80.00 added by the sign-off, and leakage 2.74. The register-path hold cells, which rose from 2,152 in run 16 to 3,063 in run 17 (run record 19 gives the cause read from the paths: the gated branches' skew after the clock gates' move, and the scan order), fall to 1,929. The project's own checks of the ``make signoff`` recipe on the same build: ``make power_split`` (265.642 mW, equal to the sign-off's figure), ``make bench`` (23 of 23 runs), ``make check_floorplan`` (57.83% at the start), ``make scan_plan_check`` (18 chains, 168 spare flops set apart), ``make scan_check`` (18 chains, 5,347 shifts), ``make clamp_check`` (719 of 719), ``scripts/slvt_share.py`` (7.29%), ``make spare_report``, ``make xcheck`` (``ring``, ``corereset``, ``ringreset``), ``make offcheck`` (the domain off three times, 28,694 state cells and 20 memories lost each time), ``make clock_report``, ``make async_checks`` and ``make async_fetch_at_iso`` (0 errors), ``make bist_time`` (a march keeps ``cmd_ready`` low for 2,577 core cycles), ``make exceptions_report`` (21 exceptions, each matching endpoints), ``scripts/utilization.py`` (62.97%) and ``make views`` (9 views) passed; ``make model_compare`` failed at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` only (230.25, 139.72 and 138.84 ps at SS), as listed in ``signoff/pending``.

The rehearsal on this layout (run record "22 Rehearsal on the layout of release 1.2", never released) sets metal revision bit 0, rebuilds the ``OR2`` gate ``_106532_`` from a ``NOR2`` and an inverter of its nearest spare group, 5.8 um away, and moves ``hashed_key[10]`` of hash lane 1 onto the spare scan flop ``spare_sw_47_sdfh_0``, 1.4 um away, on the register's own clock leaf and in its place on chain. Its edit list was written again for this layout's names (commit b765379). ``make rehearsal`` rerouted the 13 touched nets in 7.7 s, of which 0.7 s in the global router, with no cell added, moved, resized or removed and no other net rewired; the block's worst slack in the stage's report stayed at 21.6, 167.8, 17.3 and 7.5 ps (setup at SS and FF, hold at SS and FF), and the rebuilt gate's path lost 58.7 ps of its 418.3 ps of setup at SS. ``make rehearsal_checks`` passed: no negative slack and no router violation, equivalence of the changed netlist with the patched RTL (on a copy in which the spare and the retired register swap names), the patched bench's ``ring``, ``workload``, ``corereset`` and ``ringreset`` runs on the changed netlist, scan shift through its 18 chains, and the stage on its seven bad edit lists. Its whole sign-off, ``signoff run signoff/hpe_rehearsal.toml --record`` at commit 83cfea6, ended in 4,962 s with SIGNOFF OPEN: 28 checks passed, ``frozen`` among them (base layers, pins and outline unchanged, 0 cells added, removed, resized or moved, 13 nets rerouted), slack with +26.0 ps of setup at SS and +7.5 ps of hold at FF, power 265.6 mW and the patched bench 16 of 16; ``equiv`` and ``rtl`` stay open on the four items that ``signoff/pending`` lists, because both checks pair registers by name and the moved register's name stays on the retired flop, while ``rehearsal_equiv`` proves the function with the two names swapped.

What stays open: ``make model_compare`` fails at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` only (230.25, 139.72 and 138.84 ps at SS; 148.39, 88.73 and 88.15 ps at FF), whose bounds inside the block ignore clock latency, which a model cannot carry; the top times them flat with ``hpe.v`` and ``hpe.spef`` (Integration notes, Timing models). Without the ``BUFx2`` drivers of the closure, 22 ``bank3_rsp`` inputs miss hold at FF by up to 3.25 ps and ``scan_in[6]`` misses it at SS by 8.53 ps, where release 1.1 had four ``ring_in`` bits up to 2.26 ps at FF: the first buffers are now kept from repair, so the padding behind them counts on the driver's delay, and the top must bring each input at least such a driver's delay. With a ``BUFx2`` driver in both sessions of the comparison, the models are up to 1.85 ps optimistic at the hold of ``cmd_data`` inputs at SS (39 over 1 ps) and 1.48 ps at FF (5 over 1 ps), a weakness that the comparison's ideal ramp does not show; the top keeps 2 ps of hold margin at ``cmd_data`` or times those inputs flat. The rehearsal does not pass its whole sign-off: ``equiv`` and ``rtl`` are open at the moved register, as above, and listed in ``signoff/pending``. The known limits of release 1.0 below still apply, except those that release 1.1 removed.

Release 1.1
-----------

Release 1.1 is commit 88ac33c. It changes the flow only: the RTL and the bench are those of release 1.0, and the synthesized netlist is the same, byte for byte. Its layout is that of run 17 (run record "17 Clock tree and hold recovery"), built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 24aedeb with an empty build folder, which gave SIGNOFF PASS with 29 checks and renewed ``runs/signoff.csv``. ``signoff run signoff/hpe.toml --release`` on a copy of that build at commit 88ac33c gave SIGNOFF PASS with 30 checks (frozen, antenna, levels and faults not applicable) and the record 20 of 20, in 4,422 s. Commit 88ac33c differs from 24aedeb only in ``runs/signoff.csv``; the commits after 88ac33c up to 1fa7210 change only documents and pictures, and release 1.2 begins with commit 8bf4901.

What changed in the flow:

- The core_clk and ring_clk trees are built from SLVT buffers, the memory clock buffers are SLVT, the clock wires lie on M5 to M7, the leaves aim at a slew of 62.5 ps at SS, and each clock gate is moved to the middle of its registers before the tree is built (Specification, Clock tree).
- The scan chains are ordered again behind the clock tree, so that neighbours share a clock net (28,659 of 29,659 pairs). Chain counts, domains, clocks and lengths are unchanged; the order of every chain has changed.
- Each synchronous input's first buffer is placed at its pin and its pin net is kept from repair.
- ``make hold_report`` and ``make cell_breakdown`` count the first buffer of each port as a port buffer whatever its master; ``make power_split`` divides the sign-off's power; ``make pictures`` draws the clock trees.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0 (run 16)
     - target of 1.1
     - release 1.1 (run 17)
   * - hold cells, port buffers counted apart (``make hold_report``)
     - 14,105 (recount)
     - at most 7,052
     - 6,528 (input 3,122, scan 343, register 3,063), and 2,857 port buffers
   * - placed standard cells (``scripts/utilization.py``)
     - 123,672
     - at most 116,095
     - 114,762
   * - core_clk insertion at SS, latest register, rise (``make clock_report``)
     - 513.3 ps
     - at most 350 ps
     - 337.4 ps (291.99 to 337.40)
   * - setup slack at SS, sign-off, func and bist
     - +1.2 ps
     - at least +10 ps
     - +19.5 ps
   * - power at the workload, sign-off
     - 270.0 mW
     - no higher, and split
     - 267.2 mW: clock tree 15.33, registers 43.98, logic 21.37, memories 103.82 and 80.00 added by the sign-off, leakage 2.74 (``make power_split``)
   * - timing models against flat timing, synchronous signal ports (``make model_compare``)
     - up to 1.92 ps optimistic
     - within 1 ps at every one
     - within 1 ps at every one

Every figure of run 17 above comes from the clean-clone build of commit 24aedeb. Hold slack is +7.2 ps at FF and +18.0 ps at SS, port skew 17.1 ps at SS against 37.04 ps, the static drop 2.26% on ``VDD_SW``, 2.22% on ``VSS`` and 0.15% on ``VDD_AO``, the SLVT share 7.19%, and the die outline unchanged. The project's own checks of the ``make signoff`` recipe passed on that build: the bench (23 runs), floorplan, scan plan, scan shift through all 18 chains with the new scan hand-off file, clamps (719 of 719), SLVT share, ``xcheck`` and ``offcheck``, clock and hold reports, the asynchronous input assertions, the BIST timer, the exceptions report, utilization and the hand-off views.

Hand-off of the changed tree: the timing models of 1.1 carry new clock arcs. The core_clk insertion delay at SS falls from 455.1 to 513.3 ps to 292.0 to 337.4 ps, and at FF from 241.8 to 284.2 ps to 173.4 to 207.7 ps; ring_clk at SS falls from 342.8 to 373.9 ps to 204.1 to 229.2 ps. A top closed on the 1.0 views must rebalance core_clk and ring_clk at this block from the 1.1 views. The order of every scan chain has changed, so the top must regenerate its scan patterns from the new ``hpe.scan`` of ``make views``; the chain count (18), lengths (1,760 or 1,761 and 756), ports, clocks and domains are unchanged.

What stays open: ``make model_compare`` fails at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` only (246, 144 and 144 ps at SS; 165, 91 and 90 ps at FF), whose bounds inside the block ignore clock latency, which a model cannot carry; the top times them flat with ``hpe.v`` and ``hpe.spef`` (Integration notes, Timing models). Without the ``BUFx2`` drivers of the closure, four ``ring_in`` bits miss hold at FF by up to 2.26 ps, so the top must bring each input at least such a driver's delay. The known limits of release 1.0 below still apply, except those on setup margin and on the model optimism at the synchronous inputs, which 1.1 removes.

Release 1.0
-----------

Release 1.0 of the hash-probe engine is commit e0f0c06 (no tag of it is in the repository). It holds the RTL, the testbench, the constraints of the ``func``, ``shift`` and ``bist`` modes, the UPF, the synthesis and layout scripts and the sign-off configuration from which ``make`` rebuilds the signed-off block and its hand-off views. The layout is that of run 16 (commit f1b78f8). The commits after f1b78f8 change only documents, the sign-off's list of open items and the targets that check the views, none of which the synthesis or the layout reads, so the layout, netlists and views built at the release commit are those of run 16.

Sign-off
~~~~~~~~

``signoff run signoff/hpe.toml --release`` gave SIGNOFF PASS for ``hpe`` at commit 5d2d31b, with 30 checks passed and frozen, antenna, levels and faults not applicable, in 5,763 s. It judged a copy of the build that ``make signoff`` had made from a clean clone of commit f1b78f8 with an empty build folder. At a release the coverage and mutant checks count only the twelve runs of the design's own bench, and they gave 99.26% of lines and 98.46% of branches, and 27 of 30 and 18 of 20 mutants (90% each, where the bars are 85% and 70%). The record check found every figure within its bounds of ``runs/signoff.csv`` (20 of 20). The release commit differs from commit 5d2d31b in documents, in the targets that compare the timing models with flat timing, and in the one row of ``signoff/pending`` that lists that comparison. The same release run at the release commit, e0f0c06, on another copy of that build, gave SIGNOFF PASS with the same 30 checks in 6,228 s, and its record check passed 20 of 20.

The whole sign-off had passed before, at commit 6adf7d7 on the build that ``make signoff SIGNOFF_FLAGS=--record`` made from a clean clone of commit f1b78f8 with an empty build folder (run record "16 Fetch judgement in the always-on unit, setup in the change order, frozen outline"). It gave SIGNOFF PASS in 5,608 s, with 30 checks passed, and frozen, antenna, levels and faults not applicable. That clone rebuilt the same synthesized netlist, DEF of every stage, final netlist and parasitics as the working build, byte for byte. ``signoff/pending`` holds no item of the sign-off command. It lists one of the project's own checks, ``make model_compare``, which compares the timing models with flat timing and finds them up to 1.92 ps optimistic at the setup of 23 inputs (Integration notes, Timing models).

The project's own checks passed on the same build. They are the two power-off checks of the specification on the final netlist and UPF, ``make offcheck`` (four-state simulation with the domain off three times, outputs at their clamp values and the ring working, then probe batches that match the reference model) and ``make clamp_check`` (719 of 719 nets that leave the switched domain pass a clamp), and also ``make xcheck``, scan shift through all 18 chains, the floorplan and scan plan checks, the SLVT share, utilization, the clock and hold cell reports, the asynchronous input assertions, the BIST timer, the exceptions report and the hand-off views. The comparison of the timing models with flat timing (``make model_compare``) was added after that run and ran on a copy of the same build, where it fails as listed below.

Figures
~~~~~~~

Every figure is from run 16 and its whole sign-off unless the table names another source. Memory views are typical-only, so the figures that rest on them (macro timing, power and IR drop) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - target
     - limit
     - result
     - source
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty
     - slack at least 0
     - +1.2 ps (``func``, ``bist``), +62.8 ps (``shift``)
     - sign-off slack
   * - hold at SS and FF, 8 ps uncertainty
     - slack at least 0
     - +9.0 ps (FF), +21.2 ps (SS)
     - sign-off slack
   * - port budgets (bank 408 and 296 ps, commands and results 333 ps, ring 1.6 ns)
     - met
     - met in every mode
     - sign-off slack
   * - port skew of the port registers at SS
     - 37.04 ps
     - 8.56 ps (``core_clk``, 2,843 registers), 4.7 ps (``ring_clk``)
     - sign-off clocks
   * - lines a cycle at the peak workload
     - at least 3.9
     - 3.969
     - bench run ``workload``
   * - lines a cycle on random keys
     - recorded
     - 2.525
     - bench run ``random``
   * - dependent bucket request after its line
     - at most 6 cycles
     - 5 cycles
     - bench run ``chain``
   * - SLVT share
     - at most 28% of cells
     - 5.48%
     - ``scripts/slvt_share.py``
   * - static IR drop at the peak workload (3% at 1.25 times peak)
     - 2.4% a rail
     - ``VDD_SW`` 2.26%, ``VSS`` 2.08%, ``VDD_AO`` 0.16% at 270.0 mW
     - sign-off ir
   * - die outline
     - at most 53,500 um2
     - 189.378 x 282.420 um, 53,484 um2
     - sign-off goals
   * - floorplan
     - 1.5 to 1, 58% at the start
     - 1.503 to 1, 57.98% placed, 63.81% routed
     - ``make check_floorplan``, ``scripts/utilization.py``
   * - cells
     - about 124,000 placed (Specification, Sizing)
     - 93,551 synthesized, 123,672 placed
     - synthesis, ``scripts/utilization.py``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - pass
     - sign-off drc, lvs
   * - equivalence of the final netlist with the RTL
     - proved
     - equivalent
     - sign-off equiv
   * - bench on the RTL and both netlists
     - every run passes
     - 12 of 12 on each
     - sign-off bench, gatesim
   * - coverage
     - 90% of lines and branches
     - 99.3% and 98.5%
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 18 of 20
     - sign-off mutants
   * - clamps on nets leaving the switched domain
     - every net
     - 719 of 719
     - ``make clamp_check``
   * - four-state simulation with the domain off
     - clamp values, ring working, batch matches the model
     - pass
     - ``make offcheck``
   * - scan shift
     - every chain
     - 18 of 18
     - ``make scan_check``
   * - timing models against flat timing, every signal port
     - model slack at most 1 ps above flat slack
     - up to 1.92 ps above at the setup of 23 inputs, and at three asynchronous inputs (listed miss)
     - ``make model_compare``

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views into ``build/hpe/views/`` from the finished database of the layout and checks them against each other (Integration notes, Hand-off views). They are the GDS, the final netlist with the macros, clamps, taps and fillers as instances, the UPF, the abstract (LEF), a timing model of the ``func`` mode at SS and one at FF, each written in a session that loads only its own corner, the parasitics, the constraints as the block was closed, and the scan chain file (Integration notes, Scan hand-off file). One parasitics file serves both corners, because the kit's extraction rules describe a single corner. The BIST sequence and its times are given in the Integration notes, Memory BIST. No view is committed.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout with an empty build folder, ``make signoff`` synthesizes the RTL, builds the layout to GDS through the change order stage, runs the whole sign-off and then the project's own checks. On this machine it took about 2 h 20 min for run 16: about 8 minutes to the GDS with 8 threads, 6,640 s for the sign-off command, most of it the timing audit of the three modes, and about 18 minutes for the own checks. ``make signoff SIGNOFF_FLAGS=--release`` runs the whole sign-off with its release bars. The test command of CI, ``make ci``, takes about 15 minutes.

Known limits
~~~~~~~~~~~~

- The memories have typical views only. Their timing at SS and FF, the power and the IR drop rest on them and are estimates. The constraints derate their cell delays by 10% at both corners (Specification, Memories).
- Setup at SS holds by 1.2 ps in the sign-off, against 4.0 ps in the flow's own extraction, so a change to the layout must be signed off again in full.
- The power analysis counts each memory's Liberty clock-pin energy (3.8 to 7.6 mW at 1.35 GHz) and the specification's 4 mW a macro on top of it, 106 mW for the 20 memories against the specification's 80 mW. The drop passes with this overstatement, so nothing is open for it.
- Random keys give 2.525 lines a cycle, against 3.969 at the peak workload, because keys spread at random over the banks cannot keep every bank busy every cycle (Specification, Pipeline).
- At a cold start, ``pwr_good`` must be low through the first ring reset (Integration notes, Power sequence). If it is high, the configuration, ``POWER`` and the sequencer keep their power-up state, and a power cycle with a ring reset brings the block to its reset state.
- Five mutants survive: three in ``hpe_cfg_shadow`` and ``hpe_packer`` and two in ``hpe_ao``. Each changes only a latency that the specification leaves free, or a value that no allowed input can reach (Verification, Coverage and mutants).
- The zero minimum input delays of the block are met only with a driver like ``BUFx2`` at each input (Integration notes, Timing models).
- The four extra bench runs (``commit``, ``coldstart``, ``isolate``, ``resethold``) and ``phases`` run on the RTL only, not on the netlists.
- The timing models are more optimistic than flat timing by over 1 ps at the setup of 22 inputs at SS and 23 at FF (``cmd_data`` bits and ``scan_in[2]``, at most 1.92 ps with a 20 ps transition), because their arcs do not follow the growth of a long input net's wire delay with the transition. The bounds of ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` inside the block ignore clock latency and cannot be carried by a model. The top keeps a setup margin at those inputs or times the block flat with its netlist and parasitics (Integration notes, Timing models). ``make model_compare`` fails on these ports and is listed in ``signoff/pending``.
