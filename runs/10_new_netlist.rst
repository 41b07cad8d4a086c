10 New netlist, buffers released from the strip
===============================================

A new netlist arrived during the run (92,543 cells, 29,673 registers, synthesized from
commit 218d20f), so this run is the whole flow on it with run 09's two fixes. The core
came out at 185.06 x 278.10 um (57.88%).

::

    domains: 53 buffers left PD_AO, 1210 joined it, 1264 cells moved to their side of its edge
    [INFO CTS-0901]  Latency 403.5 - 436.1 ps, skew 32.6 ps, largest slew at a register 104.2 ps, wire 45427 um
    [INFO DRT-0199]   Number of violations = 0.
    clamp check PASS
    PASS  slack        54 of 54 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.019087 hold_slack_ns=0.004586
    fail slew/func/SS: 52 pins over; worst g_lane[0].u_lane.g_slot[32].u_index_gate.u_icg/SE 0.3317 ns (at most 0.32)

The clamp check found all 719 nets from the switched domain clamped. It notes that 443
clamps were swapped to LVT or SLVT by the repairs, where the isolation strategy names
``AND2x2_ASAP7_75t_R``.

The slew faults moved. All 52 pins lie on the buffer trees of ``test_mode`` (29 clock
gate enables behind one BUFx2 with 53 loads) and of ``scan_en`` (inverters with 11 loads
at the far end). The constraints hold both ports constant in every mode, so the
repair's timer sees no slew on these trees, while sign-off checks it. The electrical
repair now runs with the two ports free (``repair_electrical`` in ``flow/setup.tcl``),
and the constraints are read again after it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS (flow, extracted / sign-off)
     - +15.5 ps / +19.1 ps
   * - worst hold slack (flow FF, extracted / sign-off)
     - +4.6 ps / +4.6 ps
   * - global route
     - 67 edges over the reduced capacity, none over the tracks
   * - router DRC, antennas
     - 0, 0
   * - standard cells, taps, fill
     - 119,162 (18,554 um2), 8,396, 135,549
   * - hold cells
     - 10,811
   * - utilization, SLVT share
     - 63.18%, 4.86%
   * - floorplan check, clamp check
     - pass, pass
