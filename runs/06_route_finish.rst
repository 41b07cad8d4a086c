06 First route and finish
=========================

Global and detailed routing, antennas, fill, DEF and GDS on run 05's clock tree. The
first report after detailed routing still timed on the global-route estimates, and the
finish stage timed with no wires at all, because the router's extraction reaches the
timer only through a parasitics file:

::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.
    slow setup wns 0.0 tns 0.0 hold wns -29.1
    fast setup wns 0.0 tns 0.0 hold wns -20.4

The -20.4 ps was a path into a result memory with a wire of 0 ps. ``flow/route.tcl``
and ``flow/finish.tcl`` now write the extraction as SPEF and read it back before they
report. On the extracted wires:

::

    [INFO GRT-9010] 78 gcell edges exceed the adjusted capacity by 78 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9905] check_wiring: 0 faults.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS, extracted
     - +17.9 ps
   * - worst hold slack, FF, extracted
     - +5.5 ps
   * - hold cells added on the global routes
     - 3,338 (total 10,395)
   * - router DRC, antennas, open nets
     - 0, 0, 0
   * - standard cells, fill
     - 120,349 (18,514 um2), 139,242 fill
   * - utilization, SLVT share
     - 62.79%, 5.34%

The global route exceeds the capacity with 25% held back on 77 to 85 edges, by the west
pins of the result memories and the south pins, and no edge exceeds its real tracks.
A sign-off run of ``slack``, ``parasitics`` and ``electrical`` on this finish DEF passed
slack in all 54 items (func, shift and bist, every corner) and failed one electrical
item:

::

    fail port_buffers: 667 ports meet logic with no buffer or pad between: bank0_req_index[0], ...

The outputs are driven straight by the clamp AND gates (res_data, bank requests,
scan_out, cmd_ready, res_valid) and some inputs go straight into logic. Run 07 adds
port buffers. The clock check of that sign-off run did not finish within 30 minutes and
was stopped, so clock slew and port-register skew were not judged on this layout.
