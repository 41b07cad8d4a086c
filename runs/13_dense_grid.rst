13 Dense M6 and M7, macro straps and south ground straps
========================================================

Run 12's grid left the static drop at 3.01% on ``VDD_SW`` and 3.21% on ``VSS`` against
2.4% at the workload's 267 mW. Its voltage and current maps from the sign-off's ir check
showed two separate causes.

``VDD_SW``. Only 35 instances read more than 16.8 mV (2.4%): the eight register files and
the cells beside them. A register file draws 11.6 mW (7.6 mW of clock-pin energy from its
Liberty view and the 4 mW that ``power.macro_mw`` adds) on 8.4 by 28 um. Its 16.5 mA rose
through 54 M4 to M5 crossings, but only 15 M5 to M6 crossings (the macro's M5 straps
against the core's M6 every 5.4 um, 1.7 ohm each) and 12 M6 to M7 crossings, which
carried up to 2.1 and 2.9 mA:

::

    g_lane\[0\].u_lane.u_key_file.u_macro,VDD,M1,26.3200,196.1760,0.678931
    g_lane\[0\].u_lane.u_key_file.u_macro.rclk_buffer,VDD,M1,20.7630,207.6300,0.683653
    ('M5', 'M6') 15 crossings, max 2.102e-03 A
    ('M6', 'M7') 12 crossings, max 2.855e-03 A

``VSS``. 36,288 instances read more than 16.8 mV, every one of them south of y = 90 um
(17 to 22 mV across the whole width). The south bump row carries ``VDD_AO``, so the
ground current of the band between the strip and the ground row at 109.8 um runs north
alone, while ``VDD_SW`` in the same band read only 5 to 10 mV.

Changes
-------

- M6 and M7 pairs every 2.7 um (was 5.4 um): the macro and lane currents reach an M7
  strap, and from it the M8 straps, within about a micron. M7 signal wiring fell from
  97,400 to 58,700 um and M5 rose from 195,300 to 212,800 um.
- The macro grid's M5 straps are 0.312 um every 1.35 um (was 0.408 um every 2.7 um), four
  times the crossings with the core's M6.
- ``flow/pdn.tcl`` draws one more 0.544 um ground strap on M7 in each gap between the
  pairs, from the strip up to the first ground row, with via arrays to every ground strap
  on M6 and M8 that it crosses (68 straps, 3,292 vias). Each gap keeps 0.5 um of M7 on
  either side for signals.

Results
-------

Trial A had the first two changes and trial B all three, both built from run 12's netlist
at four threads and judged by ``signoff run --only ir``. Run 13 is trial B's scripts at
eight threads, the committed flow.

.. list-table::
   :header-rows: 1

   * - rail, worst static drop
     - run 12
     - trial A
     - trial B
     - run 13
   * - ``VDD_SW``
     - 3.01% (21.1 mV)
     - 2.06% (14.4 mV)
     - 2.06% (14.4 mV)
     - 2.06% (14.4 mV)
   * - ``VSS``
     - 3.21% (22.5 mV)
     - 2.33% (16.3 mV)
     - 2.08% (14.5 mV)
     - 2.08% (14.6 mV)
   * - ``VDD_AO``
     - 0.21% (1.5 mV)
     - 0.19% (1.3 mV)
     - 0.13% (0.9 mV)
     - 0.13% (0.9 mV)

In trial B the worst ``VDD_SW`` point is still a register file (lane 2's key file at
163.0, 200.0 um) and the worst ``VSS`` point a south input buffer (69.8, 18.4 um); no
instance reads more than 16.8 mV on either rail.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - worst setup / hold slack, flow report (extracted)
     - +17.5 / +4.4 ps
     - +16.6 / +4.6 ps
   * - router violations
     - 0
     - 0
   * - gcell edges over adjusted capacity (all with free tracks)
     - 39
     - 190
   * - utilization
     - 63.09%
     - 63.32%

Run 12's record ended by saying that the limit needed more ground bumps or a thicker top
metal. That was wrong: the drop above the limit sat in the M5 to M7 connections of the
register files and in the ground path of the south band, not in M8 and M9.

Sign-off
--------

The whole sign-off ran on run 13 (commit 3b33dc2, ``signoff run signoff/hpe.toml
--record``, 8,200 s, most of it the timing audit of the three modes). Every check passed
but clocks:

::

    PASS  ir           3 of 3 items passed, 1306 s
    PASS  slack        54 of 54 items passed, 828 s
    PASS  drc          3 of 3 items passed, 1297 s
    FAIL  clocks       22 of 24 items passed, 8198 s
            fail port_skew/func/SS/core_clk: 0.037774 ns (at most 0.037035), g_lane[3].u_lane.rec_word[14]$_DFF_P_/CLK at 0.5124, mean 0.4747; 1 of 2847 port registers over
            fail port_skew/bist/SS/core_clk: 0.037774 ns (at most 0.037035), g_lane[3].u_lane.rec_word[14]$_DFF_P_/CLK at 0.5124, mean 0.4747; 1 of 2847 port registers over
    PASS  exceptions   3 of 3 items passed, 8195 s
    PASS  constrained  26 of 26 items passed, 8198 s
    PASS  sdc          30 of 30 items passed, 8202 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hpe (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

One register of the 2,847 that face the ports is clocked 37.8 ps after the mean at SS,
0.7 ps over the limit of 5% of the period. It is one of lane 3's record registers, which
hang on the latest leaves of the core tree (the clock report measures the core tree from
447.6 to 521.5 ps at SS, with ``rec_word[60]`` the latest sink). Earlier runs never reached
this check, since their whole sign-off runs stopped in the timing audit. The two items are
listed in ``signoff/pending``. The register sits behind lane 3's record clock gate
(``u_record_gate``), whose branch adds two buffers after the gate:

::

    46.51 1092.41 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_R)
    24.16 1116.57 ^ g_lane[3].u_lane.u_record_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
    39.26 1155.84 ^ clkbuf_0__030218_/Y (BUFx12_ASAP7_75t_R)
    66.57 1222.41 ^ clkbuf_leaf_5__030218_/Y (BUFx8_ASAP7_75t_R)
     0.89 1223.31 ^ g_lane[3].u_lane.rec_word[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)

The fix is to take one buffer level out of that gated branch, or to feed its gate from an
earlier tap, on the routed database.

Setup slack is +24.1 ps (func and bist at SS) and hold slack +2.1 ps (FF) in the
sign-off; power at the workload is 268.8 mW. DRC ran on 111 of the die's 551 windows in
the whole run, and passed on two more draws of 111 (``--only drc --seed 2`` and ``3``).
