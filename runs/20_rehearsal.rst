20 Rehearsal of a metal-only change
===================================

Release 1.2 carries spare cell groups and a metal revision taken from tie cells, so a fault
found after tapeout can be fixed in metal alone. This run qualifies the stage that makes such
a fix, ``flow/eco_metal.tcl``, on the layout of release 1.2 with a change that is never
released (``eco/rehearsal``). The base is the layout that ``make finish`` builds at commit
c8b4b11, the flow of run 19, with the same 117,013 standard cells and 18,520.7 um2. It holds
84 spare groups (2,268 cells, 279.2 um2) and the metal revision tie pairs 0.16 um apart, and
the flow's extraction gives it +7.4 ps of setup at SS and +7.4 ps of hold at FF. The
rehearsal was built by ``make rehearsal`` at commit afd3b2b.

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
     - ``g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_`` moves onto ``spare_sw_47_sdfh_0``, 1.4 um away, which takes its data, scan input, scan enable and output nets and its clock from ``clknet_leaf_299_core_clk``, the leaf of the ungated ``core_clk`` tree nearest to the spare and the register's own. The register is retired with its four inputs on ``spare_sw_47_tie_low``.

The 34 edits touch 13 nets. The patches set ``VALUE`` of ``u_metal_revision_0`` to 1 in a
copy of the RTL and the bench's ``REVISION_VALUE`` to 0x112_4850, and ``make rehearsal``
resynthesized the copy.

The edit list was first written for the layout of commit 8ca43e6, before the capture mode
and the tie pairs were merged. On the merged layout it still applied, because every
instance and net that it named was there, but the register's scan input, scan enable and
clock leaf had moved to other nets, so the spare took the output of a flop that no longer
preceded the register on its chain. A disconnect now names the net that it takes the pin
off, and the stage stops where the pin is on another net. The list was written again for
this layout.

Reroute
-------

The stage routed the 13 nets again in 8.9 s at four threads, 0.9 s of it in the global
router, and took 33 s with reading, checks and extraction (6.2 to 8.9 s of reroute over
the builds of this run). Detailed routing ended with no violation and the antenna check
with none. No pin was left without an access point, which can stop the detailed routing of
a change on nets that it does not touch, so no other net had to be rerouted. No cell was
added, moved, resized or removed, and the wire of every other net of the layout was the
same as in the release, shape for shape.

::

    touched nets 13
      _015570_ _015573_ _033489_ _034380_ _047291_ _050615_ clknet_leaf_299_core_clk
      eco_rehearsal_or2_n net23519 spare_sw_15_tie_low spare_sw_47_tie_low u_ao/_1531_ u_ao/_1717_
    reroute 8.9 s, of which global 0.9 s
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
     - 7.4
     - 7.4
     - 7.4
     - 7.4
     - 17.9
     - 17.9
   * - ``_106532_/Y``, then ``spare_sw_15_inv2_0/Y``
     - 424.9
     - 370.9
     - 77.3
     - 83.3
     - 160.8
     - 173.6
   * - register ``D``, then spare ``D``
     - 376.8
     - 371.9
     - 39.8
     - 41.0
     - 92.3
     - 94.8
   * - register ``QN``, then spare ``QN``
     - 286.4
     - 285.6
     - 40.3
     - 40.4
     - 96.2
     - 96.5
   * - register ``SI``, then spare ``SI``
     - 523.4
     - 523.7
     - 44.7
     - 44.7
     - 104.8
     - 104.6
   * - ``u_ao/_4277_/Y``
     - none
     - 3209.8
     - none
     - 176.0
     - none
     - 393.8

The rebuilt gate costs 54.0 ps of setup through its path, which had 424.9 ps. Before the
change the tie-low input held ``_4277_`` constant, so no path ran through it. The spare
flop sits on the same leaf net as the register did, so its paths move by 5 ps at most.

Checks
------

``make rehearsal_checks`` passed:

- ``scripts/check_flow.py``: no negative slack at either corner, 0 router violations.
- Equivalence of the changed netlist with the patched RTL: proved in about 30 s on a copy
  in which ``spare_sw_47_sdfh_0`` and the retired register swap names. On the netlist as
  written (on the layout of 8ca43e6) the check ended after 14 minutes without a proof,
  because it paired registers by name and found no partner for the spare, which is why the
  copy is made.
