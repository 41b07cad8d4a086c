01 Keep-out rail and core size
==============================

The first floorplan of the full netlist (93,435 cells, 29,369 registers) stopped in
the supply check:

::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_487_7171/VSS at location (126.954um, 133.920um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The keep-out is cut out of the rows that it covers, and the grid draws each M1 and
M2 rail over the extent of the row above it. The rail on the boundary below the
keep-out therefore belongs to a cut row and stops at the keep-out, although the row
below it runs through. A tap, and later every cell of that row under the keep-out,
lost its VSS rail. Raising the keep-out edge off the boundary did not help, since the
rail still followed the cut row. ``flow/pdn.tcl`` now draws the two rails (M1 and
M2) across below the keep-out after the grid is built. The keep-out's south edge sits
27 nm (half a rail and the M1 spacing) above its row boundary, so the redrawn rail
stays clear of the M1 to M4 blockages.

The core was sized from the netlist before scan insertion. The scan flops add
0.0729 um2 to each of the 29,369 registers (2,141 um2), so a core sized for 58% would
have started at 62.5%. Scan insertion now runs before the size is taken.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - floorplan
     - PSM-0069 on VSS
     - all three supplies connected
   * - cell area used for the core size
     - 14,061 um2 (no scan)
     - 16,202 um2 (with scan)
   * - utilization after scan insertion
     - 62.5%
     - 57.9%

The utilization in the size report still counts no taps (245 um2). The rows come out
two sites (0.108 um) wider than the core that the script asks for, which the floorplan
check accepts.
