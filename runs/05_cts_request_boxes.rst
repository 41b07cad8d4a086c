05 Clock tree with the request boxes
====================================

Floorplan, placement and clock tree again with run 04's three changes: the bank port
request registers in boxes beside their pins, ``-max_skew 60``, and the delay cells
allowed in hold repair.

::

    floorplan: 196 bank port request registers beside their pins
    [INFO CTS-0901]  Latency 437.9 - 461.8 ps, skew 23.8 ps, largest slew at a register 104.3 ps, wire 45599 um
    [INFO RSZ-0046] Found 3911 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7051 hold buffers.
    slow setup wns 0.0 tns 0.0 hold wns 0.0
    fast setup wns 0.0 tns 0.0 hold wns 0.0

The request registers now sit at y = 19.7 to 21.2 um, against 83 to 165 um in run 02.
The worst path is still a ready input, now at +3.5 ps. Of the 7,051 hold cells, 3,315 are HB1xp67, 1,640
HB2xp67, 807 HB3xp67 and 1,280 HB4xp67.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - worst setup slack, SS
     - -34.0 ps
     - +3.5 ps
   * - TNS, SS
     - -1,454.5 ps
     - 0
   * - worst hold slack
     - met
     - +4.0 ps (FF)
   * - hold cells
     - 13,351
     - 7,051
   * - clock latency, core_clk (SS)
     - 510 - 537 ps
     - 438 - 462 ps
   * - standard cells
     - not measured
     - 117,014 (18,283 um2)
   * - utilization
     - 64% (timer's figure)
     - 62.35%
   * - SLVT share
     - not measured
     - 5.36%

The placement itself (worst setup slack +18.9 ps with ideal clocks, hold -7.4 ps at FF)
passed the floorplan check. The report of clock skew lists 215 ps between a register
and a clock gate of the result buffer. That is the gate's place in the tree, not a skew
between registers, and its enable paths meet setup.