- The patched bench on the changed netlist from X: ``ring`` (which reads ``REVISION`` at
  reset, with the domain off and around two writes), ``workload`` (3.969 lines a cycle),
  ``corereset`` and ``ringreset`` each gave ``BENCH PASS`` and ``GATE CHECK PASS``. The
  same bench on the release's netlist failed the ``ring`` run at each of its six reads and
  writes of ``REVISION`` (``read 0000000000124850 ... expected 0000000001124850``).
- Scan: the hand-off file traced in the changed database lists 18 chains and 29,677 flops
  with ``spare_sw_47_sdfh_0`` in the register's place, and leaves out 168 spares and
  retired registers. ``check_scan_handoff: PASS, 18 chains``, and the shift simulation
  gave ``scan shift PASS: 18 chains, 5347 shifts`` in 85 s.
- ``make eco_metal_bad_inputs``: the stage failed on each of the seven bad edit lists for
  its own reason, and the netlist copy on a spare that the netlist lacks.

On the rehearsal of 8ca43e6 the stage's two comparisons behind the router were each seen to
fail once on a copy of the script. With ``_047291_`` left out of the touched nets it stopped
with ``the router rewired 1 nets that the change does not touch``, and with ``_106532_``
moved by 54 nm before the reroute with ``cells were added, moved, resized or removed, such
as _106532_``. The views script stopped at ``chain 10 holds spare_sw_47_sdfh_0, which is
set apart from the chains`` with the spare left out of ``SPARES_IN_USE``, and at ``spare in
use spare_sw_47_sdfh_9 is not a spare scan flop`` with a spare named that the layout lacks.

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
     - 0 violations, on 111 of the die's 551 windows; 429,962 markers in 14 rules that stock blocks break too
   * - lvs
     - pass
     - 7 of 7 items; memories as black boxes

The equiv check pairs registers by name. The register's name stays on the retired flop,
whose clock and data are tied, so the check compares the resynthesized ``hashed_key[10]``
with that flop and finds the 22 registers that read the spare unmatched. The failure is
listed in ``signoff/pending`` under ``hpe_rehearsal:equiv:registers`` and
``hpe_rehearsal:equiv:clocks``, and ``rehearsal_equiv`` proves the function. On the layout
of 8ca43e6, swapping the two names in the DEF instead passed ``frozen`` with 0 changes to
the base layers, but counted both flops as moved (``cells_moved`` 2), so the names are
kept. An earlier rehearsal with the revision edit alone, on the layout of release 1.1
without spares, passed all four checks, equiv with 29,677 of 29,677 registers.

Further groups on this rehearsal, each with its own ``--out`` folder:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``--only``
     - result
   * - ``placement,routing,antenna,grid``
     - placement 4 of 4, grid 9 of 9 and routing 6 of 6 passed; antenna not applicable (the kit has no antenna rules); cell area 18,521 um2, wire 1.0053e6 um
   * - ``design,bench,structure,crossings,gatesim,size,macros,placement,frozen,goals``
     - all ten passed: design 14 of 14 on the copy's ``design.json``, the patched bench 16 of 16 on the patched RTL (3.969 lines a cycle, chain latency 5 cycles), gatesim 24 of 24 (the patched bench's twelve runs on the resynthesis and on the changed netlist), structure 7 of 7, crossings 25 of 25 in all four modes, size 2 of 2 (92,854 cells), macros 15 of 15, and goals 8 of 8, the rehearsal's five and the three locked ones (die 53,484 um2)
   * - ``slack,electrical``
     - slack passed 72 of 72 items in the four modes: setup +15.3 ps at SS in ``func`` and ``bist`` and +87.8 ps in ``shift`` and ``capture``, hold +7.4 ps at FF and +18.0 ps at SS; electrical passed 25 of 25
   * - ``power,ir``
     - power 266.3 mW on the workload at TT, static drop 2.26% on ``VDD_SW``, 2.07% on ``VSS`` and 0.16% on ``VDD_AO`` against 2.4%, all passed

Not run or open
---------------

The whole sign-off of the rehearsal was not run. Of its checks, lock, coverage, mutants,
rtl, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, faults and
record were not run on it. The timing and power runs waited for the release's whole
sign-off to end, since runs of those checks beside it were stopped from outside. ``make scan_plan_check``
was not run on the rehearsal, because the change keeps the release's chain file of the
clock tree stage.

The sign-off's equiv stays open for as long as a change moves a register and keeps its
name on the retired flop. The edit list names gates and nets of this layout's synthesis,
repair, scan order and clock tree, so it must be written again for any other layout, on
which the stage stops at the first name or net that does not match. ``signoff/hpe_rehearsal.toml``
repeats the modes, ports and crossings of ``signoff/hpe.toml`` and must follow them.
