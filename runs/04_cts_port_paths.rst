04 Clock tree: bank ready paths and hold at the returns
=======================================================

With the supplies fixed the clock tree stage completed, with setup failing on one
group only:

::

    slow setup wns -34.0 tns -1454.5 hold wns 0.0
    [INFO LPN-0116] The worst path runs from bank2_req_ready to g_lane\[2\].u_bank_port.req_index\[0\]$_SDFFE_PP0P_/D, with slack -33.969.

All 85 failing ends run from ``bankN_req_ready`` into the skid buffer of that bank
(``req_index``, ``req_tag``, ``req_valid``, ``spare_valid``). The breakdown of the worst
one:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - input delay
     - 408.0
   * - port, repeaters and logic (3 gates, 5 buffers)
     - 252
   * - setup
     - 25.7
   * - uncertainty
     - 22.0
   * - capture clock against the mean arrival (skew)
     - -67.3
   * - distance from the pin
     - 151 um

Two causes were found, neither in the RTL. The skid buffer registers were placed near
their lanes, 124 to 151 um from the ready pins (run 02), so 76 ps went to repeaters.
Placement met timing with ideal clocks and could not see the second cause: port budgets
count from the mean clock arrival at the port registers, and that reference carries the
late derate over the whole insertion delay while the capture register carries the early
one, with no common-path credit. At 520 ps of latency that is about 55 ps. The same
effect made every return register (``ret_data``, about 1,900 ends) miss hold by 41 ps at
both corners, which with buffers of 12 ps took most of the 13,351 hold buffers.

Fixes for run 05:

- The output register, spare entry and accept flags of each bank port are placed in a
  box of 12.96 x 5.4 um just above the strip, beside their request pins
  (``REQUEST_PATTERN`` in ``flow/settings.tcl``). The lane's path into the skid buffer
  has a whole cycle for the distance, and the registered space flag back to the lane
  had 141 ps of slack.
- The skew bound is derived from the sign-off rule (port registers within 30 ps of
  their mean) as 60 ps instead of 30. Trees built without repair gave:

  .. list-table::
     :header-rows: 1

     * - bound
       - latency (ps)
       - skew (ps)
     * - 30 ps
       - 510 - 537
       - 26.4
     * - 60 ps
       - 453 - 475
       - 21.3
     * - none
       - 410 - 443
       - 32.5

- Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
  general list of barred cells excludes. HB4xp67 gives 34 to 60 ps at FF, three buffers'
  worth.

Not changed: the clock port's driver (``BUFx2`` from the constraints) and a root of
134 ps before the first branch, and the depth of the tree at SS.
