15 Timing exceptions on run 13's layout
=======================================

The constraints hold 19 exceptions: seven case analyses in the three mode files and
twelve path exceptions in ``constraints/crossings.sdc``, which every mode reads. There is
no multicycle path, disabled arc, clock group or clock on an inner pin. This record
counts the endpoints that each exception covers on run 13's finished layout (extracted
parasitics, clocks propagated), and holds each against its written reason. No layout
was rebuilt.

::

    make exceptions_report NUM_CORES=4 RESULTS_DIR=<run 13 build folder> REPORTS_DIR=<own folder>
    exceptions_report: mode func from constraints/hpe_func.sdc
    exceptions_report: mode shift from constraints/hpe_shift.sdc
    exceptions_report: mode bist from constraints/hpe_bist.sdc
    exceptions: 19 exceptions, each matches endpoints in some mode

Method
------

``flow/exceptions_report.tcl`` reads the layout and one mode's constraints in a session
of its own. Each command that removes or changes a check is recorded with the file and
line that set it as the constraints are read. The twelve path exceptions are then taken
back, the timer lists the worst path to every endpoint that each one names, on the sides
that it acts on, and the exceptions are set again. The script fails unless the
constraints then time as many endpoints as before. The endpoints are counted by kind,
capture clock and unit, with the registers that start the named paths. A set_max_delay
counts as binding an endpoint where the path there ends on a bound of its value. A case
analysis covers the endpoints in the fanout of the held pins through every arc, split
into those left without any check and those still checked, with the registers that
still reach the latter. ``make exceptions_bad_inputs`` shows the target failing on an
exception that matches nothing and on a mode whose constraints cannot be read.

Each mode times 62,483 setup endpoints (62,463 in bist, where the case analysis on the
BIST enables leaves 20 pins constant), and 61,449, 61,443 and 61,429 hold endpoints.
Over the three modes that is 187,429 setup endpoints, and the path exceptions name
6,258 endpoints a mode, 18,774 in all, counted once for each exception. Both are the
figures that the whole sign-off of run 13 recorded.

Exceptions
----------

Every count is the same in each mode that reads the exception. A cut inside one clock
is a false path whose named paths start and end on the same clock. The input delays of
``iso_en``, ``pwr_good`` and ``ring_rst_n`` are on ``ring_clk`` and that of
``core_rst_n`` on ``core_clk``, so their paths into synchronizers of the same clock are
such cuts.

