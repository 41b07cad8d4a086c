14 Port register skew and the change order stage
=================================================

Run 13's whole sign-off failed one check, clocks: ``g_lane[3].u_lane.rec_word[14]`` was
clocked 37.77 ps after the mean of the 2,847 port registers at SS, against 37.04 ps (5% of
the period), in func and bist.

Population
----------

``make clock_report`` now lists every register on a port path with its clock arrival at
SS (extracted wires, no derates), its depth in the tree and the first clock gate in front
of it (``reports/port_registers.tsv`` and ``reports/clock_tree.txt``). On run 13's layout
the two latest core_clk port registers sit behind clock gates whose branches have one and
two more buffer levels after the gate than the ungated registers have after their leaf:

::

    port_registers: core_clk  2848 registers, mean  484.63 ps at SS, latest +35.71, earliest -12.16
    +35.71  depth  8  out   g_lane[3].u_lane.rec_word[14]             gate g_lane[3].u_lane.u_record_gate.u_icg
    +25.22  depth  8  in    u_result_buf.g_pair[0].g_entry[0].data_q[267]  gate u_result_buf.g_pair[0].g_entry[0].u_gate.u_icg
    +13.25  depth  7  both  u_result_buf.res_data[399]                gate -

The other 2,831 lie between -12.2 and +13.3 ps. The same pattern holds over all 28,185
core_clk registers: the branches behind the packer's slot gates, the record gates and the
result buffer's entry gates, each with buffers after the gate, were 14 to 38 ps late,
while registers hanging straight on a gate or a leaf were not.

Cause
-----

The tree was built with a bound of 60 ps on its whole skew (``CTS_ARGS`` in
``tools/tools.mk``), chosen as twice the 30 ps that the port check allows about the mean.
The tree builder met it with 39.8 ps and predicted 29.3 ps more from routing (CTS-0912).
Routing added about half again to each branch's offset: the late gated branches at +15 to
+22 ps after the tree came out at +22 to +38 ps after extraction. The bound was not the
right figure, because the mean sits in the bulk of the ungated registers, so a branch at
one end of a 60 ps spread is up to 60 ps from the mean.

Fix
---

- The tree's skew bound is 30 ps. The tree builder gave 23.7 ps (CTS-0901: latency
  439.5 to 463.2 ps), and the mean insertion of the port registers at SS rose by 34 ps.
- The route stage repairs hold on global-route estimates. On the extracted wires of the
  new tree the hold at FF was -8.0 ps on the east bank ready paths, which also have the
  least setup slack. ``flow/eco.tcl`` is now a stage between route and finish: it reads
  the routed database and its extraction, repairs hold at both corners to a 5 ps margin
  with a 5 ps setup margin, gives each end that the repair leaves (RSZ-0064) the fastest
  cell of a short list that meets the hold margin without taking setup below its own,
  legalizes only the new cells, routes the touched nets incrementally, extracts and
  reports. Finish, GDS, views and sign-off come from its database.
- The hold margin is 5 ps because sign-off read 2.5 ps less hold slack than the flow's
  own extraction on run 13 (+2.1 against +4.6 ps); a first change order at 2 ps left
  +2.1 ps in the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - run 13
     - run 14
   * - core_clk port registers, latest and earliest against their mean at SS
     - +35.71 / -12.16 ps
     - +20.74 / -14.84 ps
   * - core_clk insertion at SS, rise
     - 447.6 to 521.5 ps
     - 477.0 to 549.3 ps
   * - core_clk insertion at FF, rise
     - 231.5 to 284.0 ps
     - 247.4 to 300.2 ps
   * - ring_clk port registers, latest and earliest against their mean at SS
     - +6.49 / -6.64 ps
     - +9.32 / -2.25 ps
   * - worst setup at SS / hold at FF
     - +16.6 / +4.6 ps
     - +5.0 / +5.3 ps
   * - hold cells: input, scan, register to register
     - 2,837 / 5,611 / 3,192
     - 4,294 / 8,433 / 2,305
   * - hold cells, total
     - 11,640
     - 15,032
   * - standard cells
     - 120,152
     - 123,209
   * - utilization
     - 63.32%
     - 63.60%
   * - SLVT share
     - 5.28%
     - 5.06%
   * - router violations
     - 0
     - 0

Distribution of the core_clk port registers about their mean at SS, in 5 ps bins:

::

    run 13: -15..-10 5, -10..-5 441, -5..+0 1096, +0..+5 730, +5..+10 555, +10..+15 19, +25..+30 1, +35..+40 1
    run 14: -15..-10 464, -10..-5 581, -5..+0 328, +0..+5 607, +5..+10 470, +10..+15 250, +15..+20 146, +20..+25 2

The latest register of run 14 is ``u_packer.g_buffer[0].g_slot[7].record_q[4]`` behind its
slot gate, at +20.7 ps, within the aim of 33 ps.

The hold cells are counted by ``make hold_report`` from the worst hold path at FF through
each one. Input paths take the most per end: the bank and mesh inputs have a minimum input
delay of 0 against the mean arrival of the port registers, and the capture registers of
the east banks lie up to 50 ps after that reference at FF with the derates. Scan paths
take the most cells in all: every SI pin is timed for hold in each mode.

Sign-off
--------

The whole sign-off ran on run 14 from a clean clone of commit a443ec8 (``signoff run
signoff/hpe.toml --record``) and was stopped after 24 checks, all passed, when the
always-on unit changed (run 16): lock, rebuilt, size, placement, design, structure,
coverage, bench, grid, equiv, crossings, rtl, lvs, gatesim, electrical, parasitics, slack,
corners, macros, power, mutants, drc, ir and routing. The timing audit (clocks, sdc,
constrained, exceptions), goals and the record had not ended, so the port skew of this
layout was not judged by the sign-off. Its worst slacks, from the slack check's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - func
     - +6.2 ps
     - +19.7 ps
     - +6.1 ps
   * - shift
     - +85.9 ps
     - +19.7 ps
     - +6.1 ps
   * - bist
     - +6.2 ps
     - +19.9 ps
     - +6.1 ps

Against the flow's own extraction (+5.0 and +5.3 ps), the sign-off read 1.2 ps more setup
slack and 0.8 ps more hold slack.
