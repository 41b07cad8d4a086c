Integration notes
=================

The hash-probe engine ``hpe`` is one hard block for each slice of the last-level cache. It connects to the slice's four banks on its west and east edges and to the slice's mesh stop, the register ring and the power controller on its south edge. Its ports, formats, registers and resets are specified in the Interface specification, and its floorplan, clocking and budgets in the Specification. This page gives what the chip must do for the block to work.

Bank interface
--------------

Each bank N connects to ``bankN_*`` and is served by its own probe lane. The bank must keep these rules.

- Every request taken (``bankN_req_valid`` and ``bankN_req_ready`` both high) is answered by exactly one line on ``bankN_rsp_*`` with the tag of that request. Lines can return after any latency and in any order.
- A request taken before a core reset of the engine is still answered. The engine drops the line, but it counts the request until its line returns and will not reuse the tag's epoch before then.
- Returns have no backpressure, and the engine takes one line a cycle on each bank.
- A request is held on the pins, unchanged, until it is taken. ``bankN_req_ready`` may change in any cycle and need not wait for valid.
- No line is returned for a request that was not taken. The engine would drop such a line and count it as a stale return.

Each lane has 64 requests in flight. The engine's own part of a round trip is seven cycles for a first-bucket probe and five for a chain step, so at the peak workload it keeps one line a cycle on a bank up to a bank latency of 57 cycles, from the take of a request to the return of its line. A longer latency lowers the rate in proportion and is otherwise handled. A build with fewer than four lanes holds the requests of its unused banks at 0 and ignores their returns.

Table layout
------------

Software builds the tables in reserved ways of the slice, so that a 14-bit bucket index names one set and way of a bank directly. Tables must follow these rules.

- A key's first bucket is the bank and index given by the hash of the Interface specification, Hash and bucket index, with the matrix and ``TABLE`` as configured. With fewer than four lanes the bank is taken modulo the number of lanes, and tables must be built with that mapping.
- Every bucket line has the layout of the Interface specification, Bucket line.
- A chain never leaves its bank. The next-bucket index is an index in the bank that holds the line, and the engine has no way to follow a chain into another bank.
- A chain longer than ``DEPTH_LIMIT`` buckets is cut there and flagged, and so is a looped chain.
- A table is not written while an open batch probes it, because each chain step reads the bank afresh and a chain changed during a probe can be followed partly old and partly new.
- A new matrix or table configuration takes effect at the next commit, and software commits between batches.

Clocks and resets
-----------------

``core_clk`` (1.35 GHz) and ``ring_clk`` (250 MHz) are independent. ``ring_clk`` must run whenever ``VDD_AO`` is up, because the ring and the power sequencer use it. ``core_clk`` must run during power-up, because the power-on reset and the configuration load are synchronous to it. It may stop while the domain is powered and the engine is idle, and a status fetch, a commit or a BIST start written meanwhile waits until the clock runs again. Either clock may run below its rated frequency, at any ratio to the other down to ``ring_clk`` at one fifteenth of ``core_clk`` (the block works with ``core_clk`` from 100 MHz to 1.35 GHz against ``ring_clk`` at 250 MHz). The bound comes from a core reset that cuts a configuration word handshake, after which the engine waits 64 ``core_clk`` cycles before its next request, and those must cover up to four ``ring_clk`` cycles in which the always-on side can still answer the old one. Cycle counts hold, and times given in ns are those at the rated clocks. In scan shift both clock ports carry the 100 MHz shift clock, and in scan capture only one of them is pulsed at a time (Scan test).

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and both edges of each are synchronized to the domain's own clock. The shortest level of each reset, and of ``pwr_good``, is given in the Interface specification, Resets.

Power sequence
--------------

The package regulator switches ``VDD_SW``. The power controller drives ``iso_en`` and ``pwr_good`` and must keep this order.

Power-down:

#. Software stops sending commands and waits until the engine is idle (status counter 7, bit 0) and every result line has been taken.
#. The controller raises ``iso_en``. The clamps act at once, without a clock.
#. The controller removes ``VDD_SW`` and lowers ``pwr_good``, and keeps it low for at least the level time of the Interface specification, Resets, so that the sequencer sees the power cycle.

Power-up:

#. At a cold start, ``pwr_good`` is low while ``VDD_AO`` comes up and stays low through the first ring reset, overlapping it for at least the same level time. Only a ring reset while ``pwr_good`` is low clears the configuration registers, the commit handshake and the sequencer.
#. The controller restores ``VDD_SW``.
#. Once the rail is up, the controller raises ``pwr_good``.
#. The controller then lowers ``iso_en``. It may do so at any time after ``pwr_good`` has risen, because the engine loads its configuration only once ``iso_en`` is low (Interface specification, Power sequence).
#. The sequencer releases the power-on reset once ``POWER`` has passed (Interface specification, Power sequence), and releases the port clamps once the engine has loaded its configuration. Commands are accepted from the first cycle in which ``cmd_ready`` is high.