.. list-table::
   :header-rows: 1
   :widths: 11 17 26 17 15 14

   * - exception
     - set
     - endpoints covered
     - written reason
     - coverage against the reason
     - proof or assertion
   * - ``hpe_func.sdc:6``
     - ``set_case_analysis 0`` on ``scan_en``
     - 29,673 register data pins (the scan enable of every flop), no check left
     - functional use holds the scan enable and test mode low
     - matches
     - no cut
   * - ``hpe_func.sdc:8``
     - ``set_case_analysis 0`` on ``test_mode``
     - 1,167, of which 317 clock gate test enables lose their check, and 622 output
       ports and 228 register data pins in ``u_ao`` are still checked
     - test mode low: the sequencer's clamp holds and the functional clock gates act
     - matches
     - no cut
   * - ``crossings.sdc:9``
     - ``set_max_delay 740.7 -ignore_clock_latency -from core_clk -to ring_clk``
     - 220 register data pins on ``ring_clk`` in ``u_ao`` (``status_value``,
       ``cfg_word_data`` and ``response`` 64 each, ``bist_value`` 22, handshake
       synchronizer 6), all bounded at 740.7 ps and started by ``status_data``,
       ``bist_result``, ``cfg_word_index``, four requests and acknowledges and the two
       load levels
     - core to ring: status word, BIST result, handshakes and word index, bounded
     - matches, but the reason calls the load-active and loaded levels handshakes
       (finding 2)
     - between clocks
   * - ``crossings.sdc:11``
     - ``set_false_path -hold -from core_clk -to ring_clk``
     - the same 220, no hold check left
     - core to ring: asynchronous, no hold relation
     - matches
     - between clocks
   * - ``crossings.sdc:13``
     - ``set_max_delay 740.7 -ignore_clock_latency -from ring_clk -to core_clk``
     - 1,752: 622 output ports and 1,130 register data pins on ``core_clk``
       (``u_cfg_shadow`` 1,061, ``u_status`` 66, the BIST request, power-on reset and
       port release synchronizers 1 each), all bounded at 740.7 ps
     - ring to core: configuration words, commit, power-on reset and clamp holds,
       bounded
     - wider than the reason: the status fetch and BIST start (67 endpoints) are not
       named (finding 1)
     - between clocks
   * - ``crossings.sdc:15``
     - ``set_false_path -hold -from ring_clk -to core_clk``
     - the same 1,752, no hold check left
     - ring to core: asynchronous, no hold relation
     - matches
     - between clocks
   * - ``crossings.sdc:24``
     - ``set_max_delay 740.7 -ignore_clock_latency -from iso_en -to [all_outputs]``
     - 622 output ports, every output of ``PD_SW``, bounded at 740.7 ps (the 11
       always-on outputs, ``ring_out`` and ``scan_out[17:16]``, have no path from
       ``iso_en``)
     - iso_en drives the port clamps without a clock, so every output clamps within one
       core period of it
     - matches
     - no cut
   * - ``crossings.sdc:27``
     - ``set_max_delay 4000 -ignore_clock_latency -from iso_en``
     - 843 named, of which 221 register data pins on ``ring_clk`` in ``u_ao`` are
       bounded at 4 ns (its synchronizer 1, handshake synchronizer 6, ``status_value``,
       ``cfg_word_data`` and ``response`` 64 each, ``bist_value`` 22) and the 622 output
       ports take the bound of line 24
     - elsewhere iso_en reaches its synchronizer and, through the clamps into the
       always-on domain, registers on ring_clk: bounded to one ring period
     - matches (see the note on a narrower form below)
     - no cut
   * - ``crossings.sdc:29``
     - ``set_false_path -hold -from iso_en``
     - the same 843 with no hold check left, 221 inside ``ring_clk`` and 622 from
       ``ring_clk`` to outputs on ``core_clk``
     - iso_en: asynchronous input, no hold relation
     - matches
     - none (gap 1)
   * - ``crossings.sdc:32``
     - ``set_max_delay 4000 -ignore_clock_latency -from pwr_good``
     - 1: ``u_ao/u_power_good_sync.meta``
     - pwr_good goes to its synchronizer on ring_clk only, bounded to one ring period
     - matches
     - no cut
   * - ``crossings.sdc:34``
     - ``set_false_path -hold -from pwr_good``
     - the same 1, inside ``ring_clk``
     - pwr_good: asynchronous input, no hold relation
     - matches
     - none (gap 2)
   * - ``crossings.sdc:37``
     - ``set_max_delay 740.7 -ignore_clock_latency -from core_rst_n``
     - 1: ``u_core_reset_sync.meta``
     - each reset goes to its reset synchronizer only, bounded to one period of its clock
     - matches
     - no cut
   * - ``crossings.sdc:39``
     - ``set_max_delay 4000 -ignore_clock_latency -from ring_rst_n``
     - 1: ``u_ao/u_ring_reset_sync.meta``
     - ring reset, on ring_clk (under the comment of line 37)
     - matches
     - no cut
   * - ``crossings.sdc:41``
     - ``set_false_path -hold -from {core_rst_n ring_rst_n}``
     - 2: the first stage of each reset synchronizer, each inside its own clock
     - resets: asynchronous inputs, no hold relation
     - matches
     - none (gap 3)
   * - ``hpe_shift.sdc:6``
     - ``set_case_analysis 1`` on ``scan_en``
     - 29,673 register data pins (scan enables), no check left
     - scan shift: every flop takes its scan input
     - matches
     - no cut
   * - ``hpe_shift.sdc:8``
     - ``set_case_analysis 1`` on ``test_mode``
     - 1,167, split as in func (in shift the paths from ``ring_clk`` to the outputs
       start only at ``iso_en``, not at the sequencer's port hold)
     - test mode high: clock gates are open and only iso_en clamps the ports
     - matches
     - no cut
   * - ``hpe_bist.sdc:6``
     - ``set_case_analysis 0`` on ``scan_en``
     - 29,673 register data pins (scan enables), no check left
     - memory BIST runs in functional use: scan enable low
     - matches
     - no cut
   * - ``hpe_bist.sdc:8``
     - ``set_case_analysis 0`` on ``test_mode``
     - 1,167, split as in func
     - test mode low: the sequencer's clamp holds and the functional clock gates act
     - matches
     - no cut
   * - ``hpe_bist.sdc:15``
     - ``set_case_analysis 0`` on the output (QN) of ``bist_q[0]`` in each of the 20
       memory wrappers
     - 2,312, of which 2,272 macro pins and the 20 wrappers' ``bist_read_q`` are still
       checked, reached only from the wrappers' ``bist_q`` registers, and 20 scan inputs
       (SI) of other flops lose their check
     - each memory wrapper selects its macro inputs with the registered enable bit of
       bist_ctl (bist_q[0]), held at the value that means enabled, and the wrapper input
       multiplexer is on the BIST side
     - wider than the reason by the 20 scan inputs (finding 3)
     - no cut

Findings
--------

1. ``crossings.sdc:13`` covers more than its reason. Besides the configuration words,
   commit, power-on reset and clamp holds, it bounds the status fetch (``status_req``
   into ``u_status.u_request_sync``, and the counter number ``status_sel`` into
   ``u_status.status_data`` and ``fetch_carry``, 66 endpoints) and the BIST start
   (``bist_req`` into ``u_mbist.u_request_sync``, 1 endpoint). These are crossings that the
   Specification lists under Crossings, so the scope is right and the reason is short. Proposed
   form: the same command under the comment "ring to core: configuration words, commit,
   status fetch with its counter number, BIST start, power-on reset, port release and
   clamp holds, bounded", with the same 1,752 endpoints.
2. ``crossings.sdc:9`` names ``cfg_load_active`` and ``cfg_ready`` among its startpoints,
   which the Specification lists under Crossings as levels through ``hpe_sync``, not
   handshakes. Proposed form: the same command under "core to ring: status word, BIST
   result, handshakes, load-active and loaded levels and word index, bounded", with the
   same 220 endpoints.
3. ``hpe_bist.sdc:15`` holds the enable pin itself, and that pin also drives the scan
   input of the next flop on its chain (for example ``g_lane[0].u_lane.match_state[33]``,
   ``u_cmd_in.write_address[13]``, ``u_mbist.armed``). Those 20 scan inputs lose their
   check in bist. The same paths are timed in func at the same period, so no check is
   lost over the modes, but the reason names only the wrapper multiplexers. Proposed
   form: hold the loads of the enable instead of its pin, following the net through
   buffers and inverters (an inverter flips the value) and leaving out every ``SI`` pin.
   A copy of ``hpe_bist.sdc`` in that form, counted by the same report, covers 2,292
   endpoints (the 2,272 macro pins and 20 ``bist_read_q``, started by the same 220
   wrapper registers), and bist then times 62,483 setup endpoints like func.
4. The Specification, Clocks and modes (Port budgets), says that the paths of all four
   asynchronous inputs are bounded to one ``core_clk`` period. The constraints bound
   ``core_rst_n``, and ``iso_en`` to the outputs, at 740.7 ps, but ``iso_en`` to the
   registers, ``pwr_good`` and ``ring_rst_n`` at one ``ring_clk`` period (4 ns), as
   their comments say. The specification or the constraints must be brought into line.

Line 27 names every path from ``iso_en`` and binds only the 221 on ``ring_clk``,
because line 24 is the more specific one for the outputs. It matches its reason, but a
later path from ``iso_en`` to a ``core_clk`` register would take the 4 ns bound without
notice. ``-to [get_clocks ring_clk]`` would name the same 221 endpoints.

Changes
-------

Findings 1, 2 and 4 were mended in the comments of ``constraints/crossings.sdc`` and in
the Specification, Clocks and modes, which now gives each asynchronous input its own
bound. Finding 3 was applied as proposed: ``constraints/hpe_bist.sdc`` holds the loads of
each BIST enable through buffers and inverters and leaves every ``SI`` pin out. The
narrower ``-to [get_clocks ring_clk]`` on line 27 was tried and taken back, because
synthesis reads the func constraints and gave a different netlist with it, which would
have moved the layout of run 14; the line binds the same 221 ends either way. The comment
changes and the bist file leave the synthesized netlist unchanged (compared byte for
byte), so run 14's layout stands.

Cuts inside one clock
---------------------

A multicycle or false path inside one clock needs a proof or a testbench assertion.
Three lines have such paths, and neither the testbench nor the documents hold a proof or
an assertion for any of them.

- Gap 1, ``crossings.sdc:29``: 221 hold checks inside ``ring_clk``, into the
  ``iso_en`` synchronizer, the handshake synchronizer and the clamped always-on
  registers.
- Gap 2, ``crossings.sdc:34``: the hold check of ``u_ao/u_power_good_sync.meta``.
- Gap 3, ``crossings.sdc:41``: the hold checks of both reset synchronizers' first stages.

What the repository has is an argument and function checks. The Specification, Clocks
and modes (Port budgets), states that these inputs reach only synchronizers and the
clamps, and the Interface specification, Resets, asks that each of them stays at a
level for at least two cycles of the clock that samples it (three when this record was
first written). The testbench checks
that every switched output is 0 at once when ``iso_en`` rises and while it is high, but
nothing on the hold side of these paths. The report above shows the structure that the
argument needs: lines 34 and 41 name only the first stage of a two-stage synchronizer,
and line 29 names its synchronizer, the handshake synchronizer and the 214 always-on
registers behind the clamps.

The testbench now holds assertions for the three cuts, in ``tb/hpe_async_checks.sv``,
which ``make async_checks`` binds into the ``power``, ``corereset``, ``ringreset``,
``bist`` and ``phases`` runs on the RTL. A hold violation on one of these paths makes a
first stage take a change at the edge before the one that it would otherwise take. The
checker overwrites each first stage so that it catches every change of its input on time
or one edge early, drawn at random (in ``phases`` also one edge late), and does the same
for each bit of the handshake synchronizer where a clamp moves with ``iso_en``. The
``phases`` run moves all four inputs at random phases of their clocks. Each assertion
fails on a broken variant in ``make async_checks_bad_inputs``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - cut
     - assertion
     - runs that hold it
   * - ``crossings.sdc:29``
     - ``u_ao/u_iso_sync``: ``held``, ``follows``, ``only_after_input`` and ``on_edge``
       (the output changes once, two edges after the input, one edge sooner or later
       after an early or late catch, and only at a rising edge); handshake synchronizer:
       ``isolated_handshakes`` (every bit 0 after three edges of ``iso_en`` high);
       ``cfg_word_data`` and ``response``: ``capture_near_iso`` (no enable within one
       ring cycle of an ``iso_en`` edge); ``status_value`` and ``bist_value``:
       ``trusted_near_iso`` (a word taken there is not made fresh)
     - all five pass, and ``make async_fetch_at_iso`` since commit 040be1d (finding 5)
   * - ``crossings.sdc:34``
     - ``u_ao/u_power_good_sync``: ``held``, ``follows``, ``only_after_input``,
       ``on_edge``
     - all five pass
   * - ``crossings.sdc:41``
     - ``u_ao/u_ring_reset_sync`` and ``u_core_reset_sync``: ``held``, ``follows``,
       ``only_after_input``, ``on_edge``
     - all five pass

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - run
     - first stages
     - ``iso_en`` changes (early, on time, late)
     - ``pwr_good``
     - ``ring_rst_n``
     - ``core_rst_n``
   * - ``power``
     - early
     - 5 (1, 4, 0)
     - 5 (2, 3, 0)
     - 3 (2, 1, 0)
     - 1 (1, 0, 0)
   * - ``corereset``
     - early
     - 1 (0, 1, 0)
     - 1 (1, 0, 0)
     - 1 (1, 0, 0)
     - 29 (13, 16, 0)
   * - ``ringreset``
     - early
     - 1 (0, 1, 0)
     - 1 (1, 0, 0)
     - 5 (3, 2, 0)
     - 1 (1, 0, 0)
   * - ``bist``
     - early
     - 3 (1, 2, 0)
     - 3 (2, 1, 0)
     - 5 (3, 2, 0)
     - 5 (3, 2, 0)
   * - ``phases``
     - early or late
     - 17 (9, 7, 1)
     - 17 (8, 3, 6)
     - 17 (9, 5, 3)
     - 17 (10, 5, 2)

The existing runs move each input at one phase (``ring_rst_n`` at 0.02 of the ring cycle,
``core_rst_n`` at 0.14 of the core cycle). In ``phases`` the changes fall between 0.20 and
0.97 of the ring cycle for ``iso_en``, 0.06 and 0.98 for ``pwr_good``, 0.02 and 0.46 for
``ring_rst_n`` and 0.09 and 0.41 of the core cycle for ``core_rst_n``. The resets move in
the first half only, because the bench samples them at the falling edge. Every other power
cycle of ``phases`` runs behind a ``POWER`` of 2, so that ``iso_en`` also falls after the
internal clamps have opened. The five runs took 1 to 2 s each in the simulator.

5. The RTL does not keep ``status_value`` and ``bist_value`` from being enabled next to
   an ``iso_en`` edge. Each loads at the first ring edge at which its synchronized
   acknowledge is high, whatever ``iso_en`` does, and instead marks the fetch broken
   from the synchronized ``iso_en`` and the core's synchronized ready. That mark comes
   through first stages of their own, so it holds only while they catch the edge no
   later than the acknowledge's first stage. ``make async_fetch_at_iso`` runs
   ``phases`` with a status fetch of counter 7 under way at each ``iso_en`` rise:
   ``status_value`` is enabled four times at the ring edge before or after it. With seed 3,
   the acknowledge's first stage caught the closing clamp one edge early (a hold
   violation of line 29) while those of ``iso_en`` and core ready caught it one edge
   late. The drain then ended before either was seen, ``STATUS_DATA`` was made fresh
   with the clamp's 0, and after the power cycle counter 7 read 0 without the error
   flag, against the Interface specification, Registers, which requires a value fetched after the
   ``STATUS_SEL`` write. One edge between the two first stages is enough, so the fault
   does not need both a hold and a setup violation. ``bist_value`` has the same
   structure (its abort mark), but no run ends a BIST at an ``iso_en`` edge.

   Commit 040be1d changes the always-on unit with this failing run as its reason: the
   drain of a status fetch and of a BIST result stays open two ring cycles after the
   acknowledge falls, the most by which two first stages can differ, and the fetch is
   judged at its end. ``make async_fetch_at_iso`` then passes, ``trusted_near_iso``
   fails as before when the status guard is held off (``make async_checks_bad_inputs``),
   and ``BIST_CTRL`` reads as running two ring cycles longer (486). A capture next to an
   ``iso_en`` edge cannot be avoided, since a fetch can be under way at any edge of an
   asynchronous input, so ``capture_near_iso`` now holds only ``cfg_word_data`` and
   ``response``, and the status word and BIST result are held to ``trusted_near_iso``.

