20 Rehearsal of a metal-only change
===================================

Release 1.2 carries spare cell groups and a metal revision taken from tie cells, so a fault
found after tapeout can be fixed in metal alone. This run qualifies the stage that makes such
a fix, ``flow/eco_metal.tcl``, on the spared layout of release 1.2 with a change that is
never released (``eco/rehearsal``). The base is the finished layout built by ``make finish``
from commit 8ca43e6, with 84 spare groups (2,268 cells, 279.2 um2), 116,122 standard cells
and a worst slack of +15.3 ps of setup at SS and +7.9 ps of hold at FF. The rehearsal itself
was built by ``make rehearsal`` at commit cc56b68. ``make rehearsal`` on a clean clone of
commit c7bd817 rebuilt both with the same netlists and the same changed DEF, byte for byte.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - change
     - edits
   * - metal revision 0 to 1
     - The read mux input ``u_ao/_4277_/A`` moves from the net of ``u_metal_revision_0.u_tie_low`` to that of ``u_tie_high``.
   * - a gate of ``PD_SW`` rebuilt
     - The ``OR2x2`` gate ``_106532_`` becomes ``spare_sw_15_nor2_0`` and ``spare_sw_15_inv2_0`` of its nearest group, 5.5 um away, joined by the new net ``eco_rehearsal_or2_n``. The old gate stays with its output open and its inputs on ``spare_sw_15_tie_low``.
   * - a register moved to a spare flop
     - ``g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_`` moves onto ``spare_sw_47_sdfh_0``, 1.4 um away, which takes its data, scan input, scan enable and output nets and its clock from ``clknet_leaf_242_core_clk``, the leaf of the ungated ``core_clk`` tree nearest to the spare. The register is retired with its four inputs on ``spare_sw_47_tie_low``.

The 34 edits touch 13 nets. The patches set ``VALUE`` of ``u_metal_revision_0`` to 1 in a
copy of the RTL and the bench's ``REVISION_VALUE`` to 0x112_4850, and ``make rehearsal``
resynthesized the copy.

Reroute
-------

The stage routed the 13 nets again in 8.7 s at four threads, 0.7 s of it in the global
router (6.2 to 8.9 s over five builds), and took 36 s with reading, checks and extraction.
Detailed routing ended with no violation and the antenna check with none. No pin was left
without an access point, which can stop the detailed routing of a change on nets that it
does not touch, so no other net had to be rerouted. No cell was added, moved, resized or
removed, and the wire of every other net of the layout was the same as in the release,
shape for shape.

::

    touched nets 13
      _015573_ _015578_ _033489_ _034380_ _047291_ _050615_ clknet_leaf_242_core_clk
      eco_rehearsal_or2_n net1308 spare_sw_15_tie_low spare_sw_47_tie_low u_ao/_1531_ u_ao/_1717_
    reroute 8.7 s, of which global 0.7 s
    cells added, moved, resized or removed 0
    other nets rewired 0

Slack through the touched paths, from the stage's report (ps, with extracted wires before
and after; the old gate and the retired register carry no path after the change):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - path through
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
     - hold SS before
     - hold SS after
   * - whole block
     - 15.3
     - 15.3
     - 7.9
     - 7.9
     - 19.7
     - 19.7
   * - ``_106532_/Y``, then ``spare_sw_15_inv2_0/Y``
     - 385.3
     - 333.9
     - 77.0
     - 82.7
     - 167.9
     - 179.0
   * - register ``D``, then spare ``D``
     - 331.3
     - 328.1
     - 35.3
     - 36.0
     - 84.9
     - 86.2
   * - register ``QN``, then spare ``QN``
     - 338.7
     - 337.5
     - 40.2
     - 40.3
     - 96.1
     - 96.1
   * - register ``SI``, then spare ``SI``
     - 538.3
     - 538.6
     - 41.0
     - 40.9
     - 97.7
     - 97.4
   * - ``u_ao/_4277_/Y``
     - none
     - 3213.0
     - none
     - 176.5
     - none
     - 396.0

The rebuilt gate costs 51.4 ps of setup through its path, which had 385.3 ps. Before the
change the tie-low input held ``_4277_`` constant, so no path ran through it. The wire
of the revision bit runs from the tie-high cell at the south-east corner of the always-on
strip, 57.5 um from its tie-low partner, and still leaves 3.2 ns of setup on ``ring_clk``.
The spare flop sits on the same leaf net as the register did, so its paths move by 3 ps
at most.

Checks
------

``make rehearsal_checks`` passed, on the working build and again on the clean clone of
commit c7bd817:

- ``scripts/check_flow.py``: no negative slack at either corner, 0 router violations.
- Equivalence of the changed netlist with the patched RTL: proved in about 30 s on a copy
  in which ``spare_sw_47_sdfh_0`` and the retired register swap names. On the netlist as
  written the check ended after 14 minutes without a proof, because it paired registers by
  name and found no partner for the spare, which is why the copy is made.
- The patched bench on the changed netlist from X: ``ring`` (which reads ``REVISION`` at
  reset, with the domain off and around two writes), ``workload`` (3.969 lines a cycle),
  ``corereset`` and ``ringreset`` each gave ``BENCH PASS`` and ``GATE CHECK PASS``, in 42,
  10, 25 and 21 s. The same bench on the release's netlist failed the ``ring`` run at each
  of its six reads and writes of ``REVISION`` (``read 0000000000124850 ... expected
  0000000001124850``).
