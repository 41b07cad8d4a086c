08 Setup margin on the global routes, and sign-off hold
=======================================================

With 20 ps of setup slack kept in hand on the global routes, the extracted layout met
setup and hold in the flow's own report:

::

    route:  slow setup wns 0.0 tns 0.0 hold wns 0.0
            fast setup wns 0.0 tns 0.0 hold wns 0.0
    [INFO DRT-0199]   Number of violations = 0.

The worst setup path (bank ready into a skid buffer) had +5.3 ps and the worst hold path
+0.3 ps at FF. Sign-off on this finish DEF (``slack``, ``parasitics``, ``electrical``)
passed the port buffers and setup everywhere, and failed hold at FF and TT:

::

    PASS  electrical   19 of 19 items passed
    fail hold/func/FF: -0.006494 ns (at least 0), bank0_rsp_data[457] to g_lane[0].u_bank_port.ret_data[457]$_DFF_P_/D; 20 of 60227 endpoints miss, by 0.04184 ns in all
    fail hold/func/TT: -0.0003 ns (at least 0), bank1_rsp_tag[2] to g_lane[1].u_bank_port.ret_tag[2]$_DFF_P_/D; 1 of 60227 endpoints miss

The same failures stand in shift and bist. All 20 ends are return registers behind
input ports. The port budgets count from a reference register that the constraints pick
at the mean clock arrival when they are read. The flow read them behind the tree before
any wire was estimated or extracted, so its reference was the mean of a tree without
wires. Sign-off reads them on its own extraction and picked another register
(``g_lane[2].u_lane.compare_line[431]``, 216 ps at FF, early). The difference was enough
to turn +0.3 ps into -6.5 ps.

Fix for run 09: ``read_constraints_behind_tree`` in ``flow/setup.tcl`` reads the
constraints again each time the wires change behind the tree (after the placement
estimate in the clock tree stage, after each global-route estimate, and after the
extraction is read back), so that repair and reports use the reference that sign-off
will find.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - worst setup slack, SS, extracted (flow)
     - -9.7 ps
     - +5.3 ps
   * - worst hold slack, FF, extracted (flow)
     - met
     - +0.3 ps
   * - sign-off hold, FF
     - not run
     - -6.5 ps, 20 ends
   * - sign-off port buffers
     - not run
     - pass
   * - hold cells
     - not counted
     - 11,260
   * - standard cells, utilization, SLVT
     - not counted
     - 122,264, 63.09%, 6.99%