If ``pwr_good`` is already high during the first ring reset, the configuration registers, ``POWER``, the commit handshake and the sequencer keep the state they powered up in, and no ring reset with the rail up changes it. The ``coldstart`` run shows what the block then does, from the start states that ``make bench`` gives it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - start state
     - outcome after the first ring reset with ``pwr_good`` high
   * - unknown (four-state)
     - every output of the switched domain stays unknown after ``iso_en`` falls
   * - all ones
     - the sequencer skips the power-on reset and goes to its last state with the port clamps still closed, and it leaves that state only when ``pwr_good`` falls, so ``cmd_ready`` never rises. The registers read all ones, with ``POWER`` at 65,535 and a commit pending.
   * - random, seeds 1 and 6
     - the columns and ``TABLE`` hold random values, ``POWER`` holds 64,082 and 62,373 ring cycles (about 0.25 ms), and a commit is pending. The sequencer is still counting ``POWER`` 3 us after ``iso_en`` falls.
   * - random, seeds 2 to 5
     - the synchronizers happened to start so that the ring reset still met a low ``pwr_good``, which cleared everything as in a regular start, and ``cmd_ready`` rose 492 ns after ``iso_en`` fell

The block is brought to its reset state by a power cycle: with ``iso_en`` high, the controller lowers ``pwr_good`` and applies a ring reset while it is low, and then writes the configuration and powers up as above. The ``coldstart`` run checks this recovery from each of these start states.

``iso_en`` must be high before the rail starts to fall and must stay high until ``pwr_good`` has risen again. The banks must have answered every request taken before the power-down by the time ``pwr_good`` rises, because the power-on reset clears the tag epochs and their counts. Step 1 of the power-down is needed because the clamps act asynchronously and cut any transfer that is under way.

Clamp values
------------

While the switched domain is isolated or off, every output that comes from it is 0. The list of these outputs is given in the Interface specification, Power sequence. ``ring_out`` and ``scan_out[17:16]`` come from the always-on domain and are never clamped. In ``test_mode`` only ``iso_en`` clamps.

Floorplan and bumps
-------------------

The block is a rectangle about 1.5 times as tall as wide, with the always-on strip along its south edge. The pin sides are given in the Specification, Pins. Signals use M1 to M7, and M8 and M9 carry the block's own power grid. The block leaves a keep-out for the slice's thermal sensor and droop detector (Specification, Regions), with no cells and no routing on M1 to M4.

The block must be placed on the chip's 50 um bump grid so that the south row of bumps over it lies over the always-on strip. That row carries ``VDD_AO``, and the rows above it alternate ``VDD_SW`` and ``VSS``, starting with ``VDD_SW``. The block's IR-drop budget covers its own grid from these bumps down, so no share of it is left for a top-level grid.

Spare cells
-----------

Every release carries 84 groups of spare cells, 8 in the always-on strip and 76 over the switched domain, so that a fault found after tapeout can be fixed in metal alone (Specification, Spare cells, which gives the plan, the mix of 27 cells in each group and the map). Every instance of a group is named ``spare_<domain>_<number>_<cell>_<index>`` (``spare_sw_15_nor2_0``), and ``spare_<domain>_<number>_tiehi`` and ``_tielo`` are its tie cells, which drive the nets ``spare_<domain>_<number>_tie_high`` and ``_tie_low``. Every input of a spare is on one of these two nets, its outputs are open, and each cell is placed fixed, so a spare joins no timing path and no scan chain until a metal-only change connects it. Every placed standard cell lies within 25 um of a group of its own domain. A group in the strip is powered from ``VDD_AO`` and may serve only always-on logic, and a group over the switched domain only switched logic. ``make spare_report`` lists the groups of a finished layout with their cells and reach.

The ``REVISION`` register (Interface specification, Registers) holds a block identifier of 0x4850, the base revision (0x13, the base layers that replaced release 1.2) and a metal revision of four bits, 0 in every release. A metal-only change raises the metal revision by moving the input that reads each changed bit from one tie cell to the other (Metal-only changes), so software can tell a fixed part from the release it was built on.

Hand-off views
--------------

``make views`` writes the views of the finished layout into ``build/hpe/views/`` and then checks them against each other. They are generated files and are not committed. The target brings the layout up to date first, so it rebuilds nothing while the finish stage is current, and each view is rewritten only when the hash of its inputs changes, as for the stages of the flow.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - file
     - content
     - written by
   * - ``hpe.gds``
     - layout of the block with the standard cells merged in
     - copy of the finish stage's GDS
   * - ``hpe.lef``
     - abstract with the die size, the 3,030 signal pins, the ``VDD_SW``, ``VDD_AO`` and ``VSS`` pins on M9 and obstructions on M1 to M9
     - ``write_abstract_lef`` in ``flow/views.tcl``
   * - ``hpe_slow.lib``, ``hpe_fast.lib``
     - timing model of the ``func`` mode, one cell ``hpe``, at SS (0.63 V, 100 C) and at FF
     - ``write_timing_model``, in one session for each corner
   * - ``hpe.v``
     - netlist of the routed block, with the macros, clamps, taps and fillers as instances
     - copy of the finish stage's netlist
   * - ``hpe.spef``
     - parasitics of the routed block, for flat timing at the top at both corners, because the kit's extraction rules describe a single corner
     - copy of the finish stage's extraction
   * - ``hpe.sdc``
     - constraints of the ``func`` mode as the block was closed
     - ``write_sdc`` with both corners loaded
   * - ``hpe.upf``
     - the two domains, the supply nets, and two isolation strategies, each on its own input ports of ``u_ao`` and naming its own clamp instances (Specification, Power domains and clamps)
     - copy of ``upf/hpe.upf``, which ``make upf`` writes from the RTL
   * - ``hpe.scan``
     - the 18 scan chains with their ports, clock, domain, length and flops in order (Scan test)
     - ``flow/scan_views.tcl``, traced in the finished database

