11 Electrical repair with the test pins free
============================================

Same netlist as run 10 (92,543 cells). The electrical repair in placement and on the
global routes now runs with ``scan_en`` and ``test_mode`` free of their case analysis,
so the buffer trees of both ports are held to the slew and capacitance limits.

::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    clamp check PASS
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        54 of 54 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.025834 hold_slack_ns=0.004306

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - sign-off slew
     - 52 pins over
     - pass
   * - sign-off setup / hold slack
     - +19.1 / +4.6 ps
     - +25.8 / +4.3 ps
   * - worst setup slack, SS (flow, extracted)
     - +15.5 ps
     - +16.4 ps
   * - clock latency and skew, core_clk (SS)
     - 403 - 436 ps, 32.6 ps
     - 400 - 439 ps, 38.6 ps
   * - hold cells
     - 10,811
     - 11,334
   * - standard cells, taps
     - 119,162, 8,396
     - 119,724, 8,396
   * - utilization, SLVT share
     - 63.18%, 4.86%
     - 63.23%, 5.79%

The clamp check passes with 719 of 719 nets clamped, and notes 563 clamps swapped from
``AND2x2_ASAP7_75t_R`` to other thresholds or sizes. Not run on this layout: sign-off
clocks (clock slew at typical and the port registers' spread around their mean), DRC
and LVS decks, power and IR drop, and the shift simulation of the new chains.
