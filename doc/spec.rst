Specification
=============

The hash-probe engine (top module ``hpe``) serves one slice of the server processor's last-level cache. Software builds hash tables in reserved ways of the slice and sends join and lookup commands through the slice's mesh stop. The engine hashes each 64-bit key with a programmable H3-class matrix, reads the key's first bucket from one of the slice's four banks, compares the seven keys of the bucket line at once, follows the bucket chain, and returns match records packed eight to a line. It is built in ASAP7 for 1.35 GHz, with about 124,000 placed cells and 20 SRAM macros. The engine's logic runs on a supply that the package regulator switches (``VDD_SW``). The register ring, the configuration with the hash matrix, the clamps and the power sequencer stay on an always-on supply (``VDD_AO``).

What is seen at the ports and registers is specified in the Interface specification, which governs wherever the two documents differ. This document gives the structure behind it, with the floorplan and the clocking. The hash follows "Design of Special Function Units in Modern Microprocessors", section 5.3.2, and the bucket compare section 5.3.3 of the same document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - domain
     - job
   * - ``hpe_cmd_in``
     - PD_SW
     - command register at the south edge, batch accounting, compaction of valid keys, writes into the key batch memories, batch-end records
   * - ``hpe_key_batch``
     - PD_SW
     - eight 256x64 memories in two groups of four, one group loading a batch while the other is read
   * - ``hpe_hash_lane`` (4)
     - PD_SW
     - applies the 64x16 H3 matrix (section 5.3.2) to one key a cycle and forms the bank and bucket index
   * - ``hpe_cfg_shadow``
     - PD_SW
     - core-clock copy of the hash matrix and the table word, loaded from ``u_ao`` one word at a time
   * - ``hpe_dispatch``
     - PD_SW
     - 4-by-4 switch that steers hashed keys by bank into the input queues of the lanes
   * - ``hpe_probe_lane`` (``LANES``)
     - PD_SW
     - slot allocation, first-bucket and chain requests, request arbiter, seven-key compare (section 5.3.3), chain decision, records
   * - ``hpe_bank_port`` (``LANES``)
     - PD_SW
     - edge registers of one bank's return and the skid buffer of its request
   * - ``hpe_packer``
     - PD_SW
     - merges up to ``LANES`` + 1 records a cycle into 512-bit lines and keeps the result room count
   * - ``hpe_result_buf``
     - PD_SW
     - 128-line result FIFO in four 64x256 memories, output register and skid entry
   * - ``hpe_mbist``
     - PD_SW
     - March C- test of all 20 macros at speed
   * - ``hpe_status``
     - PD_SW
     - event counters, read through the status handshake
   * - ``hpe_ao`` (``u_ao``)
     - PD_AO
     - ring stop, registers, configuration word server, power sequencer, clamps

Memories, clock gates, synchronizers and clamps are reached only through wrappers: ``hpe_sram_256x64``, ``hpe_rf_64x64`` and ``hpe_sram_64x256`` (each with its BIST input multiplexer and its own fail bit), ``hpe_clock_gate`` (an ICG cell whose test enable is ``test_mode``), ``hpe_sync`` (two flops without reset), ``hpe_reset_sync`` and ``hpe_clamp`` (an AND gate from the kit, clamp value 0).

Pipeline
--------

Command beats are registered at the south edge. Their valid keys are compacted, four to a row, and written through one register stage north into the loading group of key batch memories. The group being read delivers up to four keys a cycle, through registers, to the four hash lanes. A hash lane forms all 16 hash bits in one stage, each bit an AND of the key with one matrix column followed by a six-level XOR tree. The dispatch switch then steers each key by its bank to that bank's lane. Each lane's input queue holds 16 keys and takes up to four a cycle, so the batch reader stalls only when a queue is full. Neither the key writes nor the key reads lie on the chain loop.

A lane takes a key from its queue into a free slot, one a cycle, writes the key and the probe state into its two register files, and sets the slot's pending-request register (a valid bit and the 14-bit bucket index). The arbiter picks one pending slot a cycle, chain steps ahead of first-bucket probes, whenever the skid buffer of its bank port has space. ``bankN_req_ready`` drives only that two-entry skid buffer at the pins (the output register and one spare entry), and the lane sees a registered space flag. One request a cycle per bank is sustained, and returns keep flowing while a bank holds its ready low, because a chain step that cannot issue waits in its slot's pending-request register.

Each lane has 64 slots, so it keeps one line a cycle as long as a bank's round trip, from a request leaving to the slot issuing its next request, stays within 64 cycles. A longer bank latency lowers the rate and nothing else. With every bank returning a line each cycle the engine compares ``LANES`` lines a cycle. Keys spread at random over the banks cannot keep every bank busy every cycle, so random keys give less than this peak. A chain of d buckets costs d lines.

Records go to the packer, which fills 512-bit lines and writes them into the result buffer. The result memories are two pairs of 64x256 macros, each pair holding 64 lines of 512 bits, with even and odd lines in alternate pairs. A write has priority over a read of the same pair. A line read from the memories is registered before the output register, and ``res_ready`` drives only a two-entry skid buffer at the pins, as on the bank side.

Chain loop
~~~~~~~~~~

The dependent-request loop is planned at five cycles against the target of six. Arrival is the edge at which ``bankN_rsp_valid`` is sampled, and leaving is the edge at which ``bankN_req_valid`` and ``bankN_req_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - captured at the edge
   * - E0
     - the return (valid, tag, line) in the input registers of ``hpe_bank_port`` at the side edge
   * - E1
     - the key and state register files read by the tag's slot, and the line in the lane's compare register
   * - E2
     - the seven-bit match mask, from seven 64-bit compares of the register-file key against the line
   * - E3
     - the chain decision and the record, with the chain step in the slot's pending-request register or, when nothing older waits and the bank has space, directly in the lane's request register
   * - E4
     - the request in the output register of the skid buffer, driving the pins through its clamp
   * - E5
     - the request leaving, with ``bankN_req_ready`` high