The constraints are written from the finish stage's database with both corners loaded and the clock tree propagated, as the block was closed. Each port budget is therefore tied to the register that the closure took as the mean clock arrival (``-reference_pin``), and the file can be read without any script around it. The ``bist``, ``shift`` and ``capture`` modes are not written out, and their constraints stay in ``constraints/``.

Each timing model is written in a session that loads only its own corner, because with both corners loaded the fast model would take the slow corner's delays. The models are written from ``hpe.sdc`` less its ``set_driving_cell`` lines, because a model counts the driver of the clock port into every arc and the top brings its own drivers. The flow closes the block at SS and FF only, so there is no typical model.

The isolation strategies and the supplies of ``hpe.upf`` sit in a block that OpenROAD's UPF reader skips, because it has no supply commands and no ``-elements`` or ``-instance`` on ``set_isolation``. That reader therefore takes the two domains alone, and the top's power-aware checks and implementation need a reader of IEEE 1801 that takes the whole file.

``scripts/check_views.py`` fails the target unless every port of the netlist is in the LEF and in each model with the same direction, the LEF size equals the die of the finished DEF, each model marks ``core_clk`` and ``ring_clk`` as clocks, and no view is empty. ``make views_bad_inputs`` runs it on a small inconsistent set in ``tests/cases/`` and passes only when it reports exactly the six faults listed there. The scan hand-off file is checked against the netlist by ``make scan_check`` (Scan test).

Timing models
-------------

Run 23, laid out after release 1.2, gives ``core_clk`` an insertion delay of 293.2 to 343.0 ps at SS and 171.4 to 213.7 ps at FF, and ``ring_clk`` 206.9 to 235.5 ps at SS and 117.5 to 137.5 ps at FF, and its views are within 1 ps of flat timing at every synchronous signal port (worst the setup of ``cmd_data[162]``, 0.68 ps at SS and 0.71 ps at FF), so a top closed on the views of release 1.2 rebalances its clocks at this block from those of run 23. Release 1.2 (run 21) moves the clock arcs of both models a little: the ``core_clk`` insertion delay at SS is 287.4 to 337.0 ps and at FF 170.3 to 203.8 ps, and ``ring_clk`` at SS 205.6 to 231.7 ps and at FF 116.4 to 136.6 ps (``make clock_report``, without derates). On run 21's views ``make model_compare`` finds every synchronous signal port within 1 ps of flat timing at both corners, the worst being the setup of ``cmd_data[38]`` (0.90 ps at SS, 0.93 ps at FF), because each input's first buffer is kept at its pin with its size as placed. ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` differ by 230.25, 139.72 and 138.84 ps at SS and 148.39, 88.73 and 88.15 ps at FF, for the reason given below. Timed without the closure's ``BUFx2`` drivers, ``scan_in[6]`` misses hold at SS by 8.53 ps, and at FF 22 ``bank3_rsp`` inputs miss it by up to 3.25 ps (``bank3_rsp_data[157]``), so the top must drive every input through at least a ``BUFx2``'s delay, as the sign-off's port entries do. With such a driver in place of the ideal 20 ps ramp, the models stay within 0.73 ps of flat timing at setup but are up to 1.85 ps optimistic at the hold of ``cmd_data`` inputs at SS (39 of them over 1 ps) and 1.48 ps at FF (5), because a model lumps the short wire from the pin to the first buffer into one pin capacitance. A top that closes hold at ``cmd_data`` on the models must keep 2 ps of hold margin there, or time those inputs flat with ``hpe.v`` and ``hpe.spef``.

Release 1.1 (run 17) changes the clock arcs of both models: the ``core_clk`` insertion delay at SS falls from 455.1 to 513.3 ps to 292.0 to 337.4 ps, and at FF from 241.8 to 284.2 ps to 173.4 to 207.7 ps, and ``ring_clk`` at SS from 342.8 to 373.9 ps to 204.1 to 229.2 ps (``make clock_report``, without derates). A top closed on the 1.0 views must rebalance ``core_clk`` and ``ring_clk`` at this block from the 1.1 views. On run 17's views ``make model_compare`` finds every synchronous signal port within 1 ps of flat timing at both corners: each input's first buffer now sits at its pin, so the pin net is short. Only ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` differ, by 245.77, 143.89 and 144.23 ps at SS and 164.65, 89.65 and 90.53 ps at FF, for the reason given below, and they stay listed in ``signoff/pending``. Timed without the closure's ``BUFx2`` drivers, every input meets hold at SS (least +9.53 ps, ``ring_in[6]``), and at FF four ``ring_in`` bits miss it by 0.88 to 2.26 ps. The tables and figures that follow in this section are those of release 1.0 (run 16), kept for a top that still uses its views.

