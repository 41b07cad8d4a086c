03 First clock tree
===================

First clock tree on run 02's placement. Each memory clock pin (25 fF) now has a
buffer of its own beside it before the tree is built, so that the tree balances the
buffer's branch with the registers. On the stub the memory pins had been hung on
register leaves after the tree and arrived 160 ps late. In this tree (built again for
run 04's analysis) the key file of lane 0 clocked at 592 ps against 606 ps at the
registers behind the same branch (SS, late derate). The skew bound was
``-max_skew 30`` and the hold margin 10 ps.

::

    [INFO CTS-0901]  Latency 510.2 - 536.6 ps, skew 26.4 ps, largest slew at a register 104.1 ps, wire 45719 um
    [INFO RSZ-0046] Found 7151 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14694 hold buffers.
    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance g_lane\[0\].u_lane.u_key_file.u_macro.wclk_buffer

The run stopped when the supplies were connected, because the memory clock buffers are
kept from repair. ``connect_supplies`` now lifts that flag while it connects the supply
pins of a cell, and sets it again.

Setup repair left -36.3 ps (85 ends), all on the bank ready inputs (run 04). The hold
repair found only 40 ends below 0 ps, but 7,151 below the 10 ps margin, and spent 14,694
buffers (3.7% of area, 15% more cells) on the margin. The margin was cut to 2 ps. Hold is
repaired again on the global routes, and the routed hold is checked on extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - 10 ps margin
     - 2 ps margin (run 04)
   * - ends repaired for hold
     - 7,151
     - 3,396
   * - hold buffers
     - 14,694
     - 13,351

The smaller margin saved less than expected, which run 04 explains.
