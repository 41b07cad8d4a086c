18 Capture mode on run 17's layout
==================================

Scan capture, with ``scan_en`` low and ``test_mode`` high, had no timing mode. The
``capture`` mode (``constraints/hpe_capture.sdc``) holds those two inputs by case
analysis and runs both clock ports at the 10 ns shift clock, with the uncertainty,
derates, port figures and crossing bounds of the other modes. The reset crossings of
``signoff/hpe.toml`` name the mode, and its ports take the entry of the shift mode.
Each capture cycle pulses one clock port only (Integration notes, Scan test), so the
hold cut between ``core_clk`` and ``ring_clk`` stays. No layout was rebuilt: the mode
was judged on the finished layout of run 17 (release 1.1).

::

    signoff run signoff/hpe.toml -D layout=<run 17 build folder> \
      --only sdc,constrained,exceptions,slack,crossings --out <own folder>
    PASS  crossings    25 of 25 items passed, 198 s
    PASS  slack        72 of 72 items passed, 767 s

Slack
-----

Capture hold equals func hold at every endpoint that both modes time, at both
corners. The two modes share the clock tree, the uncertainty and the derates, and hold
between registers of one clock does not depend on the period. ``test_mode`` reaches only
the test enables of the 317 clock gates and the masks of the sequencer's clamp holds in
``u_ao``, so setting it high opens the gates, which pass the clock through the same arc
as in func, and takes paths away without adding any. The six first stages of
``u_ao/u_handshake_sync`` lose their hold check in capture, because their only path
inside ``ring_clk`` comes from the internal clamp hold, which test mode masks.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (ps)
     - func, SS
     - capture, SS
     - func, FF
     - capture, FF
   * - worst setup
     - +19.5
     - +83.4
     - +157.1
     - +218.6
   * - worst hold, every endpoint
     - +18.0
     - +18.0
     - +7.2
     - +7.2
   * - worst hold at a functional data pin
     - +40.9
     - +40.9
     - +15.8
     - +15.8
   * - hold endpoints
     - 60,824
     - 60,818
     - 60,824
     - 60,818

The worst hold path of capture at FF is a shift path, checked in every mode:
``g_hash_lane[2].u_hash_lane.hashed_bank[0]`` to the scan input of
``g_hash_lane[3].u_hash_lane.hashed_key[34]``, on one ``core_clk`` leaf, +7.2 ps. The
worst at a functional data pin is ``g_lane[0].u_bank_port.ret_data[334]`` to
``g_lane[0].u_lane.compare_line[334]``, +15.8 ps. At SS they are ``u_cmd_in.ended_hit[1]``
to the scan input of ``g_lane[2].u_lane.rec_batch[1]`` (+18.0 ps) and
``g_lane[1].u_lane.match_state[2]`` to ``g_lane[1].u_lane.rec_word[13]`` (+40.9 ps).

Capture setup is bound by the 740.7 ps bound of ``iso_en`` to the outputs
(``res_data[324]``, +83.4 ps at SS) and by the bounds between the clocks
(``u_cfg_shadow.cfg_word_index[0]`` to ``u_ao/response[0]``, +148.3 ps), which are the
same in every mode. Paths inside one clock have the whole 10 ns period.

Crossings
---------

Capture has the crossings of func less the 622 from the port hold
(``other/u_ao/hold_ports``), which test mode masks. ``core_rst_n`` reaches
``u_core_reset_sync.meta`` and ``ring_rst_n`` reaches ``u_ao.u_ring_reset_sync.meta``,
each taken by its reset entry.

Hold repair
-----------

The flow repairs hold in func only (``flow/cts.tcl`` and ``flow/eco.tcl``), and that
covers capture as long as test mode adds no path and the two domains are never clocked
together. In a session of the router's timer on run 17's finished database, the capture
constraints clocked all 29,994 register clock pins, as the func constraints did, and the
register behind a clock gate that sets the tree's insertion delay
(``u_packer.g_buffer[0].g_slot[3].record_q[37]``) had the same hold slack, 116.31 ps,
in both. So no repair in capture is needed.

Left out
--------

The run above was stopped by the machine running out of memory after slack and
crossings had passed, so the sdc, constrained and exceptions checks have no verdict from
it. The whole sign-off, and the layout of release 1.2, are still to be judged in
capture.