- Scan: the hand-off file traced in the changed database lists 18 chains and 29,677 flops
  with ``spare_sw_47_sdfh_0`` in the register's place, and leaves out 168 spares and
  retired registers. ``check_scan_handoff: PASS, 18 chains``, and the shift simulation
  gave ``scan shift PASS: 18 chains, 5347 shifts`` in 188 s. With the spare left out of
  ``SPARES_IN_USE`` the views script stopped at ``chain 10 holds spare_sw_47_sdfh_0, which
  is set apart from the chains``, and with a spare named that the layout lacks at ``spare
  in use spare_sw_47_sdfh_9 is not a spare scan flop``.
- ``make eco_metal_bad_inputs``: the stage failed on each of the six bad edit lists for its
  own reason, and the netlist copy on a spare that the netlist lacks.

The stage's two comparisons behind the router were each seen to fail once on a copy of the
script. With ``_047291_`` left out of the touched nets it stopped with ``the router rewired
1 nets that the change does not touch``, and with ``_106532_`` moved by 54 nm before the
reroute with ``cells were added, moved, resized or removed, such as _106532_``.

Sign-off
--------

``signoff run signoff/hpe_rehearsal.toml --only frozen,equiv,drc,lvs`` on the rehearsal,
with the pending rows below, ended with SIGNOFF PARTIAL, 3 passed and equiv open:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - report
   * - frozen
     - pass
     - base layers, pins and outline, 0 changes each; 0 cells added, removed, resized or moved, 13 nets rerouted
   * - equiv
     - open
     - ``23 of 29677 registers' next states differ``, ``1 of 29677 registers' clocks and edges differ``, both at ``g_hash_lane[1].u_hash_lane.hashed_key[10]``; ``1 registers of the final netlist have no partner: spare_sw_47_sdfh_0``
   * - drc
     - pass
     - 0 violations, on 111 of the die's 551 windows; 429,477 markers in 14 rules that stock blocks break too
   * - lvs
     - pass
     - 7 of 7 items; memories as black boxes

The equiv check pairs registers by name. The register's name stays on the retired flop,
whose clock and data are tied, so the check compares the resynthesized ``hashed_key[10]``
with that flop and finds the 22 registers that read the spare unmatched. The failure is
listed in ``signoff/pending`` under ``hpe_rehearsal:equiv:registers`` and
``hpe_rehearsal:equiv:clocks``, and ``rehearsal_equiv`` proves the function. Swapping the
two names in the DEF instead passed ``frozen`` with 0 changes to the base layers, but
counted both flops as moved (``cells_moved`` 2), so the names are kept. An earlier
rehearsal with the revision edit alone, on the layout of release 1.1 without spares, passed
all four checks, equiv with 29,677 of 29,677 registers.

Further groups, each with its own ``--out`` folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``--only``
     - result
   * - ``slack,electrical,clocks``
     - slack passed 54 of 54 items: setup +18.9 ps at SS in ``func`` and ``bist`` and +84.9 ps in ``shift``, hold +7.6 ps at FF and +19.3 ps at SS; electrical passed 19 of 19. The run was then stopped while it traced every port one at a time, which takes over 100 minutes a mode, so clocks has no result.
   * - ``placement,routing,antenna,grid``
     - placement 4 of 4, grid 9 of 9 and routing 6 of 6 passed; antenna not applicable (the kit has no antenna rules); cell area 18,383 um2, wire 1.0108e6 um
   * - ``design,bench,structure,crossings``
     - all passed: design 14 of 14 on the copy's ``design.json``, the patched bench 16 of 16 on the patched RTL (3.969 lines a cycle, chain latency 5 cycles), structure 7 of 7, crossings 23 of 23
   * - ``size,macros,power,ir``
     - all passed: size 2 of 2 (92,854 cells in the resynthesis), macros 15 of 15, power 265.7 mW on the workload at TT, static drop 2.15% on ``VDD_SW``, 2.11% on ``VSS`` and 0.14% on ``VDD_AO`` against 2.4%
   * - ``gatesim,goals,frozen``
     - gatesim passed 24 of 24 items, the patched bench's twelve runs on the resynthesis and on the changed netlist; frozen passed again; goals passed the rehearsal's five and could not judge the three locked goals, whose figures come from checks that this run left out (the bench and placement runs above meet them: 3.969 lines a cycle against at least 3.9, a chain latency of 5 cycles against at most 6, a die of 53,484 um2 against at most 53,500)

Not run or open
---------------

The whole sign-off of the rehearsal was not run. Of its checks, lock, coverage, mutants,
rtl, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, faults and
record were not run on it, and goals was not run in one run with all the figures that it
reads. The scan plan check (``make scan_plan_check``) was not run on the rehearsal,
because the change keeps the release's chain file of the clock tree stage.

The sign-off's equiv stays open for as long as a change moves a register and keeps its
name on the retired flop. The tie cells of a metal revision bit are not placed side by
side, as the RTL intends. Each ``u_tie_high`` lies at the south-east corner of the
always-on strip, 57 to 91 um from its ``u_tie_low``, which the placement of the release
must mend. The edit list names gates and nets of this release's synthesis and repair, so
it must be written again for any other layout, on which the stage fails at the first name
that it lacks. ``signoff/hpe_rehearsal.toml`` repeats the modes and crossings of
``signoff/hpe.toml`` as they stand on this branch, and must follow them when the capture
mode of release 1.2 is merged.
