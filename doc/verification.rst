Verification
============

The block is verified by a self-checking top-level testbench (``tb/hpe_tb.sv``, top ``hpe_tb``) written from the Interface specification, with an untimed reference model (``tb/hpe_ref_model.sv``). The model gives the records of each batch from the configuration, the bucket tables and the commands. The bench compares the records that leave ``res_data`` with the model as a set for each batch, and checks that each batch-end record follows every record of its batch, that batch-end records come in batch order, that padding is all zeros and only follows a batch-end record, and that the records of one join come in chain order.

The bench drives four bank models (random latency, out-of-order returns, no backpressure on returns, random ``bankN_req_ready`` where a run asks for it), a mesh-stop model (command source and result sink), a ring master and the power controller. The bank models check that no tag is reused while in flight, that every request index lies in its own bank, and that no request changes while it waits. A watchdog ends every run.

Runs
----

The sign-off's bench check takes at most twelve runs, the ones that ``design.json`` lists, and runs them in Verilator on the RTL and on both netlists. All twelve together simulate about 133 us, which took about six seconds in the bench check of commit 9dfbeba. In the whole sign-off of run 16 (commit f1b78f8) the twelve runs passed on the synthesized netlist and on the final netlist of the layout (gatesim, 24 of 24 items). Five more runs of the same bench (``commit``, ``coldstart``, ``isolate``, ``resethold`` and ``bistreset``) are listed in ``signoff/hpe.toml`` as ``[[extra_bench]]``, so the coverage and mutant checks take them, but the bench check and the netlist simulations do not. ``make bench`` runs all seventeen on the RTL in the simulator, and ``coldstart`` again from all ones and from six random starts of the design, and CI runs it.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - keys whose hashes fall on the four banks in turn, first-bucket hits, fixed bank latency, results always taken; prints ``FIGURE lines_per_cycle`` over 2,048 cycles and fails below 3.9; the activity window for power
   * - ``random``
     - random keys and mixed batches; prints ``FIGURE random_lines_per_cycle``
   * - ``chain``
     - uncontended chains; prints ``FIGURE chain_latency_cycles`` and fails above 6
   * - ``mix``
     - lookups and joins with long chains, duplicate keys, invalid keys, empty beats, a 256-beat batch, the depth limit on a lookup and on a join (a flagged record of the last bucket, also with a zero mask), looped chains
   * - ``stalls``
     - random ``bankN_req_ready`` and ``res_ready`` stalls
   * - ``resfull``
     - ``res_ready`` held low for long stretches while one-key batches and long joins run; then lookups that read one bucket each, one key for each bank in every beat, at a fixed bank latency of 60 cycles, with ``res_ready`` held low twelve times until the result buffer fills, so that the room rule must count about 240 requests in flight
   * - ``corereset``
     - ``core_rst_n`` alone in mid-traffic with a beat in the first cycle that ``cmd_ready`` allows; four core resets inside one bank latency with late returns dropped and counted; returns during a long core reset followed by four more resets; a core reset while a commit load is seen in progress, after which the commit completes and the reload takes the new columns; a status fetch whose request reaches the engine during a core reset, which must then read counter 7 without the error flag and with no open batch; a core reset while bank 0 takes no request and lane 0 has filled its slots and queue, after which no queued key is probed
   * - ``ringreset``
     - ``ring_rst_n`` alone in mid-traffic and during a commit, with a ring access in the first cycle in which the stop takes flits
   * - ``power``
     - power-down through ``iso_en`` and ``pwr_good`` with every switched output at 0 and the ring answering, power-up and a batch that matches the model
   * - ``bist``
     - memory BIST of all 20 macros over the ring; a start refused while busy; a second start while one runs does nothing; no restart after a core reset, a power cycle or a ring reset
   * - ``bistfault``
     - every macro model reads one bit stuck at 1 (``+macro_fault``), and BIST must flag all 20 macros
   * - ``ring``
     - every register, ``REVISION`` read with the domain off and then written twice, every access answered with the value that the Interface specification gives and no error flag, an unmapped address, forwarding of packets with a hop count and of responses, a commit that changes the hash, the status counters against the bench's own counts
   * - ``commit``
     - a commit of new columns and ``TABLE`` written once the second of two 1,024-key batches has opened, while the first is still in the key batch memories behind slow banks. Every key sits in its first bucket under both configurations, so each record shows which one hashed its key. The run checks one record a key, the old configuration before the fall of ``cmd_ready`` and the new one after it, and the load seen only while ``cmd_ready`` is low.
   * - ``coldstart``
     - ``pwr_good`` high through the first ring reset, with the registers and the engine's state printed, then the recovery of the integration notes, after which every register must read its reset value and batches must match the model
   * - ``isolate``
     - power cycles in which ``iso_en`` falls 40 and 400 ring cycles after ``pwr_good``, with commands offered meanwhile. The ports must stay clamped and nothing may be loaded while ``iso_en`` is high, the power-on reset must be released after ``POWER``, and every beat and request must be taken once.
   * - ``resethold``
     - ``core_rst_n`` low for exactly two core cycles in mid-traffic, and twice with two cycles high between. ``ring_rst_n`` low for exactly two ring cycles in mid-packet, and twice two ring cycles apart, each with an access in the first cycle in which the stop takes flits. ``pwr_good`` low for exactly two ring cycles in an idle power cycle.
   * - ``bistreset``
     - ``BIST_CTRL`` written on the idle engine, then ``core_rst_n`` low for six core cycles T = 1,940 to 2,080 ns (steps of 2 ns) after the ring edge that launches the write's header, across the end of the march. Once ``BIST_CTRL`` reads 0, ``BIST_RESULT`` must be done with the fail bits or aborted with bits 19:0 at 0, exactly one, with no error flag and no other bit; aborted where the reset reaches the engine before the earliest acknowledge, done after the latest result, and both seen in the sweep
   * - ``phases``
     - eight rounds of a core reset in mid-traffic, a ring reset while batches run and a power cycle, with ``core_rst_n``, ``ring_rst_n``, ``iso_en`` and ``pwr_good`` moved at random phases of their clocks (the resets in the first half of a cycle, where the bench samples them at the falling edge), every other power cycle behind a ``POWER`` of 2; ``+fetch_at_iso`` starts a fetch of counter 7 before each power-down and checks it after the power-up