``cfg_word_data`` and ``response`` were never enabled within a ring cycle of an
``iso_en`` edge. The word capture waits for the word request, which passes the same clamp
and then two stages, so it comes more than one ring cycle after an edge at which the clamp
opens. ``response`` loads only on an address flit, when the column mux selects the ring
address rather than the clamped word index. The engine's idle flag does not cover a
configuration load, so a power-down during a load could meet a word capture. That word
goes only to the core being switched off, and no run drives the case. The comments in
``crossings.sdc`` were left as they were, because a change there, even to a comment,
changes the synthesis inputs and would rebuild the layout.

Not checked
-----------

Each endpoint is counted once, from its worst named path; the number of paths was not
counted. A set_max_delay is told from another only by its value, so lines 13 and 24,
both at 740.7 ps, are not told apart at the output ports. A case analysis is counted
from the fanout of its pins: the arcs that the scan flops disable by their own
conditions (the scan input arcs qualified by the scan enable) and constants from tie
cells are not attributed to any exception. The counts hold for run 13's layout only,
since buffer and register names change with each layout. The proposed forms were
counted by the report, not timed for slack or run through sign-off, and
``constraints/`` is unchanged. The derates, and the zero input delays that give the
asynchronous inputs an arrival, remove no check and were not counted.

The assertions on the asynchronous inputs run on the RTL, where the checker overwrites the
first stages. No netlist was simulated with them and no path delay was modelled, so an
early or late catch stands for any hold or setup violation on these paths. A BIST ending at
an ``iso_en`` edge and a power-down during a configuration load were not driven.