The models carry the clock tree. Each clock pin has its insertion delay as clock tree arcs, and the setup and hold arcs of the inputs are measured at the clock pin, through the tree. The top must time the models with propagated clocks, because with an ideal clock the insertion delay is applied as a latency and the port checks move by that much.

The setup and hold arcs include the block's 5% OCV derate and the 10% derate of the memories. The clock-to-output and input-to-output arcs have no derate, so the top applies its own 5% OCV to cell delays (not to checks). Neither kind carries the clock uncertainty, which the top adds as its own 22 ps for setup and 8 ps for hold.

These figures are from the views of run 16's final layout, written by ``make views`` at commit f1b78f8 (``build/hpe``, whose ``reports/finish.rpt`` holds the block's own slack). Each is the first table entry, at zero input transition and the smallest load, as the Liberty files give it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - arc (ps)
     - slow
     - fast
   * - ``core_clk`` insertion delay, rise, least and most
     - 374.77 and 431.45
     - 210.27 and 252.16
   * - ``core_clk`` minimum period
     - 713.18
     - 486.41
   * - ``bank0_rsp_data[113]`` setup to ``core_clk``, rise and fall
     - -188.27 and -186.08
     - -121.98 and -124.19
   * - ``bank0_rsp_data[113]`` hold to ``core_clk``, rise and fall
     - 285.07 and 290.92
     - 174.23 and 180.20
   * - ``bank0_req_valid`` from ``core_clk``, rise, early and late
     - 567.26 and 593.73
     - 311.04 and 324.01

The input is the one with the least setup slack in the block's own report (4.03 ps at SS, on its 408 ps budget). A negative setup arc means that data may reach the pin after the clock edge at ``core_clk``, because the capturing register is clocked through about 400 ps of tree at SS. The minimum period is the 740.7 ps period less the worst setup slack between registers, which is 27.52 ps at SS (from the key register file of lane 1 to its match mask) and 254.29 ps at FF in the flat sessions of ``make model_compare`` on run 16's layout.

``make model_compare`` compares each model with flat timing, in one session for each corner and each timing. The routed block is timed with its SPEF and the constraints that the models are written from. The model is timed in a wrapper of one instance with the block's clocks propagated, its uncertainty and crossing bounds, and the top's 5% derate on cell delays. In both sessions every signal port has a zero delay on the clock of its budget in place of the budget, with a 20 ps transition at each input and 10 fF at each output. The target fails where a model's slack at a port exceeds the flat slack by more than 1 ps, and where a port that has a path cannot be timed. It takes about 10 s. ``make model_compare_bad_inputs`` moves one hold arc of the slow model by 5 ps and passes only when the comparison reports that arc alone.

On run 16's final layout (commit f1b78f8) the target fails at both corners. The table gives the model's slack less the flat slack, in ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ports and check
     - slow
     - fast
   * - 2,220 inputs, setup (all but the three below)
     - +0.01 to +1.91
     - +0.01 to +1.92
   * - 2,219 inputs, hold
     - -0.01 to +0.01
     - -0.01 to +0.01
   * - 633 outputs, setup
     - -0.61 to +0.06
     - -0.35 to +0.03
   * - 633 outputs, hold
     - -0.86 to -0.25
     - -0.34 to -0.03
   * - ``core_rst_n``, setup
     - +370.55
     - +205.33
   * - ``pwr_good`` and ``ring_rst_n``, setup
     - +263.47 and +261.55
     - +137.56 and +136.61

The model is more optimistic by over 1 ps at 22 inputs at SS and 23 at FF, all of them bits of ``cmd_data`` except ``scan_in[2]``, by at most 1.92 ps (``cmd_data[52]``). These inputs have long nets from the pin to their first cell (8 to 11 fF). In flat timing the wire delay of such a net grows with the transition at the pin, at ``cmd_data[52]`` from 6.13 ps with a zero transition to 8.04 ps with 20 ps, and that growth is the whole difference, since the model's setup arc follows only the cells' own dependence on the transition. With a zero transition (``make model_compare MODEL_INPUT_SLEW=0``) no port but the three below is more than 0.06 ps optimistic. The optimism grows with the transition that the top brings (about 4 ps at 40 ps), so the top must either keep that much setup margin at ``cmd_data`` and ``scan_in[2]`` or time the block flat with ``hpe.v`` and ``hpe.spef``. The comparison is listed in ``signoff/pending`` as a miss.