Each of the four was seen to fail on a copy of the RTL with one fault, and to pass on the RTL. ``commit`` failed when the drain before a commit load was taken out (bank requests that no accepted key explains), ``isolate`` when ``cmd_ready`` no longer waited for the port clamps to open (``cmd_ready`` changing between edges, then requests that no key explains), ``coldstart`` when a ring reset no longer cleared the configuration with the rail down, and ``resethold`` when the core reset synchronizer passed only a reset seen by three edges in a row (outputs active after the reset, records of batches that it should have dropped). With every pulse of ``resethold`` cut to one cycle, so that one edge samples it, every check passed but the output check, which counts from the release, so the logic behind the synchronizers needs one sampling edge.

The sign-off takes twelve runs at most, so ``phases`` is not listed in ``design.json``. It runs in ``make async_checks`` below, and passes in Verilator as well.

Coverage and mutants
--------------------

With the four runs of ``[[extra_bench]]``, the coverage check of commit 9559a7b (``signoff run signoff/hpe.toml --only coverage``) measured 99.25% of lines (1,455 of 1,466) and 98.65% of branches (510 of 517), against 99.2% and 98.5% for the twelve runs alone. The mutants check of the same sources caught 27 of 30 mutants over all modules and 18 of 20 in control logic in 580 s on four cores, with the same five survivors as below, so the four runs catch none of them.


The coverage check of commit 9dfbeba (``signoff run signoff/hpe.toml --only bench,coverage``) measured 99.2% of the RTL's lines and 98.5% of its branches, against 98.9% and 98.1% for commit e81d0fc and 98.7% and 97.8% in the sign-off run of commit bb298f8. The mutants checks of commits e81d0fc and 9dfbeba (``signoff run signoff/hpe.toml --only mutants``) each caught 27 of 30 mutants over all modules and 18 of 20 in control logic, where the same check of commit 547cb4c caught 26 and 17. The two mutants gained are bit 1 of the packer's count of completed requests, inverted, which the added ``resfull`` stimulus catches as lost and repeated records, and the lost reset of a way count of lane 0's queue in the dispatcher, which the added ``corereset`` stimulus catches as bucket requests that no accepted key explains.

