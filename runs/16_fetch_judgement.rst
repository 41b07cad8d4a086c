16 Fetch judgement in the always-on unit, setup in the change order, frozen outline
===================================================================================

Run 15's assertions on the asynchronous inputs found that a status fetch cut by an
isolation could be read as fresh with the clamp's 0 (run record "15 Timing exceptions on run 13's layout", finding 5).
The always-on unit now judges a status fetch and a BIST result two ring cycles after the
acknowledge falls (commit 040be1d), with that failing run as the reason. The change adds
four flops to the always-on chains (754 to 756 each) and a little logic, and the
new netlist took the flow to a different layout, on which three things had to be mended.

Outline
-------

The floorplan sized the core from the netlist at 58%, and the new netlist asked for
185.220 um of width, which widens the die to 189.540 um and 53,530 um2, over the locked
limit of 53,500 um2 that the outline of the RTL freeze became. The core now keeps that
outline (``CORE_SIZE`` in ``flow/settings.tcl``), and the floorplan reports the size that
the netlist asks for beside it. The starting utilization is 57.98%.

Setup on the mesh ready paths
-----------------------------

On the first layout of the new netlist the route stage ended at -18.5 ps of setup at SS
on ``res_ready`` into the result registers, after its repair on global-route estimates
had reached -8.1 ps:

::

    333.00  894.47 ^ input external delay
    48.41   942.87 ^ res_ready (in)
    ...
    45.23  1216.83 ^ hold38079/Y (BUFx2_ASAP7_75t_R)
     0.04  1216.87 ^ u_result_buf.res_data[197]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
    -18.54   slack (VIOLATED)

The change order stage now repairs setup on the extracted wires before hold, resizing
only (no cell moves), and lets resized cells move with the new ones in legalization. On
that layout it took setup to +1.3 ps. On the layout with the frozen outline the route
stage ended at -9.7 ps on the bank 1 return paths, and one threshold swap took it to
+9.0 ps before the reroute:

::

    [INFO RSZ-0094] Found 22 endpoints with setup violations.
        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -9.717 |     -159.4 |     22 | g_lane\[1\].u_bank_port.re...
    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    9.040 |        0.0 |      0 | g_lane\[1\].u_bank_port.re...
    [INFO RSZ-9495] 4442 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 3309 hold buffers.

Port buffer
-----------

The first whole sign-off of this layout failed the electrical check at one item,
``port_buffers: 1 ports meet logic with no buffer or pad between: res_ready``. The
placement's setup repair had taken out the input buffer of ``res_ready`` and hung an
``OR2x6`` and a buffer on the port net. The change order stage now gives each signal port
whose net meets a cell other than a buffer or inverter a ``BUFx4_ASAP7_75t_R`` again
(one port here), before its repairs, and its setup repair keeps every buffer. The buffer
put 466 result register ends at SS just under the setup margin, and five resized cells
restored them. That run was stopped there, and the whole sign-off was started again from a
clean clone of commit f1b78f8.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - run 14
     - run 16
   * - worst setup at SS / hold at FF
     - +5.0 / +5.3 ps
     - +4.0 / +9.3 ps
   * - core_clk port registers against their mean at SS, latest and earliest
     - +20.74 / -14.84 ps
     - +14.62 / -8.35 ps
   * - ring_clk port registers against their mean at SS
     - +9.32 / -2.25 ps
     - +3.31 / -8.81 ps
   * - core_clk insertion at SS, rise, and skew
     - 477.0 to 549.3 ps, 72.3 ps
     - 455.1 to 513.3 ps, 58.1 ps
   * - core_clk insertion at FF, rise, and skew
     - 247.4 to 300.2 ps, 52.7 ps
     - 241.8 to 284.2 ps, 42.4 ps
   * - hold cells: input, scan, register to register (total)
     - 4,294 / 8,433 / 2,305 (15,032)
     - 4,053 / 9,618 / 2,152 (15,823)
   * - standard cells, utilization, SLVT share
     - 123,209, 63.60%, 5.06%
     - 123,672, 63.81%, 5.48%
   * - router violations
     - 0
     - 0

Distribution of the 2,844 core_clk port registers about their mean at SS, in 5 ps bins:

::

    -10..-5 210, -5..+0 1365, +0..+5 892, +5..+10 376, +10..+15 1

The figures are from commit f1b78f8. The build of a clean clone of that commit, with an
empty build folder, gave the same synthesized netlist, DEF of every stage, final netlist
and parasitics as the working build, byte for byte (as it had for commit cb9ce52), so they
come from committed files alone.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit f1b78f8 with an
empty build folder. Synthesis and the flow took about 8 minutes and the sign-off command
6,640 s, most of it the timing audit of the three modes. Every check that judges the
design passed; clocks failed only on the two rows that ``signoff/pending`` still held:

::

    PASS  slack        54 of 54 items passed, 939 s
    PASS  ir           3 of 3 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 1378 s
    FAIL  clocks       24 of 26 items passed, 6636 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row hpe:clocks:port_skew/func/SS/core_clk: remove the row
            fail pending/port_skew/bist/SS/core_clk: nothing fails under the pending row hpe:clocks:port_skew/bist/SS/core_clk: remove the row
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL hpe (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 13
     - run 16
   * - port skew of core_clk at SS, worst of the port registers
     - 37.77 ps (1 of 2,847 over 37.04)
     - 8.56 ps (0 of 2,843 over)
   * - setup at SS, func and bist / shift
     - +24.1 / +92.8 ps
     - +1.2 / +62.8 ps
   * - hold at FF / SS
     - +2.1 / +18.9 ps
     - +9.0 / +21.2 ps
   * - power at the workload (TT)
     - 268.8 mW
     - 270.0 mW
   * - static drop VDD_SW / VSS / VDD_AO
     - 2.06 / 2.08 / 0.13%
     - 2.26 / 2.08 / 0.16%

The port skew rows were taken out of ``signoff/pending`` (commit 6adf7d7). Setup at SS
holds by 1.2 ps in the sign-off against 4.0 ps in the flow's own extraction, where run 14
had read 1.2 ps more in the sign-off than in the flow; the margin is thin and rests on the
memories' typical-only views. Because ``make signoff`` stopped at the command's failure,
the project's own checks of the recipe were run afterwards on the same build, and the
recipe now runs them whatever the verdict.

With the rows taken out, ``signoff run signoff/hpe.toml`` ran again at commit 6adf7d7 on
a copy of the same clean-clone build (5,608 s) and gave SIGNOFF PASS, 30 checks passed,
its record check within 2% of the first run's figures:

::

    PASS  clocks       24 of 24 items passed, 5589 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hpe: 30 passed; not applicable: frozen, antenna, levels, faults
