22 Rehearsal on the layout of release 1.2
=========================================

Run 20 qualified the metal-only change stage, ``flow/eco_metal.tcl``, on the layout of
run 19. Release 1.2 has the layout of run 21, whose repair and scan order differ, so the
rehearsal's edit list was written again for it (commit b765379) and the rehearsal was
rebuilt and judged on it. The rehearsal is never released.

The base is the routed database of run 21, from ``make signoff SIGNOFF_FLAGS="--record -j 14"``
on a clean clone of commit 0b6f413 with an empty build folder (the layout of commit bb020d0:
117,601 standard cells, 84 spare groups). ``make rehearsal`` and ``make rehearsal_checks``
ran at commit 0b6f413 on a copy of that build folder, and the rehearsal's whole sign-off at
commit 83cfea6 on the same build.

The change
----------

The same three changes as in run 20, on this layout's names:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - change
     - edits
   * - metal revision 0 to 1
     - The read mux input ``u_ao/_4277_/A`` moves from ``u_ao/_1717_``, the net of ``u_metal_revision_0.u_tie_low``, to ``u_ao/_1531_``, that of ``u_tie_high``.
   * - a gate of ``PD_SW`` rebuilt
     - The ``OR2x2`` gate ``_106532_`` becomes ``spare_sw_15_nor2_0`` and ``spare_sw_15_inv2_0`` of its nearest group, 5.8 um away, joined by the new net ``eco_rehearsal_or2_n``. The old gate stays with its output open and its inputs on ``spare_sw_15_tie_low``.
   * - a register moved to a spare flop
     - ``g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_`` moves onto ``spare_sw_47_sdfh_0``, 1.4 um away, which takes its data (``_050615_``), scan input (``_017258_``, its chain predecessor's output), scan enable (``net1267``) and output (``_015573_``), and its clock from ``clknet_leaf_266_core_clk``, the register's own leaf of the ungated ``core_clk`` tree. The register is retired with its four inputs on ``spare_sw_47_tie_low``.

On run 21's layout the first two changes name the same instances and nets as on run 19's;
the register's clock leaf, scan enable and scan input nets have new names, and the stage
stopped at the first of them until the list was written again.

Reroute
-------

::

    edits 34 from eco/rehearsal/edits.txt
    touched nets 13
      _015573_ _017258_ _033489_ _034380_ _047291_ _050615_ clknet_leaf_266_core_clk
      eco_rehearsal_or2_n net1267 spare_sw_15_tie_low spare_sw_47_tie_low u_ao/_1531_ u_ao/_1717_
    reroute 7.7 s, of which global 0.7 s
    cells added, moved, resized or removed 0
    other nets rewired 0

The reroute took 7.7 s at eight threads beside a sign-off run (6.1 s in an earlier build of
the same layout with less load). Detailed routing ended with no violation.

Slack through the touched pins, from the stage's report (``build/rehearsal/reports/eco_metal.rpt``,
ps, with extracted wires; setup at SS and FF, hold at SS and FF; the old gate and the retired
register carry no path after the change):

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - pin
     - before
     - after
   * - whole block
     - 21.6, 167.8, 17.3, 7.5
     - 21.6, 167.8, 17.3, 7.5
   * - ``_106532_/Y``, then ``spare_sw_15_inv2_0/Y``
     - 418.3, 569.2, 151.7, 72.2
     - 359.6, 546.5, 166.3, 78.4
   * - register ``D``, then spare ``D``
     - 275.6, 507.8, 84.4, 33.1
     - 274.7, 507.6, 84.3, 32.9
   * - register ``QN``, then spare ``QN``
     - 303.8, 504.2, 93.7, 38.6
     - 301.3, 502.5, 94.6, 39.1
   * - register ``SI``, then spare ``SI``
     - 582.1, 654.3, 68.6, 26.1
     - 579.8, 652.6, 69.9, 27.1
   * - ``u_ao/_4277_/Y``
     - none (constant)
     - 3225.7, 3636.5, 355.7, 159.9