The whole sign-off of run 16 (commit f1b78f8) caught 27 of 30 mutants over all modules and 18 of 20 in control logic, and its survivors are the same five, at the line numbers of the changed always-on unit. The mutants check of commit e076ea9, with the ``REVISION`` register and its checks (``signoff run signoff/hpe.toml --only mutants``), caught the same 27 of 30 and 18 of 20 in 595 s on four cores. No mutant was drawn in the ``REVISION`` logic, and the survivors are the same five, at the line numbers of the changed always-on unit given below. The whole sign-off of release 1.2 (commit 0b6f413, run 21) caught 27 of 30 and 18 of 20 with the same five survivors, and measured 99.3% of lines and 98.5% of branches with the design's own bench. The whole sign-off of commit 23aaf9f (run 23), with the ``bistreset`` run, caught 28 of 30 and 18 of 20, and measured 99.3% of lines and 98.5% of branches with the design's own bench. The packer mutant at line 179 did not survive there, and the other four below did. The five survivors of release 1.2 are listed here. Each one was worked through against the RTL. None of them can change an outcome that the specification fixes, under the inputs that it allows, so no check of the bench can catch them.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes, and why no check sees it
   * - ``hpe_cfg_shadow`` line 66, ``commit_load`` without its reset
     - A core reset during a commit load leaves ``commit_load`` set until the end of the reload. The ring side holds the commit request through the reset, so the commit is still answered without action after the reload, one core cycle sooner. In a power cycle with a ring reset in between, a commit written during the reload is acknowledged without a second load, which would read the same registers, because configuration writes are refused during a load. Only latency changes, which the specification leaves free. The ``corereset`` run resets the core during a commit load.
   * - ``hpe_packer`` line 179, bit 33 of one OR of the packing rotator
     - Bit 33 is stuck at 0 on the input of the OR that adds packed position 3 to slot 6, the input that carries positions 0 to 2. The fill position is one-hot (reset to 1 and loaded with a shifted 1), so exactly one position drives a slot and that input is 0 whenever the OR passes a record. No output changes. The check's own proof did not decide it.
   * - ``hpe_ao`` line 793 (789 in release 1.2), the hold of ``bist_wanted``
     - ``bist_wanted`` lasts one ring cycle, so a start is lost when the synchronized ``bist_ack`` is still high at the cycle after the write. With the ring side idle, ``bist_ack`` is high only in the few ring cycles after a ring reset cuts a start that the engine has answered. A ring reset lasts at least two ring cycles, the stop takes flits from the second edge after the first that samples its release, and a write takes ten flits, so no start can reach ``BIST_CTRL`` in that window.
   * - ``hpe_ao`` line 691, ``status_broken`` inverted
     - The flag toggles every ring cycle of a fetch, so a fetch is repeated or not by the parity of its length. A fetch that the engine answered without action after a core reset or a power cycle always ends while the reload keeps the core's ready low, so it is repeated as before. Every value that is kept is a real capture of the selected counter between the write of ``STATUS_SEL`` and the read, and only the latency of the fetch changes.
   * - ``hpe_cfg_shadow`` line 117, the state term of ``table_load``
     - The ``TABLE`` word is loaded in the cycles after the acknowledge of word 16 is seen instead of at it. The always-on side holds the same word until the next request, so the word loaded is the same, one core cycle later. Keys have been hashed before the load starts and ``cmd_ready`` is low, so only ``DEPTH_LIMIT`` for probes still following a chain during a commit load can differ, for one core cycle. The specification holds such a probe to the new limit from the load on and leaves the cycle of the load free.

Asynchronous inputs
-------------------