The setup arcs of ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` are measured at the clock pin through the tree, as every arc is, while their bounds inside the block ignore clock latency (Specification, Clocks and modes). Their model slack therefore exceeds the flat slack by about the insertion delay of the synchronizer's clock, and these bounds cannot be checked from the models. The top checks them by timing the block flat with ``hpe.v`` and ``hpe.spef``. ``iso_en`` agrees within 0.42 ps, because its worst path runs to the outputs.

The block's inputs are closed with a ``BUFx2_ASAP7_75t_R`` driving each one and a minimum input delay of 0 against the mean clock arrival of the port registers, while the models are written without a driver. ``make model_compare`` also times the closed constraints without the drivers. On run 23 no input then misses hold at SS, and at FF five do: ``bank2_rsp_data[366]`` by 5.93 ps, ``bank2_rsp_data[331]`` by 5.60 ps, ``bank3_req_ready`` by 3.06 ps, ``bank2_rsp_data[54]`` by 0.80 ps and ``bank2_rsp_data[181]`` by 0.54 ps. With the drivers every input meets hold, and the whole sign-off of run 23 gives a least hold slack of +7.7 ps. The top must therefore bring each input at least the delay of such a driver, which its own pin buffers normally give.

The views leave out the following.

- The memories have a typical view only (0.7 V, 25 C), used at both corners with a 10% derate, so every arc that rests on them, and the minimum period, is an estimate. The fast model takes the memories at their typical delays.
- The models hold no power and no noise data, and they time the ``func`` mode only. ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.
- Bits 511:470 of each ``bankN_rsp_data`` and bits 271:270 of ``cmd_data`` are ignored (Interface specification, Bucket line and Command beats), so they have no arcs.
- The models leave out exceptions given with ``-to`` or ``-through``. The crossing bounds between ``core_clk`` and ``ring_clk`` and from ``iso_en`` (``set_max_delay -ignore_clock_latency`` in ``hpe.sdc``) must be given at the top, because the models have arcs from ``ring_clk`` and from ``iso_en`` to outputs on ``core_clk``.
- The kit has no layouts of the memories, so their cells in ``hpe.gds`` are empty and the top's GDS merge must allow that.
- The abstract has no antenna data. Its obstructions cover every layer that the block uses, except the sensor keep-out on M1 to M4 (Specification, Regions), which is left open so that the slice can place its sensor there.

SDC modes
---------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - use
     - held by case analysis
   * - ``func``
     - mission operation, both clocks at speed
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``bist``
     - memory BIST at speed
     - memory wrapper inputs on the BIST side
   * - ``shift``
     - scan shift at 100 MHz on both clock ports
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``capture``
     - scan capture, one pulse on one clock port, both ports at 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 1

Domain off is a state of the supplies and has no SDC. The port budgets (Specification, Port budgets) apply in ``func`` and ``bist``. They count from the mean clock arrival at the block's port registers, and the Liberty model carries the insertion delay, so the top times the ports from the clock pins. ``core_rst_n``, ``ring_rst_n``, ``iso_en`` and ``pwr_good`` are asynchronous and have no budget at the ports. Inside the block each of them has a bound of its own, given in the Specification, Clocks and modes.

The ``capture`` mode times the functional paths as a capture pulse runs them in test mode. Every clock gate is open, the sequencer's clamp holds have no effect, and the resets reach their synchronizers as in ``func``. Both clocks have the 10 ns period of the shift clock, with the uncertainty, derates, port figures and crossing bounds of the other modes, at SS and FF. Setup has the whole period in this mode, so hold is the check that matters. The paths between ``core_clk`` and ``ring_clk`` keep their hold cut, which the capture protocol of the Scan test section makes valid.

Scan test
---------

The block is fully scanned with the kit's scan flops, which have an inverting output only. It has 18 chains: chains 0 to 15 hold the flops of ``PD_SW`` and are clocked from ``core_clk``, and chains 16 and 17 hold those of ``PD_AO`` and are clocked from ``ring_clk``. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The memories are not on the chains and are tested by BIST.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - input
     - shift
     - capture
     - functional use and BIST
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``iso_en``
     - 0
     - 0
     - as the power sequence
   * - ``pwr_good``, ``VDD_SW``
     - high, on
     - high, on
     - as the power sequence
   * - ``core_clk``, ``ring_clk``
     - 100 MHz shift clock
     - one pulse on one of the two ports
     - 1.35 GHz, 250 MHz

``scan_en`` selects the scan input of every flop, through a buffer tree from the port. ``test_mode`` enables every clock gate, so that every flop is clocked in shift and capture.

``test_mode`` also makes the sequencer's clamp holds ineffective. The holds are scan flops on chains 16 and 17 and take shifted values, so without this the clamps would cut chains 0 to 15 at random. In test mode the clamps therefore pass unless ``iso_en`` is high. ``iso_en`` still clamps at once, and because ``scan_out[15:0]`` leave ``PD_SW`` through port clamps it would force them to 0. The top must hold ``iso_en`` low and keep ``VDD_SW`` up while it tests the block. ``scan_out[17:16]`` come from ``PD_AO`` and are never clamped.

With the clamps open, every output of the block follows the flops being shifted. The top must ignore ``bankN_req_*``, ``cmd_ready``, ``res_*`` and ``ring_out`` while ``test_mode`` is high, so that the banks, the mesh stop and the ring master take no request from a shift. The memories' inputs also follow the shifted flops, so their contents are lost after a scan test. Every register then holds shifted data, the configuration registers and the sequencer included. The configuration registers are cleared only by a ring reset while ``pwr_good`` is low (Interface specification, Registers), so the top returns the block to use through the power-down and power-up of the Power sequence above, with a ring reset while ``pwr_good`` is low, and then writes the configuration again. This return from test mode has not been simulated.

In shift both clock ports carry the 100 MHz shift clock (10 ns). The chains of one clock never feed those of the other, so the two ports need no phase relation in shift, and one tester clock can drive both. The scan ports are timed in the ``shift`` mode against the shift clocks, with the budgets of the Specification, Port budgets.

Each capture cycle pulses exactly one clock port, ``core_clk`` or ``ring_clk``, never both. The domains exchange data only through synchronizers, handshakes and held words (Specification, Crossings), and those paths have no hold check in any mode. With one port pulsed, the domain that launches such a path does not clock while the other captures, so the paths cannot race and their hold cut stays valid in capture. A pulse on both ports at once would race the paths from ``ring_clk`` to ``core_clk``, because ``ring_clk`` reaches its registers earlier than ``core_clk`` (Timing models) and these paths have never been padded for hold. The top must therefore be able to pulse each port alone, and a pulse on one port must follow the last pulse on the other by at least one shift period (10 ns), which covers the 740.7 ps bound of these paths and the insertion delay of the launching clock.

The ``capture`` mode times a capture pulse on either port, setup and hold at SS and FF, on every path between registers, memories and ports of one clock (SDC modes). The following is not timed.

- At-speed capture is not a mode of this block. The functional paths at 1.35 GHz and 250 MHz are timed in ``func``, with ``test_mode`` low.
- ``scan_en`` and ``test_mode`` are held constant by case analysis in every mode, so no path from them is timed. They must change only while both clocks are stopped, and the flow reports no figure for the settling time of the ``scan_en`` tree.
- ``core_rst_n`` and ``ring_rst_n`` reach the first stages of their synchronizers in capture as in functional use, without a hold check, so they must stay steady through shift and capture.

The project writes no test patterns.

Scan hand-off file
~~~~~~~~~~~~~~~~~~

``make views`` writes ``build/hpe/views/hpe.scan`` with the router's tool from the finished database (``flow/scan_views.tcl``). The script follows each chain back from its ``scan_out`` port to its ``scan_in`` port, through the buffers and inverters that repair and hold fixing put on the scan path and through the clamp of the switched chains, and fails unless every scan flop of the block is on a chain. Spare flops (names that begin with ``SPARE_PREFIX``, ``spare_``) and registers that a metal-only change retires (``RETIRED_REGISTERS``, both in ``flow/settings.tcl``) must instead be on no chain and clocked from a tie cell, and the file does not list them. The file is plain text. Lines that begin with ``#`` are comments, and each chain is one section.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - fields
   * - ``chain N DOMAIN CLOCK LENGTH SCAN_IN SCAN_OUT INVERSIONS``
     - chain number, power domain (``PD_SW`` or ``PD_AO``), clock port, number of flops, scan input and scan output ports, and the number of inverting stages from the scan input to the scan output, the flops' own outputs included
   * - two spaces, then ``INSTANCE POLARITY``
     - one line a flop, from the scan input to the scan output: the instance name as ``hpe.v`` spells it, and ``+`` where the flop holds the bit shifted in at the scan input or ``-`` where it holds its complement

A bit applied at ``scan_in[N]`` leaves ``scan_out[N]`` after LENGTH rising edges of the chain's clock, inverted where INVERSIONS is odd. On the finished layout of run 16 (commit cb9ce52) the file lists 16 chains of 1,760 or 1,761 flops and 2 of 756, 29,677 flops in all. On run 17 (release 1.1) it lists the same chains, lengths and 29,677 flops, but every chain is ordered again behind the clock tree (Specification, Scan), so the order of the flops in every chain differs from release 1.0, and a top must regenerate its scan patterns from the 1.1 file.

``make scan_check`` holds the file to the final netlist ``finish.v`` (``scripts/check_scan_handoff.py``). It follows each chain forward from its scan input through the netlist's connections to its scan output, and fails unless every scan flop but the spares and retired registers is on exactly one chain of the file, each chain lists the flops in the order in which the scan data passes them, and the lengths, ports, inversions, polarities, clocks and domains agree. It then simulates a shift through every chain of the netlist with the file's lengths and inversions. ``make scan_bad_inputs`` runs the check on small netlists and hand-off files in ``tests/cases/``, one with ten faults and two with spare flops and a retired register, and passes only when the check reports exactly the expected faults of each case and passes the case whose retired register is listed.

Memory BIST
-----------

BIST tests all 20 macros at once at speed on ``core_clk``. It is started and read over the register ring, on ``ring_clk``, once the engine is powered up and ready (``SEQ`` bit 4), with ``scan_en`` and ``test_mode`` low. The registers, the result bits and the cycle counts are specified in the Interface specification, Registers and BIST.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - step
     - ring access
     - purpose
   * - 1
     - write 7 to ``STATUS_SEL`` (0x13)
     - fetch status counter 7
   * - 2
     - read ``STATUS_DATA`` (0x14), again while the error flag is set
     - bit 0 at 1 shows the engine idle, since a start on a busy engine is refused
   * - 3
     - write 1 to ``BIST_CTRL`` (0x15)
     - start the test
   * - 4
     - read ``BIST_CTRL``, again while bit 0 is 1
     - wait for the result
   * - 5
     - read ``BIST_RESULT`` (0x16)
     - bit 32 set and bits 19:0 zero is a pass, each set bit of 19:0 names a failing macro, and bit 33 a start that was refused or aborted

Each access is a request packet with a hop count that reaches this stop (Interface specification, Register ring). Before step 1, software stops sending commands and lets every result line be taken, as before a power-down. Commands may follow step 5 at once, because the engine needs no reset after BIST. The contents of the memories are lost, while the configuration, which lives in ``PD_AO``, is kept.

At ``core_clk`` 1.35 GHz the test holds ``cmd_ready`` low for 1.91 us, and at ``ring_clk`` 250 MHz ``BIST_CTRL`` reads as running for 1.94 us from the ring cycle of the write. The cycle counts behind these times are derived from the march and the macro depths in the Interface specification, BIST. At these clocks a test program can therefore wait 2 us after the write of step 3 and then read ``BIST_CTRL`` once. Steps 3 to 5 then take about 2.1 us at the stop, since each packet holds it for ten ring cycles, plus the ring's own transit.

``make bist_time`` runs the bench's ``bist`` run on the RTL with a timer bound into it (``tests/bist/hpe_bist_timer.sv``). In that run, on the RTL of the change that judges a BIST two ring cycles after its acknowledge falls, each of the three marches gave exactly the counts that the Interface specification gives under BIST: 2,577 core cycles busy, 2,560 march cycles with 1,280 reads and 1,280 writes, and ``cmd_ready`` low for the same 2,577 cycles. ``BIST_CTRL`` read as running for 486 ring cycles around each of the two marches that were answered. The third march was cut from the ring side by a ring reset, as the run intends. The target fails unless every march gives these counts, and ``make bist_time_bad_inputs`` shows it failing on a count one short. The bench itself checks only that a run lasts at least 1,500 core cycles, because its reads of ``BIST_CTRL`` see the run about 65 core cycles apart.

Metal-only changes
------------------

A fault found after tapeout can be fixed in the metal layers alone, from the spare cell groups and the tie cells that every release carries in its base layers. ``flow/eco_metal.tcl`` applies such a change to the routed database of a release (``build/hpe/finish.odb``) and writes the changed layout as a build of its own. It places, moves, resizes and removes no cell, fillers and decaps included, and reroutes only the nets that the change touches. Only wires and vias change, so a new set of metal masks carries the change.

A change named NAME is held in ``eco/NAME/``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``edits.txt``
     - the edit list, applied to the release's database in order
   * - ``rtl.patch``
     - the change of the RTL, for ``patch -p1`` on a copy of ``rtl/``
   * - ``tb.patch``
     - the change of the testbench, for ``patch -p1`` on a copy of ``tb/``
   * - ``settings.tcl``
     - the registers that the change retires (``RETIRED_REGISTERS``) and the spare flops that it puts on a chain (``SPARES_IN_USE``), read by the scan scripts and checks

The edit list has one edit a line, and ``#`` starts a comment. Instances, pins and nets are named as in the release's netlist ``finish.v``, without its escapes (``g_hash_lane[1].u_hash_lane.hashed_key[10]$_DFFE_PP_``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - line
     - effect
   * - ``net NAME``
     - creates a net that the release does not have
   * - ``disconnect INSTANCE PIN NET``
     - takes the pin off the net, which must be the one that the pin is on
   * - ``connect INSTANCE PIN NET``
     - puts a pin that is on no net onto the net

Every edit is checked against the database before anything changes, and the stage stops on an instance, pin or net that the database lacks, because such a change would need a new cell. It also stops on a disconnect from a net that the pin is not on, on a connect of a pin that is still on a net, on a touched net left with loads and no driver or with two drivers, and on an input of a touched cell left open, which would need a tie cell. The nets named at each disconnect bind the list to the layout that it was written for. On another build of the same RTL the repair buffers, the scan order and the clock leaves can differ, and the stage then stops at the first pin that has moved. The edits are then applied in an incremental session of the global router, the wires of every touched net are removed, and global and detailed routing route those nets again. Behind the router the stage compares every cell with the release (master, place, orientation and placement status) and the wire of every other net, shape for shape, and stops on any difference. No timing repair runs, since it would add or resize cells.

The stage writes ``finish.odb``, ``finish.def``, ``finish.v``, ``finish.spef`` and ``finish.gds`` into ``build/NAME/``, and ``build/NAME/reports/eco_metal.rpt``. The report lists the touched nets, the time of the reroute, and the worst setup and hold slack at SS and FF through every pin that the edits name and every output of a touched cell, before and after the change. Because nothing is repaired, each of these figures must be judged before a change is taken.

The Makefile builds the change that ``ECO_NAME`` names (``rehearsal``). ``make rehearsal`` copies ``rtl/`` and ``tb/`` into ``build/NAME/src/``, applies the patches, writes a ``design.json`` that names the copy, resynthesizes the copy as the release is synthesized, and runs the stage on the release's finished layout, which make brings up to date first. The release's own RTL, bench and scripts are not changed, so ``make`` still rebuilds the release. ``make rehearsal_checks`` then checks the change, each check under its own key in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - key
     - check
   * - ``rehearsal_flow``
     - router violations and negative slack of the changed layout (``scripts/check_flow.py``)
   * - ``rehearsal_equiv``
     - equivalence of the changed netlist with the patched RTL, guided by its resynthesis (``make equiv``), on a copy in which each spare in use and the register that it replaced swap names (``scripts/eco_netlist.py``)
   * - ``rehearsal_bench``
     - the patched bench's ``ring``, ``workload``, ``corereset`` and ``ringreset`` runs on the changed netlist, from X (``make xcheck``)
   * - ``rehearsal_scan_check``
     - the scan hand-off file traced in the changed database with the change's settings, checked against its netlist, and a shift through every chain (``make scan_check``)

The target ends with ``make eco_metal_bad_inputs``, which CI also runs. It runs the stage on seven faulty edit lists in ``tests/cases/`` on the release's layout and passes only when each fails for its own reason. A change has its own sign-off configuration, ``signoff/hpe_NAME.toml``, with the same limits as the release, its design and ``files.synth`` pointing at the copy and its resynthesis, and a ``[frozen]`` table that starts from the release's rebuilt ``finish.def`` and keeps the base layers, pins and outline. Its goals hold the cells added, removed, resized and moved at 0, and the nets rerouted at the number of touched nets that the stage reports.

Metal revision
~~~~~~~~~~~~~~

Each bit N of the metal revision in ``REVISION`` (Interface specification, Registers) comes from ``u_ao/u_metal_revision_N``, which holds a ``TIEHIx1`` (``u_tie_high``) and a ``TIELOx1`` (``u_tie_low``). In a release every bit is 0: the one gate input that reads bit N is the only load of the net on ``u_tie_low/L``, and the net on ``u_tie_high/H`` has no load. A change that sets bit N moves that input to the tie-high net, and one that clears it moves it back:

::

    disconnect u_ao/_4277_ A u_ao/_1717_
    connect u_ao/_4277_ A u_ao/_1531_

These are the edits of bit 0 in release 1.2, where ``u_ao/_1717_`` is the net of ``u_metal_revision_0.u_tie_low`` and ``u_ao/_1531_`` that of ``u_tie_high``. The gate and net names are those of the synthesis of each release, so a change reads them from that release's ``finish.v``. The change's ``rtl.patch`` sets the ``VALUE`` of ``u_metal_revision_N`` to match, and its ``tb.patch`` sets the bench's ``REVISION_VALUE``. A change flips the bits in which its metal revision differs from the one before it (Interface specification, Registers).

The placement stands each ``u_tie_high`` beside its ``u_tie_low`` and fixes both, so the moved input gets a wire of a few microns. In the rehearsals (runs 20 and 22) bit 0 then had 3.2 ns of setup slack at SS on ``ring_clk``.

Spare cells in use
~~~~~~~~~~~~~~~~~~

A gate is rebuilt from spare gates of the group nearest to it. Each spare input is taken off the group's tie net and put on the old gate's input nets, a new net joins the spare gates where the function needs two (an OR2 from a NOR2 and an inverter, say), and the last spare output takes the old gate's output net. The old gate stays where it is, with its output open and its inputs on the group's tie-low net.

A register is moved onto a spare scan flop (``SDFHx1``) of the group nearest to it as follows, so that its chain keeps its length and order:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - pin
     - spare flop
     - register left behind
   * - ``D``
     - the register's data net
     - the group's tie-low net
   * - ``SI``
     - the register's scan input net, the output of its chain predecessor
     - the group's tie-low net
   * - ``SE``
     - the register's scan enable net, from its domain's ``scan_en`` tree
     - the group's tie-low net
   * - ``CLK``
     - the leaf net of the register's clock branch (the same clock gate, or the ungated tree) whose driver is nearest to the spare
     - the group's tie-low net
   * - ``QN``
     - the register's output net, which also feeds its chain successor's scan input
     - open

The register left behind is named in ``RETIRED_REGISTERS`` and the spare in ``SPARES_IN_USE`` of the change's ``settings.tcl``, in the same order when a change moves several. The scan scripts and checks then hold the spare to a chain like any other scan flop, and leave the retired register off the chains as they leave the unused spares, because its clock comes from a tie cell. The scan hand-off file of the changed layout names the spare in the register's place, so a top must take its scan patterns from that file.

The register's name stays on the retired register, so a check that pairs registers by name finds the function under the spare's name. The equivalence check of ``make rehearsal_checks`` therefore reads a copy of the netlist in which the two names are swapped. The sign-off's ``equiv`` check has no such step and fails at the moved register and the registers that read it, so a change that moves a register carries a pending row for it. Swapping the names in the database instead passes the base layers but counts both flops as moved in ``[frozen]``.