The rebuilt gate costs 58.7 ps of setup at SS through its path, which had 418.3 ps; the
moved register's paths change by 2.5 ps at most. The block's worst slack does not change.
The stage's own timing is of the ``func`` mode with its own extraction; the sign-off's
figures are below.

Checks
------

``make rehearsal_checks`` passed:

- ``scripts/check_flow.py``: no negative slack at either corner, 0 router violations.
- Equivalence of the changed netlist with the patched RTL (on the copy in which
  ``spare_sw_47_sdfh_0`` and the retired register swap names): ``EQUIVALENT``.
- The patched bench on the changed netlist from X: ``ring``, ``workload``, ``corereset`` and
  ``ringreset`` each gave ``BENCH PASS`` and ``GATE CHECK PASS``.
- Scan: ``check_scan_handoff: PASS, 18 chains`` and ``scan shift PASS: 18 chains, 5347
  shifts``, with ``spare_sw_47_sdfh_0`` in the register's place on chain.
- ``make eco_metal_bad_inputs``: the stage failed on each of its seven bad edit lists for
  its own reason, and the netlist copy on a spare that the netlist lacks.

Sign-off
--------

``signoff run signoff/hpe_rehearsal.toml --record -j 14 --out build/signoff_rehearsal`` at commit
83cfea6, on the rehearsal built above, ended in 4,962 s with::

    PASS  frozen       3 of 3 items passed, 414 s
    OPEN  equiv        4 of 6 items passed, 1251 s
    OPEN  rtl          4 of 6 items passed, 1475 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hpe_rehearsal (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, levels, faults, record

Every other check passed: frozen (base layers, pins and outline unchanged; 0 cells added,
removed, resized or moved, 13 nets rerouted, the goals of the configuration), slack 72 of 72
(setup +26.0 ps at SS in ``func`` and ``bist`` and +86.8 ps in ``shift`` and ``capture``, hold
+7.5 ps at FF and +17.4 ps at SS, against +26.1, +86.8, +7.5 and +17.4 ps on the release), clocks
(port skew 16.2 ps), power 265.6 mW, ir (2.10%, 2.18% and 0.12%), drc, lvs, the patched bench
16 of 16 and gatesim 24 of 24, coverage, mutants 27 of 30 and 18 of 20, crossings, sdc,
constrained and exceptions. ``--record`` wrote the rehearsal's 18 figures under
``hpe_rehearsal`` in ``runs/signoff.csv``, beside the release's, which it left as they were.

``equiv`` and ``rtl`` are open, each on two items that ``signoff/pending`` lists: both checks
pair registers by name, the moved register's name stays on the retired flop (clock and data
tied), so they find ``g_hash_lane[1].u_hash_lane.hashed_key[10]`` and the 22 registers that read
it different, its clock different, and ``spare_sw_47_sdfh_0`` without a partner.
``rehearsal_equiv`` proves the function on the copy with the two names swapped. The rehearsal
therefore does not pass its whole sign-off; SIGNOFF OPEN with these four items is its result.
A partial run before it (``--only lock,rebuilt,rtl,corners,parasitics,levels,faults,frozen,goals,record``)
first showed the ``rtl`` failure, and its rows were added to ``signoff/pending`` in commit 83cfea6.

Not run or open
---------------

- The whole sign-off of the rehearsal is SIGNOFF OPEN, not PASS: ``equiv`` and ``rtl`` fail
  at the moved register, because both pair registers by name (above). Swapping the two names
  in the layout instead counts both flops as moved in ``frozen`` (run 20), so the names are
  kept and the miss is listed.
- ``make scan_plan_check`` was not run on the rehearsal, because the change keeps the release's
  chain file of the clock tree stage; the scan hand-off and shift checks above ran on it.
- The edit list names gates and nets of this layout's synthesis, repair, scan order and clock
  tree, so it must be written again for any other layout, on which the stage stops at the
  first name or net that does not match.