The hold checks of ``core_rst_n``, ``ring_rst_n``, ``iso_en`` and ``pwr_good`` inside their own clocks are cut (run record "15 Timing exceptions on run 13's layout", Cuts inside one clock). A hold violation there makes a first stage take a change one edge early, and a setup violation one edge late. ``tb/hpe_async_checks.sv`` holds the assertions for these paths and reaches into the design, so it is not a file of the sign-off's bench. ``make async_checks`` binds it into the ``power``, ``corereset``, ``ringreset`` and ``bist`` runs, where the first stage of each of the four synchronizers catches every change on time or one edge early at random, and into ``phases``, where it may also catch it one edge late (``+async_skew=early`` or ``both``). Each bit of the handshake synchronizer is treated the same way where a clamp moves with ``iso_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - assertion
     - holds
   * - ``held``
     - the bench keeps each input at a level for three edges of its clock, one more than the two cycles that the Interface specification, Resets, asks
   * - ``follows``
     - the synchronized output takes the new level two edges after the input changes (Specification, Resets), one edge sooner or later where the first stage caught it early or late
   * - ``only_after_input``
     - the synchronized output changes only to the input's level and within three edges of its change, so exactly once for each change
   * - ``on_edge``
     - the synchronized output changes only at a rising edge of its clock
   * - ``isolated_handshakes``
     - every bit of the handshake synchronizer reads 0 once ``iso_en`` has been high for three ring edges
   * - ``capture_near_iso``
     - ``status_value``, ``bist_value``, ``cfg_word_data`` and ``response`` are not enabled to take a clamped input at a ring edge within one ring cycle of an ``iso_en`` edge
   * - ``trusted_near_iso``
     - a status word or BIST result taken at such an edge is not made fresh (a BIST result reported as aborted is allowed)

The first four are checked on each of the four synchronizers. ``make async_checks_bad_inputs`` sees each assertion fail on a variant forced in the testbench alone: a one-cycle glitch on the ``iso_en`` synchronizer's output, a pulse of the core reset synchronizer's output between edges, a ``pwr_good`` first stage two edges late, a ring reset held low for one edge, an ``iso_en`` edge moved next to a configuration word capture, a handshake bit raised while isolated, and the fetch below with its guard held off.

``make async_fetch_at_iso`` runs ``phases`` with ``+fetch_at_iso`` and seed 3. On the RTL of commit 218d20f it failed. ``status_value`` was enabled at the ring edge before or after an ``iso_en`` rise four times, and where the acknowledge's first stage caught the closing clamp one edge before those of ``iso_en`` and the core's ready, ``STATUS_DATA`` was made fresh with the clamp's 0 and counter 7 read 0 without the error flag after the power-up (run record "15 Timing exceptions on run 13's layout", finding 5). The always-on unit now judges a status fetch and a BIST result two ring cycles after the acknowledge falls (commit 040be1d), and the run passes on the RTL of run 16, in CI and in ``make signoff``.

Not checked by the bench
------------------------

- The chain step's priority over a new probe on the same bank is not observed directly.
- Counter wrap of the status counters.
- ``cmd_ready`` low because both key batch buffers are full or four batches are open is reached but not asserted on its own.
- A commit load that changes ``DEPTH_LIMIT`` while probes are still following their chains (Interface specification, Registers, loads and commits). The ``commit`` run changes the mask and base of ``TABLE`` in mid-batch but keeps the limit, and the other runs change ``TABLE`` only while the engine is quiet.
- The time from the write of ``COMMIT`` to the fall of ``cmd_ready``, which the specification does not bound.
- The outcome of a cold start with ``pwr_good`` high, which the ``coldstart`` run prints but does not check, because it depends on the power-up state. Only the recovery is checked.
- The five runs of ``[[extra_bench]]`` are not simulated on the netlists.
- A first stage that catches the release of ``ring_rst_n`` one edge late (a setup violation) makes the stop take flits from the fourth edge, so an access at the third edge is lost. The Interface specification, Register ring, therefore counts from the edge that samples the release, but ``ringreset`` places its access at the third edge after the release and fails this way with late catches (``+async_skew=both``) and seeds 1 and 4. The third edge is exact only where the release meets setup at the first edge, as it does from a ``ring_clk`` register within the 4 ns bound. An early catch, which is what a hold violation gives, passes.
- No run ends a BIST at an ``iso_en`` edge or powers down during a configuration load, which the idle flag does not exclude.
- ``test_mode`` and scan are held at 0 in the bench. Scan is checked by a shift simulation of the final netlist through every chain, with the lengths and inversions of the scan hand-off file (``make scan_check``).
- The ``bist`` run checks only that a BIST lasts at least 1,500 core cycles. The exact cycle counts that the Interface specification gives under BIST are held by a timer bound into the same run on the RTL (``make bist_time``), not by the bench.