The compare stage is the only path from a macro into logic, and the register files are placed beside the compare for it. Within the 740.7 ps cycle, less the 22 ps setup uncertainty, 718.7 ps remain. The register file's clock-to-output of 218 ps with the 10% derate of its typical-only view takes 239.8 ps, which leaves 478.9 ps for the fanout of the key to seven comparators, the 64-bit compare and reduction, and the setup of the mask register. Every other memory output is registered before any logic.

At E0, the input budget of 408 ps leaves 310.7 ps for the wire from the pin to the input register, which is met by keeping every return pin within about 60 um of its register. At E4, the output budget of 296 ps leaves 422.7 ps for the skid register, the clamp and the wire to the pin. The sixth cycle is kept in reserve for one repeater stage on the request path of a lane that lies far from its bank's request pins.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 44

   * - macro
     - size (um)
     - count
     - use
   * - ``fakeram_256x64`` (single port)
     - 16.72 x 42.0
     - 8
     - key batches, two groups of four, one batch of up to 1,024 keys in each group
   * - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - 2 a lane
     - key and probe state of the lane's 64 slots, addressed by slot
   * - ``fakeram7_64x256`` (single port)
     - 33.25 x 46.8
     - 4
     - result lines, two pairs of 64 lines of 512 bits

With four lanes the macro area is 8 x 702.2 + 8 x 234.1 + 4 x 1,556.1 = 13,715 um2, about 13,700 um2. The macros have only a typical view (0.7 V, 25 C), with a clock-to-output of 218 ps and a setup of 50 ps. Their timing carries a 10% derate, and every figure that rests on them (timing through a macro and the block's own timing model) is an estimate. All their pins are on the left edge, on M4. Simulation models of the three macros, with the pins of their LEFs, are kept in ``macros/``.

Batches
-------

The beat format and the limits of a batch are given in the Interface specification, Command beats. Inside the engine, a batch occupies one group of key batch memories from its first beat until its last key has been read into the hash lanes, and the group is then free for the next batch. A batch is open from its first beat until its batch-end record has entered the packer. The first beat of a batch is accepted only while fewer than four batches are open, a group is free, and the result room rule allows it.

A batch-end record is made when the last probe of its batch has ended and every record of that batch has entered the packer. It carries the batch's key count and its count of probes ended by the depth limit. Batch-end records are made in batch order, and each one flushes the line that holds it, the rest of the line being padded with empty records.

Result room
-----------

Results can stall for any time without losing a record. The engine keeps the following rule at every cycle.

   8 x (free lines) >= (outstanding requests) + (records held in the packer) + 8 x (open batches)

A line of the result buffer counts as used from its write until it is taken at the ``res_*`` pins, so the output register and skid entry are included. A request is outstanding from its issue until its line has been compared and its record, if any, has entered the packer. A batch-end record counts 8 in the packer until its line has been flushed. A lane issues a request, and ``hpe_cmd_in`` accepts the first beat of a batch, only while the rule still holds with that request or batch counted. Because the counts reach the permit through registers, the permit is charged with the most that lane issues and batch openings can add in the cycles of that delay.

No record is lost because every record that can still appear has a place reserved for it.

- A returned line cannot wait, since returns have no backpressure, but each outstanding request gives at most one record. A lookup gives one record for the probe and a join at most one for each bucket read. The depth limit is a flag in the probe's last record, never a record of its own.
- Each open batch will give one batch-end record and one flush. The batch-end record and the padding of its flushed line together fill at most one line, which is the 8 counted for the batch and then for its batch-end record in the packer.
- Records already in the packer need one place each.

Only an issue or a batch opening adds to the right-hand side, and both wait for the rule. A return, a line written and a flush each use up no more room than was reserved for them, and a line taken at the pins frees eight places. The packer therefore always finds a free line when one is full or flushed.

Errors and counters
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 27 35

   * - condition
     - action
     - reported by
   * - return whose tag names a slot with no request in flight, or an epoch other than the current one
     - line dropped
     - counter of stale returns
   * - return during a core reset
     - line dropped, the in-flight count of its epoch still falls
     - nothing, since the counters are in reset
   * - probe reaching ``DEPTH_LIMIT`` with its chain still going on
     - probe ends at that bucket
     - flag in its last record, counter of depth-limit ends, count in the batch-end record
   * - ring request to an address outside the map
     - no effect
     - error flag in the response
   * - configuration write during a load
     - refused
     - error flag in the response
   * - status or BIST read without fresh data, or a status read with the domain off or isolated
     - data 0
     - error flag in the response
   * - BIST start while the engine is busy, or a BIST cut by a reset
     - not run, or stopped
     - refused or aborted bit of ``BIST_RESULT``
   * - macro fault found by BIST
     -
     - the macro's fail bit in ``BIST_RESULT``

The counters, their numbers and their reset are listed in the Interface specification, Registers. They live in ``hpe_status`` and are read through the status handshake.

Resets
------

What each reset alone does at the ports and registers is given by the reset table of the Interface specification, Resets. This section gives how the design does it.

Every register has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each reset input passes a ``hpe_reset_sync``, which synchronizes both edges. The synchronized reset follows its input by two cycles of its own clock, and only while that clock runs.

``PD_SW`` has two resets. The power-on reset, requested by the sequencer in ``u_ao``, clears everything, the tag epochs and their in-flight counts included. ``core_rst_n`` clears everything except the epochs and their counts. The two are combined for all other registers. While either is asserted, ``cmd_ready`` and ``res_valid`` are low, no bank request is valid, and returns are dropped.

Every release of a core reset advances each lane's epoch and starts a load of the configuration shadow, and ``cmd_ready`` stays low until the load is done. The first command accepted is therefore hashed with the configured matrix. A lane's in-flight count for an epoch rises when a request is taken at the pins and falls when its line returns, in reset or not. The counts, and the report of each take from the bank port, are cleared only by the power-on reset, because a request can still be taken at the first edge of a core reset. A lane does not issue in an epoch whose count is not zero, so a line returned for a request from before any number of core resets is recognised and dropped.

``PD_AO`` has ``ring_rst_n``. It resets the ring stop and the register interface. The configuration registers, the configuration and commit handshakes and the sequencer are cleared by it only while the synchronized ``pwr_good`` is low, and the ``pwr_good`` synchronizer has no reset. A ring reset therefore never disturbs a powered engine or a load in progress. After a ring reset the ring input drops flits up to the first idle flit, so that the tail of a packet cut by the reset is not read as a new header.

A reset of one domain never starts an action in the other. The handshake rules that ensure this are given under Crossings.

Power-up and power-down
-----------------------

The power controller's side of the sequence is given in the Interface specification, Power sequence, and in the Integration notes, Power sequence. The sequencer in ``u_ao`` runs on ``ring_clk`` and drives two clamp holds: one for the ports and one for the signals that enter ``PD_AO`` from ``PD_SW``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - state
     - held
     - leaves when
   * - off
     - power-on reset, both clamp holds
     - the synchronized ``pwr_good`` is high
   * - wait
     - power-on reset, both clamp holds
     - ``POWER`` ring cycles have passed, releasing the internal hold
   * - release
     - power-on reset, port hold
     - one ring cycle later, releasing the power-on reset
   * - load
     - port hold
     - the engine reports its configuration loaded, releasing the port hold
   * - on
     - nothing
     -

A low synchronized ``pwr_good`` returns the sequencer to the off state from any state. ``iso_en`` clamps directly and needs no clock. In ``test_mode`` both holds are ignored, so only ``iso_en`` clamps.

Register ring and registers
---------------------------

The ring stop and all registers are in ``u_ao``, so the ring and the configuration work with the switched domain off. The flit and packet formats, the forwarding rule and the register map are given in the Interface specification, Register ring and Registers. Inside the engine, the configuration registers are the source of the configuration load, ``STATUS_SEL`` and ``STATUS_DATA`` drive the status handshake to ``hpe_status``, ``BIST_CTRL`` and ``BIST_RESULT`` drive the BIST handshake to ``hpe_mbist``, and ``SEQ`` shows the sequencer.

Memory BIST
-----------

``hpe_mbist`` runs a March C- test on all 20 macros at once, at speed on ``core_clk``. It broadcasts one control word to every memory wrapper. While BIST runs, each wrapper's input multiplexer selects the BIST side, addresses past the macro's depth are skipped, and the wrapper compares its own read data and keeps its own fail bit. A start arrives over the BIST handshake, and the serving side refuses it unless the engine is idle. The start first waits a few cycles with ``cmd_ready`` low, so that beats already accepted reach the idle flag. The fail bits and the refused or aborted flag return as the handshake's held data. Their layout in ``BIST_RESULT`` is given in the Interface specification, BIST. A BIST destroys the contents of every macro.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.7407 ns (1.35 GHz)
     - PD_SW
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
     - PD_AO

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - mode
     - clocks
     - held by case analysis
     - timed
   * - ``func``
     - both at speed
     - ``scan_en`` = 0, ``test_mode`` = 0
     - every functional path and port budget
   * - ``shift``
     - both clock ports at 10 ns (100 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan chains
   * - ``bist``
     - as ``func``
     - memory wrapper inputs on the BIST side
     - BIST paths into the macros and every port budget
   * - ``capture``
     - both clock ports at 10 ns, one of them pulsed a cycle
     - ``scan_en`` = 0, ``test_mode`` = 1
     - functional paths within each clock, with the clock gates open

Domain off is a state of the supplies, not a timing mode. The switched registers then have no supply, and the always-on paths are those of ``func``. It is covered by the four-state simulation of the final netlist with the domain off and by the clamp check.

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and at FF (0.77 V, 0 C). Clock uncertainty is 22 ps for setup and 8 ps for hold.

Each clock has a tree of its own from its port on the south edge, with the clock gates inside it. The figure below shows both trees.

Clock tree
~~~~~~~~~~

The ``core_clk`` port sits at the middle of the south edge. The root buffer is placed right above it, at the top of the always-on strip, and drives the trunk north to the middle of the core, from which the tree fans out to the lanes, the dispatch, the key batch memories in the north and the packer and result buffer in the south. The tree is built from SLVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``), because at 0.63 V an SLVT ``BUFx12`` stage takes 34 to 38 ps against 42 to 74 ps for the RVT stages of run 16. Its wires are routed on M5 to M7 (12 to 19 ohm/um, against 20 to 46 ohm/um on M2 to M4), and the tree is built with M6's values. The leaves aim at a slew of 62.5 ps at SS, which takes out a level of buffers; on a trial layout every register clock pin then saw at most 47 ps at TT, against the 60 ps limit. Before the tree is built, each clock gate is moved to the middle of the registers that it clocks, and each memory clock pin gets an SLVT ``BUFx4`` of its own beside the memory, so that the 25 fF pin loads no register leaf. The 1,021 tree buffers and 28 memory clock buffers of run 17 are SLVT, and the SLVT share is 7.19% of the cells (run 17), against the limit of 28%.

The insertion delay is set by the gated branches, since every other branch is balanced to them. The budget of the latest register at SS, rise, without derates, is as follows, beside the clock path of the latest register of run 17 (``u_packer.g_buffer[0].g_slot[3].record_q[37]``, behind its slot's clock gate), as static timing of the finished layout of run 17 reports it. Each stage counts the cell and the wire that it drives.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - budget (ps)
     - run 17 (ps)
   * - port, with the specification's ``BUFx2`` driver and 10 fF, and the wire to the root
     - 45
     - 46.2
   * - root ``BUFx12`` above the port and the trunk to the middle of the core
     - 40
     - 39.0
   * - four buffer levels to the clock gate (``BUFx12``, ``BUFx12``, ``BUFx12``, ``BUFx8``), with their wires
     - 180
     - 185.0
   * - clock gate (``ICGx8DC``)
     - 25
     - 24.2
   * - leaf buffer below the gate (``BUFx4``), with its wire
     - 45
     - 41.4
   * - wire to the register's clock pin
     - 5
     - 1.6
   * - latest register
     - 340, target at most 350
     - 337.4
   * - registers of the ports against their mean, limit 5% of the period (37.04 ps)
     - 30, the tree's bound with its routing reserve
     - +11.7 and -19.7

The tree is built with a skew bound of 30 ps, and routing adds about half again to the offset of a branch, mostly behind clock gates. The ``ring_clk`` tree is built in the same way and reaches its registers in 204 to 229 ps at SS (run 17).

.. figure:: clock_tree.png
   :width: 100%

   Clock trees of run 23, traced through the nets of the finished layout from the two clock ports (``make pictures``). Buffers and clock gates are coloured by their level, where level 1 is the buffer that the port drives, and the legend counts the cells of each level. ``core_clk`` has 7 levels with 1,313 cells (1,012 buffers and 301 clock gates) and ``ring_clk`` has 6 levels with 305 cells (289 buffers and 16 clock gates), against 7 levels with 1,216 and 6 levels with 316 cells in run 21, 7 levels with 1,093 cells and 6 levels with 273 cells in run 17 and 9 levels with 1,748 cells and 8 levels with 560 cells in run 16, and neither tree has an inverter. Registers are drawn as pale dots, grey on ``core_clk`` and orange on ``ring_clk``.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 13 13 14

   * - interface
     - ports
     - input
     - output
     - clock
   * - bank returns
     - ``bankN_rsp_*``, ``bankN_req_ready``
     - 408 ps
     -
     - ``core_clk``
   * - bank requests
     - ``bankN_req_valid``, ``bankN_req_index``, ``bankN_req_tag``
     -
     - 296 ps
     - ``core_clk``
   * - commands
     - ``cmd_valid``, ``cmd_data`` / ``cmd_ready``
     - 333 ps
     - 333 ps
     - ``core_clk``
   * - results
     - ``res_ready`` / ``res_valid``, ``res_data``
     - 333 ps
     - 333 ps
     - ``core_clk``
   * - ring
     - ``ring_in`` / ``ring_out``
     - 1.6 ns
     - 1.6 ns
     - ``ring_clk``

An input budget is the time after the clock edge at which the input arrives, and an output budget the time that the receiver needs before the next edge. Budgets count from the mean clock arrival at the port registers and apply in ``func`` and ``bist``, so that ``shift`` and ``capture`` are not held to the functional clock. Every port input is registered at the edge except ``bankN_req_ready`` and ``res_ready``, and every output comes from a register, through a clamp where it leaves ``PD_SW``.

The scan ports take the budgets of their neighbours on the south edge: chains 0 to 15 those of the mesh stop on ``core_clk``, and chains 16 and 17 those of the ring on ``ring_clk``.

``core_rst_n``, ``ring_rst_n``, ``iso_en`` and ``pwr_good`` are asynchronous. Their paths are bounded, counted without clock latency, and have no hold check, because they reach only synchronizers and, for ``iso_en``, the clamps. ``core_rst_n`` is bounded to one ``core_clk`` period (740.7 ps). ``iso_en`` is bounded to one ``core_clk`` period to the outputs, so that every port clamp closes within one core period, and to one ``ring_clk`` period (4 ns) to its synchronizer and the always-on registers. ``pwr_good`` and ``ring_rst_n`` reach only synchronizers on ``ring_clk`` and are bounded to one ``ring_clk`` period.

Crossings
---------

Every signal between the clocks crosses through a ``hpe_sync`` or is data held stable by a handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - crossing
     - kind
     - held data
   * - configuration load, word by word (16 matrix columns, then the table word)
     - handshake, requested by ``hpe_cfg_shadow`` for each word
     - word index into PD_AO, the 64-bit word back into PD_SW
   * - commit
     - handshake, requested by ``u_ao``
     -
   * - status read
     - handshake, requested by ``u_ao``
     - counter number into PD_SW, its value back into PD_AO
   * - BIST start and result
     - handshake, requested by ``u_ao``
     - fail bits and the refused or aborted flag into PD_AO
   * - load active, configuration loaded
     - levels from PD_SW through ``hpe_sync``
     -
   * - power-on reset request
     - level from the sequencer into ``hpe_reset_sync`` in PD_SW
     -
   * - ``iso_en``, ``pwr_good``
     - levels from the ports through ``hpe_sync``, for the sequencer and ``SEQ``
     -

All handshakes are four-phase, with request and acknowledge both 0 when idle. The requesting side raises its request only while the acknowledge is low, holds its data until the acknowledge rises, drops the request at its own reset, and ignores an acknowledge it is not waiting for. The serving side acts on a request only once it has seen that request low since its own reset, and answers a request left high across that reset without acting on it. ``hpe_sync`` has no reset, so a reset of the receiving side does not change what it has seen.

Configuration writes are refused from the first word request of a load, as seen in ``PD_AO``, until the load-active level falls, so every word of a load comes from one set of register contents. A commit request that arrives during a load is served after it.

Every path between ``core_clk`` and ``ring_clk`` is bounded to one ``core_clk`` period (740.7 ps), counted without clock latency, rather than cut. The held data then settles before the control that qualifies it can pass the two stages of a synchronizer on either side. The paths have no hold check, because the clocks are unrelated. In scan capture the two clock ports are never pulsed together (Integration notes, Scan test), so the cut holds there too.

Power domains and clamps
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - domain
     - supplies
     - scope
     - contents
   * - PD_SW
     - ``VDD_SW``, ``VSS``
     - ``hpe`` (top)
     - every unit except ``u_ao``, all 20 macros
   * - PD_AO
     - ``VDD_AO``, ``VSS``
     - ``u_ao``
     - ring stop, registers, sequencer, every clamp

The package regulator switches ``VDD_SW``, so the block has no power switches. Both rails run at the same voltage, so no level shifters are needed. ``PD_AO`` is one rectangular region along the whole south edge.

Clamps are ``hpe_clamp`` instances in ``u_ao`` on ``VDD_AO``, one kit AND gate a bit. They force 0 on every net that leaves ``PD_SW``, to a port or into ``PD_AO``, ``scan_out[15:0]`` included. Port clamps pass while neither ``iso_en`` nor the port hold is active (``port_pass``). The clamps on signals into ``PD_AO`` use the internal hold instead (``internal_pass``). Nets from ``PD_AO`` into ``PD_SW`` need no clamp. Every net that leaves ``PD_SW`` enters ``u_ao`` at one of the input ports below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 54 14

   * - strategy
     - isolation signal
     - elements (input ports of ``u_ao``)
     - clamps
   * - ``iso_ports``
     - ``u_ao/port_pass``
     - ``sw_req_valid``, ``sw_req_index``, ``sw_req_tag``, ``sw_cmd_ready``, ``sw_res_valid``, ``sw_res_data``, ``sw_scan_out``
     - 622
   * - ``iso_internal``
     - ``u_ao/internal_pass``
     - ``cfg_load_active``, ``cfg_word_req``, ``commit_ack``, ``status_ack``, ``bist_ack``, ``core_ready``, ``cfg_word_index``, ``status_data``, ``bist_result``
     - 97

The UPF declares both domains and the three supply nets. Both strategies are on ``PD_SW`` with ``-applies_to outputs``, clamp value 0, sense low and location fanout. Each applies only to its own elements and names its existing clamp cells with ``-instance``, one pair of cell and port a bit, so no isolation cell is inferred. ``scripts/write_upf.py`` writes the UPF from the clamp instances of the RTL (``make upf``). A project script (``make clamp_check``) shows from the netlist and the UPF that every net leaving ``PD_SW`` passes a clamp, that every clamp is named by exactly one strategy and the strategies share no element, and that each clamp's control, traced back through the netlist, is the function of ``iso_en``, ``test_mode`` and the hold register that the RTL assigns to its strategy's isolation signal.

Scan
----

The design is fully scanned. There are 16 chains in ``PD_SW`` on ``core_clk`` and 2 in ``PD_AO`` on ``ring_clk``, with the flops of each domain shared evenly among its chains. The plan's figure of about 750 flops a chain assumed some 13,000 flops; the synthesized design has about 29,700, so the switched chains hold about 1,740 flops each and the always-on chains about 750 (run 06 and the scan plan check). Every chain stays in one domain and on one clock. The chains are first stitched by location after the first global placement and are cut again behind the clock tree, before timing repair. The flops of each domain and clock are then grouped by the net on their clock pins, the groups are walked in a serpentine over their centres and the flops of each group nearest first, and the walk is cut into the same chains, with lengths within one flop of each other. Neighbours then share a clock net wherever the walk allows (28,659 of 29,659 pairs in run 17), so their shift paths see no skew between branches of the tree, and 343 hold cells pad them, against 9,617 in run 16. The scan input buffer at the head of each chain and the clamp or buffer at its scan output are kept, and no chain ends on the first stage of a synchronizer. The final order is in ``scan_chains_cts.txt`` in the build folder and in the scan hand-off file (Integration notes, Scan hand-off file). Clock gates take ``test_mode`` as their test enable, so every flop is clocked during shift and capture. The macros are not on the chains and are tested by BIST. A project script simulates a shift through every chain.

Floorplan
---------

Size
~~~~

The core is a rectangle 1.5 times as tall as wide, sized at the first synthesis for 58% utilization of standard cells and macros over the core. The utilization is low because the crossbar between the side edges and the lanes is bound by wiring. Before the first synthesis the size is estimated as follows, with an assumed mean cell area of 0.13 um2 that the first synthesis replaces.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - quantity
     - figure
     - derivation
   * - standard cells
     - 10,140 um2
     - 78,000 cells x 0.13 um2
   * - macros
     - 13,715 um2
     - see Memories
   * - core area
     - 41,130 um2
     - (10,140 + 13,715) / 0.58
   * - width
     - about 165 um
     - square root of (41,130 / 1.5)
   * - height
     - about 248 um
     - 1.5 x width, about 920 rows of 0.27 um

The macros then take a third of the core.

The first synthesis at four lanes set the core at 185.058 by 278.100 um (die 189.378 by 282.420 um, 53,484 um2), and that outline has been a limit of the specification since the RTL freeze. Later netlists keep it, and the starting utilization follows from their area.

Regions
~~~~~~~

The keep-out for the slice's thermal sensor and droop detector is 15 um, centred at two thirds of the width from the west edge and at half the height (about 110 um and 124 um at the first estimate). It is a placement blockage and a routing blockage on M1 to M4, and the M1 and M2 rails stop at it. Signals route on M1 to M7, and M8 and M9 carry only power.

- South edge: the always-on strip, about 15 um (56 rows) tall, along the whole edge.
- South half, above the strip: the command register by the command pins, the four result memories as a two-by-two block (about 68 um by 95 um) at the centre, the west pair facing west and the east pair facing east, the result buffer's output registers by the result pins, and the packer between the lanes and the result memories.
- North half: the eight key batch memories as a block four wide and two high at the centre against the north edge, each pair facing a pin channel of its own (about 96 um by 85 um), with the hash lanes, the configuration shadow and the dispatch switch just south of it.
- Sides: each lane beside its bank's return pins, with its two register files stacked beside its compare at the middle of those pins. On the west, lane 0 lies north of mid-height and lane 1 south of it. On the east, lane 2 lies above the keep-out and lane 3 below it.

At the first estimate the result block stands 2.7 um above the strip and reaches about 113 um from the south edge, while the keep-out starts at about 117 um, over the east part of the block. If a smaller core brings the two together, the block moves west until it clears the keep-out by a pin channel. The few rows under the block cannot hold the result buffer's read and output registers (more than 1,500 flops), so these sit beside the block. The key batch block reaches down to about 163 um, clear of the keep-out's upper edge at about 132 um.

Macros are oriented with their pins facing the logic that uses them, and room is left at their pins for hold buffers.

The strip holds the two always-on chains (about 1,500 flops, about 440 um2), the 622 port clamps (about 55 um2), the clamps of the crossings, the ring stop and the register read path, well within its area of about 2,500 um2. It must reach both side edges for the bank request clamps, and the configuration load crosses it northwards to the shadow.

.. figure:: placement.png
   :width: 100%

   Placement of run 23 with each cell coloured by its unit and the 84 spare groups marked as squares (``make pictures``). Synthesized logic and the buffers added by the layout steps carry no unit in their names. Each of these takes the unit of the cells it drives, or else of the cells that drive it, and is grey where they lie in several units. Fillers, decaps and taps are not drawn.

.. figure:: routed.png
   :width: 100%

   Signal wires of run 23 on M2 to M7 (``make pictures``). M1 carries no signal wire, and supply wires and cells are left out. The memories and the keep-out are outlined, and M5 to M7 pass over both.

.. figure:: congestion.png
   :width: 100%

   Global-route congestion of run 23 after repair, from the router's congestion report (``make pictures``). The router reported 114 gcell edges (gcells 0.57 um square) whose routes exceed the capacity left by the 25% layer adjustment, by 114 tracks in all (118 edges and 120 tracks in run 21, 185 edges and 196 tracks in run 17), and every one of them still has free tracks. Each is marked by a 3 um square.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 10 35

   * - edge
     - pins
     - count
     - placement
   * - west
     - ``bank0_rsp_*``, ``bank1_rsp_*``
     - 1,042
     - along the edge above the strip, beside lanes 0 and 1
   * - west
     - ``bank0_req_*``, ``bank1_req_*``
     - 48
     - within the strip's height, at its west end
   * - east
     - ``bank2_rsp_*``, ``bank3_rsp_*``
     - 1,042
     - along the edge above the strip, beside lanes 2 and 3
   * - east
     - ``bank2_req_*``, ``bank3_req_*``
     - 48
     - within the strip's height, at its east end
   * - south
     - ``cmd_*``
     - 274
     - west half
   * - south
     - ``res_*``
     - 514
     - east half
   * - south
     - ring, ``iso_en``, ``pwr_good``, clocks, resets, scan and test
     - 62
     - between the command and result pins

The bank request pins lie within the strip's height because their clamps are always-on cells. Side pins are on M4 and M6, and south pins on M3 and M5. The 1,042 return pins of a side take about 0.22 um of edge each, 4.7 tracks of M4 alone, and the 850 south pins about 0.19 um each, 4 tracks of M5 alone.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Each rail has its own grid, with M1 and M2 rails along the rows and straps on M5 to M9. ``VDD_SW`` and ``VSS`` are meshed on M8 and M9 under their bumps, and ``VDD_AO`` has straps of its own over the strip, up to the south bump row. The rails of the strip's rows carry ``VDD_AO`` and those of all other rows ``VDD_SW``. The strip has an even number of rows, so a ``VSS`` rail lies on its boundary, shared by both domains. The macros' M4 supply bars connect to the M5 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - straps of each rail
     - reason
   * - M5
     - 0.216 um every 5.4 um, over the macros 0.312 um every 1.35 um
     - a register file draws over 11 mW on 8.4 by 28 um, through its M4 bars
   * - M6, M7
     - 0.288 um and 0.544 um every 2.7 um
     - the current of the macros and the lanes spreads to the M8 straps in a few microns
   * - M7, ground only
     - one more 0.544 um strap in each gap between the pairs, from the strip to the first ground row
     - the south row carries ``VDD_AO``, so the ground current of that band runs north alone
   * - M8
     - 2.0 um every 6 um
     - the rules' widest strap, with 1 um spacing
   * - M9
     - 2.0 um every 9 um, and a third strap for ground in each gap
     - ground bumps lie only in every other row

Each pad lands on every strap of its own net that it covers, so the drop analysis feeds each M9 strap under a pad over its whole length there.

The bump array has a 50 um pitch and is aligned so that its south row lies over the middle of the always-on strip. The south row carries ``VDD_AO``, and the rows above it alternate ``VDD_SW`` and ``VSS``, starting with ``VDD_SW``. At the first estimate the array is four bumps wide and five rows high, centred across the width.

The static IR-drop limit is 3% per rail at 1.25 times the peak load. Static drop scales with current, so the budget at the peak workload is 3% / 1.25 = 2.4% per rail. The block is one level fed straight from its own bumps, so the whole of the limit belongs to its grid. The peak is the workload run, in which every bank returns a line each cycle and all 20 macros are active at 4 mW each (80 mW of macro power on ``VDD_SW``). The logic's share comes from that run's activity.

.. figure:: ir_vdd_sw.png
   :width: 100%

   Static drop on ``VDD_SW`` in run 23 at the peak workload, from the ir check of the whole sign-off of commit 23aaf9f (``make pictures``). Each 1.5 um square shows the worst drop of the cells in it, on a scale from zero to the map's own worst, here 15.1 mV (2.15%) against 16.8 mV (2.4%).

.. figure:: ir_vss.png
   :width: 100%

   Static drop on ``VSS`` in run 23, drawn in the same way. The worst is 14.7 mV (2.10%).

.. figure:: ir_vdd_ao.png
   :width: 100%

   Static drop on ``VDD_AO`` in run 23, drawn in the same way. The worst is 0.83 mV (0.12%).

Spare cells
-----------

Groups of spare cells stand over both domains, so that a fault found after tapeout can be fixed by a change of metal alone. Every group holds the same mix of cells, and every placed standard cell lies within 25 um of a group of its own domain, measured from the cell's centre to the nearest edge of the group's outline. The spares take 1% to 3% of the standard-cell area, fillers and decaps apart, and the plan aims at 1.5%.

The groups stand on a lattice that ``flow/spares.tcl`` plans from the floorplan, after the timing-driven global placement and before the port buffers and the first legalization. A group of 27 cells covers 3.32 um2, and 1.5% of about 18,600 um2 of standard cells is about 84 groups. A nominal pitch of 24 um, spread evenly over the core, gives eight columns 23.13 um apart, eleven lines 23.91 um apart over the switched rows and one line along the middle of the always-on strip, 96 points in all, of which about a tenth fall inside the memories. The lattice, rather than the room that the placer leaves, sets the sites, because a fix can fall anywhere and every area then gets the same reach. Each lattice point takes the nearest free sites that hold a whole group of three rows, clear of the memories and their 1.08 um halo, the taps, the keep-out and the bank request boxes. Points over the edge of a memory therefore move into the key batch channels, beside the result block and into the rows between that block and the strip. A point whose nearest free sites lie more than half a pitch away is dropped, as is one that lands within half a pitch of a group already placed. Switched groups stay outside the strip. Always-on groups are members of the strip's group and lie on its rows, so they are powered from ``VDD_AO``.

The reach is proved while the sites are planned. For every row of a domain, the parts of the row that no group of that domain reaches are found exactly, and a group is added at the middle of the longest such part until none is left. The worst reach over the rows is then found to 0.01 um, and the script stops if it cannot place a group within reach.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10

   * - kind
     - cell
     - each group
   * - inverter
     - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 2 + 2
   * - buffer
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 2 + 2
   * - two-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 3
   * - two-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 3
   * - AND-OR-invert
     - ``AOI21x1_ASAP7_75t_R``
     - 2
   * - OR-AND-invert
     - ``OAI21x1_ASAP7_75t_R``
     - 2
   * - AND-OR, a mux with an inverter
     - ``AO22x1_ASAP7_75t_R``
     - 2
   * - XOR
     - ``XOR2x1_ASAP7_75t_R``
     - 2
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
   * - tie-high and tie-low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 + 1

All spares are RVT. The scan flop is the kind that the design's chains are built from, so a metal change can put one on a chain of its own domain and clock. Every spare carries the prefix ``spare_``, followed by its domain, its group and its kind (``spare_sw_03_nand2_0``, ``spare_ao_01_tiehi``), and the tie nets are named after their group (``spare_sw_03_tie_high``, ``spare_sw_03_tie_low``).

Every input of a spare is tied to a tie cell of its own group, never to a rail, so that a metal change frees an input by cutting one wire. The inputs of the NAND, AOI, OAI and AO22 gates go to the tie-high cell. All others go to the tie-low cell, the clock, data, scan input and scan enable of the flops and the clock, enable and test enable of the clock gate included, so that neither can switch. This also shares the loads about evenly, 26 and 29 pins. Outputs are left open. The spares are fixed in place before the first legalization, which then moves only the placer's cells. The spare gates, the tie cells and the tie nets are marked dont_touch, so that repair neither uses nor resizes them. The spare flops are held by their fixed placement alone, because the clock tree builder stops on a flop marked dont_touch. A spare flop has its clock tied, so it is in no timing path, and the scan scripts leave every cell with the spare prefix off the chains (Scan).

``make spare_report`` measures the groups of the finished layout and fails where the share, the reach, the mix of a group or the tie of a spare input breaks the rules above. The figures below are from run 19 (commit ccca780). Run 21, the layout of release 1.2 (commit bb020d0), places the same groups and gives the same figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``PD_AO``
     - ``PD_SW``
   * - groups
     - 8
     - 76
   * - lattice pitch
     - 23.13 um, one line
     - 23.13 by 23.91 um
   * - lattice points dropped, groups added for reach
     - 0, 0
     - 12, 0
   * - worst reach over the rows, as planned
     - 12.65 um
     - 15.32 um
   * - worst reach of a placed cell
     - 12.60 um
     - 15.29 um
   * - spare cells (flops, clock gates)
     - 216 (16, 8)
     - 2,052 (152, 76)
   * - spare area
     - 26.6 um2
     - 252.6 um2

Together the spares take 279.2 um2, 1.49% of the 18,765.5 um2 of placed standard cells in run 19, spares and taps included (1.49% of 18,693.5 um2 in run 21). At the end of placement the worst ``core_clk`` setup slack at SS was +34.1 ps, against +29.5 ps for the same flow without spares (commit cfdab97), and the worst hold slack at FF before the tree was -5.4 ps against -5.6 ps.

.. figure:: spares.png
   :width: 100%

   Spare groups of run 23 (``make pictures``). The groups stand where they stood in runs 19 and 21. Each group is 4.16 by 0.81 um and is marked by a 5 um ring, magenta in ``PD_AO`` and black in ``PD_SW``. Placed cells are grey, and fillers and decaps are not drawn.

Targets of release 1.1
----------------------

These are the project's own targets for release 1.1, beside the locked limits, which all still apply. Run 16 is release 1.0; run 17 is release 1.1 (Release notes, Release 1.1). The targets of release 1.2 and the figures of its layout, run 21, are given in the Release notes, Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 16
     - target
     - run 17
   * - hold cells, the first buffer of each port counted apart (``make hold_report``)
     - 14,105
     - at most half of run 16's, 7,052
     - 6,528
   * - placed standard cells
     - 123,672
     - lower by at least the hold cells removed, at most 116,095
     - 114,762
   * - ``core_clk`` insertion at SS, latest register, rise
     - 513.3 ps
     - at most 350 ps
     - 337.4 ps
   * - setup slack at SS in the sign-off, ``func`` and ``bist``
     - +1.2 ps
     - at least +10 ps
     - +19.5 ps
   * - power at the workload, sign-off, split into clock tree, registers, logic, memories and leakage
     - 270.0 mW
     - no higher
     - 267.2 mW
   * - timing models against flat timing at every synchronous signal port
     - up to 1.92 ps optimistic
     - within 1 ps
     - within 1 ps

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - budget
     - limit
     - plan
     - measured by
   * - throughput
     - at least 3.9 lines a cycle with four lanes (Sizing)
     - 4 at peak, at most 6 turnaround cycles at each 256-beat batch switch (4 x 256 / 262 = 3.91)
     - ``workload`` run, ``FIGURE lines_per_cycle``
   * - random-key throughput
     - none, recorded
     -
     - ``random`` run, ``FIGURE random_lines_per_cycle``
   * - chain latency
     - at most 6 cycles
     - 5 (Chain loop)
     - ``chain`` run, ``FIGURE chain_latency_cycles``
   * - SLVT cells
     - at most 28% of cells
     -
     - project script on the final netlist
   * - static IR drop
     - 3% per rail at 1.25 times peak
     - 2.4% per rail at peak
     - sign-off on the workload activity
   * - cells
     - about 124,000 placed (Sizing)
     - ceiling of 156,000 in the sign-off limits
     - synthesis and placement runs

The ``workload`` run sends keys whose hashes fall on the four banks in turn, so that every bank returns a line every cycle, and accepts every result at once. It measures over a steady window of at least 2,000 cycles and gives the activity for power. The ``chain`` run reports the largest arrival-to-leaving count it saw without contention.

Sizing
------

``LANES`` sets the number of probe lanes, planned at 4. The requirements accept 2 to 5, but each lane owns one bank, so only 2 to 4 can be built in this architecture. A build with fewer lanes has ``LANES`` bank ports and 12 + 2 x ``LANES`` macros, takes the bank as ``h[15:14]`` modulo ``LANES``, holds the requests of its unused banks at 0 and ignores their returns. Its peak is ``LANES`` lines a cycle, and its throughput target is 3.9 x ``LANES`` / 4 lines a cycle, since the requirements let two lanes halve the throughput.

Two lanes cut the cells by about a third, so each lane accounts for about a sixth of the design. If the first synthesis at four lanes is above about 105,000 cells, which is near the largest design that sign-off runs in one level, ``LANES`` is reduced.

The plan began from about 78,000 placed cells, an estimate made before any synthesis. ``LANES`` stays at 4, because it is the only count that gives the 20 memories of the requirements and four first-bucket probes a cycle. The first synthesis at four lanes gave 94,563 cells, below the 105,000 of the rule above, and the netlist of runs 16 and 17 has 93,551 cells, the 20 memories included (the sign-off counts 93,531 without them). Placement, the clock trees, timing repair and hold repair bring the layout of run 17 to 114,762 standard cells, with 8,396 taps and the 20 memories beside them (123,178 placed instances before fillers and decaps). Release 1.2 (run 21) has 117,601 standard cells, of which 2,268 are spare cells and 6,871 hold cells besides 2,858 port buffers. Run 23, laid out after the BIST fix, has 117,425, of which 2,268 are spare cells and 6,593 hold cells besides 2,858 port buffers. Run 16 had 123,672 standard cells, of which 14,105 were hold cells. The planned size is now the measured one. Nothing was added to reach it and no function was taken out. Hold cells are the largest addition (6,528 in run 17): the bank and mesh inputs have a minimum input delay of 0 against the mean clock arrival of their registers, and every scan input is timed for hold (``make hold_report``, which counts the first buffer of each port as a port buffer whatever its master).

The table gives the placed cells of run 23 by unit and kind, as ``make cell_breakdown`` writes it from the finished layout (commit 23aaf9f). The 2,268 spare cells are counted in a row of their own. Only about a quarter of the cells carry their unit in their name, because the netlist is flat; the others take the unit of the cells they drive, or else of those that drive them.

.. list-table::
   :header-rows: 1

   * - kind
     - probe lanes
     - bank ports
     - hash lanes
     - dispatch
     - key batch
     - packer and result buffer
     - always-on
     - other units
     - between units
     - no unit
     - all
   * - logic
     - 16,454
     - 278
     - 9,508
     - 15,976
     - 2,787
     - 9,057
     - 3,288
     - 4,523
     - 43
     - 0
     - 61,914
   * - registers
     - 7,872
     - 2,112
     - 752
     - 8,600
     - 1,120
     - 5,056
     - 1,512
     - 2,653
     - 0
     - 0
     - 29,677
   * - clock gates
     - 264
     - 0
     - 0
     - 0
     - 0
     - 21
     - 16
     - 16
     - 0
     - 0
     - 317
   * - clock tree buffers
     - 139
     - 47
     - 3
     - 175
     - 15
     - 173
     - 289
     - 90
     - 370
     - 0
     - 1,301
   * - hold cells
     - 285
     - 4,173
     - 8
     - 43
     - 41
     - 1,952
     - 63
     - 28
     - 0
     - 0
     - 6,593
   * - port buffers
     - 3
     - 1,922
     - 0
     - 6
     - 0
     - 3
     - 648
     - 275
     - 1
     - 0
     - 2,858
   * - other repair buffers
     - 2,081
     - 196
     - 412
     - 2,723
     - 1,173
     - 2,417
     - 767
     - 1,251
     - 871
     - 0
     - 11,891
   * - taps and tie cells
     - 572
     - 0
     - 0
     - 0
     - 0
     - 19
     - 9
     - 6
     - 0
     - 8,396
     - 9,002
   * - spare cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2,268
     - 2,268
   * - memories
     - 8
     - 0
     - 0
     - 0
     - 8
     - 4
     - 0
     - 0
     - 0
     - 0
     - 20
   * - not classified
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - placed cells
     - 27,678
     - 8,728
     - 10,683
     - 27,523
     - 5,144
     - 18,702
     - 6,592
     - 8,842
     - 1,285
     - 10,664
     - 125,841
   * - of which unit by name
     - 8,730
     - 2,112
     - 752
     - 8,600
     - 1,136
     - 5,104
     - 5,216
     - 2,675
     - 0
     - 0
     - 34,325
   * - fillers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 58,024
     - 58,024
   * - decaps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 76,850
     - 76,850

References
----------

- "Design of Special Function Units in Modern Microprocessors", section 5.3.2 (H3 hash).
- "Design of Special Function Units in Modern Microprocessors", section 5.3.3 (parallel bucket compare).
