02 First placement
==================

Placement of the netlist of 94,563 cells (29,369 registers) on the new floorplan
(185.6 x 278.64 um, 57.93% at the floorplan). Timing is at SS with ideal clocks, scan
flops, clock gates, 5% derates and 22 ps of setup uncertainty from
``constraints/hpe_func.sdc``. The target was a placed WNS of -37 ps or better.

::

    slow setup wns 0.0 tns 0.0 hold wns 0.0
    fast setup wns 0.0 tns 0.0 hold wns -6.6
    Design area 31211 um^2 60% utilization.
    [INFO GRT-9010] 68 gcell edges exceed the adjusted capacity by 68 tracks; all have free tracks.

Setup repair started at -194 ps (``u_mbist.bist_result``, then the hash lanes'
``mix_hash``) and closed every end. The worst path left is ``bank3_req_ready`` into the
skid buffer of lane 3 at +16.2 ps. No path group fails, so no RTL path is reported from
this run. The trial global route overflows the reduced capacity (25% held back per
layer) on 68 edges, beside the west pins of the result memories (x = 60 um) and by the
result pins on the south edge. None exceeds the real track count.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS
     - +16.2 ps
   * - worst hold slack, FF (before any tree)
     - -6.6 ps
   * - standard cells
     - 108,317 (17,251 um2) and 8,409 taps
   * - utilization (cells, taps and macros)
     - 60.35%
   * - SLVT share
     - 7.57%
   * - floorplan check
     - pass

The picture showed the request registers of the bank ports far from their pins (lane 0
at y = 141 um, lane 2 at y = 165 um, pins at y = 15 to 17 um). That did not fail with
ideal clocks and became run 04's failure.
