07 Port buffers
===============

``buffer_ports`` now runs after the timing-driven placement, before the first repair.
It added 2,150 input and 633 output buffers (BUFx3, SLVT). The output buffers behind the
clamps pass an always-on signal to a port, so they join ``PD_AO`` (681 buffers joined
the strip in all).

The extra stage cost the bank ready inputs about 25 ps, and the extracted timing missed:

::

    route:  slow setup wns -9.7 tns -12.3 hold wns 0.0

The worst path runs ``bank1_req_ready`` through the new input buffer, a NOR2, an OR2x6,
a hold cell (HB1xp67, 36 ps at SS) and an OAI322 into ``req_tag[4]``. The same class of
path had +9.3 ps on the global routes, so the extraction was about 19 ps slower than the
estimate there, and the hold repair on the global routes had placed its delay cell on
the one path that min and max share.

Fix for run 08: the repair on the global routes keeps 20 ps of setup slack in hand
(``ROUTE_SETUP_MARGIN``), and the hold repair there is held to the same setup margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - ports without a buffer
     - 667
     - 0 (by the flow's count, sign-off not run)
   * - worst setup slack, SS, extracted
     - +17.9 ps
     - -9.7 ps
   * - TNS, SS, extracted
     - 0
     - -12.3 ps
   * - clock latency, core_clk (SS)
     - 438 - 462 ps
     - 400 - 429 ps
