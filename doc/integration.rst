Integration notes
=================

The hash-probe engine ``hpe`` is one hard block for each slice of the last-level cache. It connects to the slice's four banks on its west and east edges and to the slice's mesh stop, the register ring and the power controller on its south edge. Its ports, formats, registers and resets are specified in interface.rst, and its floorplan, clocking and budgets in spec.rst. This page gives what the chip must do for the block to work.

Bank interface
--------------

Each bank N connects to ``bankN_*`` and is served by its own probe lane. The bank must keep these rules.

- Every request taken (``bankN_req_valid`` and ``bankN_req_ready`` both high) is answered by exactly one line on ``bankN_rsp_*`` with the tag of that request. Lines can return after any latency and in any order.
- A request taken before a core reset of the engine is still answered. The engine drops the line, but it counts the request until its line returns and will not reuse the tag's epoch before then.
- Returns have no backpressure, and the engine takes one line a cycle on each bank.
- A request is held on the pins, unchanged, until it is taken. ``bankN_req_ready`` may change in any cycle and need not wait for valid.
- No line is returned for a request that was not taken. The engine would drop such a line and count it as a stale return.

Each lane has 64 requests in flight, so the engine keeps one line a cycle on a bank while the round trip stays within 64 cycles, of which about five are the engine's own. A longer latency lowers the rate in proportion and is otherwise handled. A build with fewer than four lanes holds the requests of its unused banks at 0 and ignores their returns.

Table layout
------------

Software builds the tables in reserved ways of the slice, so that a 14-bit bucket index names one set and way of a bank directly. Tables must follow these rules.

- A key's first bucket is the bank and index given by the hash in interface.rst (Hash and bucket index), with the matrix and ``TABLE`` as configured. With fewer than four lanes the bank is taken modulo the number of lanes, and tables must be built with that mapping.
- Every bucket line has the layout of interface.rst (Bucket line).
- A chain never leaves its bank. The next-bucket index is an index in the bank that holds the line, and the engine has no way to follow a chain into another bank.
- A chain longer than ``DEPTH_LIMIT`` buckets is cut there and flagged, and so is a looped chain.
- A table is not written while an open batch probes it, because each chain step reads the bank afresh and a chain changed during a probe can be followed partly old and partly new.
- A new matrix or table configuration takes effect at the next commit, and software commits between batches.

Clocks and resets
-----------------

``core_clk`` (1.35 GHz) and ``ring_clk`` (250 MHz) are independent. ``ring_clk`` must run whenever ``VDD_AO`` is up, because the ring and the power sequencer use it. ``core_clk`` must run during power-up, because the power-on reset and the configuration load are synchronous to it. In scan shift both clock ports carry the 100 MHz shift clock.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Both edges are synchronized to the domain's own clock, so each reset must be held low for at least two cycles of that clock to be seen.

Power sequence
--------------

The package regulator switches ``VDD_SW``. The power controller drives ``iso_en`` and ``pwr_good`` and must keep this order.

Power-down:

#. Software stops sending commands and waits until the engine is idle (status counter 7, bit 0) and every result line has been taken.
#. The controller raises ``iso_en``. The clamps act at once, without a clock.
#. The controller removes ``VDD_SW`` and lowers ``pwr_good``. ``pwr_good`` stays low for at least two ``ring_clk`` cycles, so that the sequencer sees the power cycle.

Power-up:

#. The controller restores ``VDD_SW``.
#. Once the rail is up, the controller raises ``pwr_good``.
#. The controller then lowers ``iso_en``.
#. The sequencer releases the power-on reset after ``POWER`` ring cycles, and releases the port clamps once the engine has loaded its configuration. Commands are accepted from the first cycle in which ``cmd_ready`` is high.

``iso_en`` must be high before the rail starts to fall and must stay high until ``pwr_good`` has risen again. The banks must have answered every request taken before the power-down by the time ``pwr_good`` rises, because the power-on reset clears the tag epochs and their counts. Step 1 of the power-down is needed because the clamps act asynchronously and cut any transfer that is under way.

Clamp values
------------

While the switched domain is isolated or off, every output that comes from it is 0. The list of these outputs is given in interface.rst (Power sequence). ``ring_out`` and ``scan_out[17:16]`` come from the always-on domain and are never clamped. In ``test_mode`` only ``iso_en`` clamps.

Floorplan and bumps
-------------------

The block is a rectangle about 1.5 times as tall as wide, with the always-on strip along its south edge. The pin sides are given in spec.rst (Pins). Signals use M1 to M7, and M8 and M9 carry the block's own power grid. The block leaves a keep-out for the slice's thermal sensor and droop detector (spec.rst, Regions), with no cells and no routing on M1 to M4.

The block must be placed on the chip's 50 um bump grid so that the south row of bumps over it lies over the always-on strip. That row carries ``VDD_AO``, and the rows above it alternate ``VDD_SW`` and ``VSS``, starting with ``VDD_SW``. The block's IR-drop budget covers its own grid from these bumps down, so no share of it is left for a top-level grid.

Hand-off views
--------------

The Makefile builds these views from the routed design. They are generated files and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - content
   * - GDS
     - layout of the block with the macro layouts merged in
   * - LEF
     - abstract with the block's size, signal pins, obstructions on M1 to M7, and the ``VDD_SW``, ``VDD_AO`` and ``VSS`` pins of its grid
   * - Liberty
     - timing model of the ``func`` mode at the slow and fast corners, carrying the clock tree's insertion delay
   * - netlist
     - Verilog netlist of the routed block, with the macros and clamps as instances
   * - SPEF
     - parasitics of the routed block, for flat timing at the top
   * - SDC
     - one file for each mode (below)
   * - UPF
     - the two domains, the supply nets, and the isolation strategy mapped onto the clamp instances

Every timing figure through a macro rests on the macros' typical-only views with a 10% derate, so the Liberty model's arcs through them are estimates.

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

Domain off is a state of the supplies and has no SDC. The port budgets (spec.rst, Port budgets) apply in ``func`` and ``bist``. They count from the mean clock arrival at the block's port registers, and the Liberty model carries the insertion delay, so the top times the ports from the clock pins. ``core_rst_n``, ``ring_rst_n``, ``iso_en`` and ``pwr_good`` are asynchronous and have no budget at the ports. Inside the block their paths are bounded to one ``core_clk`` period (spec.rst, Port budgets).
