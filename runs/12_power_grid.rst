12 Power grid for the bump array
================================

Run 11's layout failed the static drop check at the workload's power (267 mW, typical
corner, 0.7 V). The limit at the workload is 2.4% per rail (Specification, Power grid and
bumps). Each bump was fed at one point, a 1.6 um square on one M9 strap:

::

    VDD_SW  Average IR drop  : 1.00e-01 V   Worstcase IR drop: 1.27e-01 V   Percentage drop  : 18.15 %
    VSS     Average IR drop  : 1.13e-01 V   Worstcase IR drop: 1.56e-01 V   Percentage drop  : 22.34 %
    M9,69.8600,68.4150,M9,69.8600,69.2150,3.458e-02

The last line is the most heavily loaded segment of the current map. Nearly all of a bump's
34.6 mA ran 9.4 um north along a single 1.6 um M9 strap before it met an M8 strap of its
net, which is about 80 mV at 0.4 ohm a square. The rest of the drop came from the thin
M8 and M9 mesh (12.5 um pitch) and from the register files, whose M4 bars met only one
or two 0.12 um M5 straps with two cuts each. The worst M5 to M6 vias beside them carried
2.6 mA through 2.95 ohm.

Changes
-------

- Feed points. ``flow/power_sources.tcl`` now writes a strap-wide square every strap
  width along each M9 strap of the bump's own net that lies wholly under its 16 um pad, so
  a bump lands on every such strap over its whole length under the pad (8 squares a
  strap, one or two straps for a switched bump and three or four for a ground bump).
- M8 and M9. These layers carry no signals, so the straps are at the deck's largest width
  (2.0 um) and its wide-metal spacing (1.0 um). M8 pairs repeat every 6 um. M9 pairs repeat
  every 9 um, and ``flow/pdn.tcl`` adds one more ground strap in each gap, with a via array
  to every ground strap on M8 that it crosses. The ground bumps lie only in every other row
  above the strip, so the ground current from the south half runs up to 100 um to its
  bumps, twice as far as the switched rail's, and ground gets two thirds of M9.
- M7 pairs every 5.4 um with 0.072 um between the two nets (was 10.8 um and 0.544 um),
  which blocks about 21% of the M7 tracks against 15% before. M5 straps are 0.216 um
  (4 cuts to M6, was 2). M6 is unchanged.
- Macros. The macro grid draws its own M5 straps over each macro, 0.408 um every 2.7 um,
  joined to the M4 bars (7 cuts) and to the core's M6 (7 cuts). pdngen cuts the core's M5
  straps back around the macros.

Results
-------

Step 1 was the new feed points with the symmetric M8 and M9 mesh (6 um pitch), 0.216 um
M5 and 0.216 um macro straps. Step 2 moved a third of the switched rail's M9 to ground.
Step 3 added the M7 and macro strap changes to step 2 and is the state of the scripts.

.. list-table::
   :header-rows: 1

   * - rail, worst static drop
     - run 11
     - step 1
     - step 2
     - step 3
   * - ``VDD_SW``
     - 18.15% (127 mV)
     - 2.89% (20.3 mV)
     - 3.53% (24.7 mV)
     - 3.01% (21.1 mV)
   * - ``VSS``
     - 22.34% (156 mV)
     - 4.39% (30.7 mV)
     - 3.80% (26.6 mV)
     - 3.21% (22.5 mV)
   * - ``VDD_AO``
     - 0.69% (4.9 mV)
     - 0.20% (1.4 mV)
     - 0.21% (1.5 mV)
     - 0.21% (1.4 mV)
   * - feed points (``VDD_SW`` / ``VSS`` / ``VDD_AO``)
     - 12 / 8 / 4
     - 230 / 144 / 70
     - 138 / 208 / 42
     - 138 / 208 / 42

In every step the worst point is a lane's register file: a north lane's key file near
y = 200 um on ``VDD_SW``, midway between the switched rows at 159.8 and 259.8 um,
and lane 3's key file at (163.0, 60.9) um on ``VSS``, in the south band that the ground row
at 109.8 um feeds alone. Standard cells read 2 to 4 mV less than the register files. Step 3 (267.4 mW):

::

    fail drop/VDD_SW: 3.0099 % (at most 2.4), 21.1 mV at g_lane[0].u_lane.u_key_file.u_macro (26.32, 196.176)
    fail drop/VSS: 3.2111 % (at most 2.4), 22.5 mV at g_lane[3].u_lane.u_key_file.u_macro (163.048, 60.912)
    VDD_SW  Average IR drop  : 6.56e-03 V
    VSS     Average IR drop  : 8.39e-03 V

Every step routed with no router violation and met setup and hold in the flow's
extracted report.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - step 3
   * - worst setup / hold slack, flow report (extracted)
     - +16.2 / +4.6 ps
     - +17.5 / +4.4 ps
   * - router violations
     - 0
     - 0
   * - gcell edges over adjusted capacity (all with free tracks)
     - 48
     - 39
   * - utilization
     - 63.23%
     - 63.09%

Open
----

Both ``VDD_SW`` and ``VSS`` stay above 2.4%. The drop is now spread over the mesh between
the bump rows rather than held at the feed points, and M8 and M9 are already at the
largest width and the least spacing that the deck allows, at 0.4 ohm a square. Moving M9
between the rails only trades one rail's drop for the other's (steps 1 and 2). The ground
rows are 100 um apart, and the south band up to 110 um has no ground bump above the strip.
Within the grid, wider M6 straps (0.288 um now) and denser M5 remain, each worth a few
percent of the drop, so the limit needs more ground bumps in the array or a thicker top
metal.

A fourth layout with step 3's grid and the symmetric M9 of step 1 was built but not
judged. Not run on this layout: the sign-off's slack, DRC and LVS checks (the M8 and M9 straps
are at the deck's largest width of 2.0 um), and the rebuilt bump file, since
``signoff/hpe.bumps.toml`` still holds run 11's feed points and must be copied from the
build's ``power_sources.toml``. The drop figures of all steps were judged with that
build's own feed points.
