Design review
=============

Before design work the plan was checked by working concrete cases through it against the requirements: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault that could be shown is listed below with its failing case. Rows R1 to R9 are the faults found in the plan. Rows C1 to C3 are further cases in the reset handshakes, the tag accounting and the depth limit, fixed in the same way. Rows C4 to C6 were worked through the design as it stands, each with a bench run: a commit in mid-batch and a cold start against the power-up order, which left the specification and the integration notes without an outcome, and a late ``iso_en``, which showed no fault. No fix eases a requirement. Rows S1 to S5 are the faults found in the same way in the plan of release 1.1, which changes the clock tree, the scan chain order and the input pins of the released layout (run 16) and leaves the RTL as it is. Rows T1 to T5 are those of the plan of release 1.2, which adds spare cell groups, the ``REVISION`` register, a metal-only change stage with its rehearsal, and a timed scan capture mode.

High marks a case that loses or corrupts data or hangs the engine in ordinary use. Medium marks one that needs an unusual sequence of events or misses a target. Bench runs are named by the testbench's run names, and flow runs by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With the ready inputs registered like every other input, a request taken at E5 is driven again in the next cycle and the bank takes it twice. Withdrawing valid after each offer halves throughput. With ``bank1_req_ready`` low for eight cycles, chain steps from returns that keep arriving have nowhere to wait and are lost. Used directly, the ready input misses timing to a lane 220 um away by about 25 ps.
     - high
     - ``bankN_req_ready`` and ``res_ready`` drive only a two-entry skid buffer at their pins, and the lanes and packer see a registered space flag. Each slot has a pending-request register, from which the arbiter issues, chain steps first.
     - ``stalls`` (no duplicate tag, no lost record, model match), ``workload`` (one request a cycle per bank), run 10 (port timing of ``*_ready`` at SS, +19.1 ps worst setup slack)
   * - R2
     - With ``res_ready`` low, the room count took one record per request and left out batch-end records, the padding of flushed lines and a separate depth-limit record. Two one-key batches flush two half-empty lines and the next batch's 14 records overflow the buffer by 6. A join stopped by the depth limit on a matching bucket gives two records for one request.
     - high
     - The depth limit is a flag in the last record. A request issues, and a batch opens, only while 8 x free lines >= outstanding requests + records in the packer + 8 x open batches. At most four batches are open.
     - ``resfull`` (long ``res_ready`` stalls with many one-key batches and long joins, a depth-limit end with a match in the last bucket, and a full result buffer with about 240 requests in flight)
   * - R3
     - ``core_rst_n`` pulses in mid-traffic and a batch is accepted in the first cycle after. The shadow configuration was reset with the core, so every key is hashed with the reset matrix.
     - high
     - Every release of a core reset reloads the shadow through the commit crossing, and ``cmd_ready`` stays low until the load is done.
     - ``corereset`` (command in the first cycle that ``cmd_ready`` allows, results match the model)
   * - R4
     - A ring reset between a synchronized commit and the core's copy changes the always-on registers under the copy. The reset ``pwr_good`` synchronizer makes the sequencer see the domain off and reset a running core.
     - medium
     - The configuration registers, the commit handshake and the sequencer are cleared by a ring reset only while the synchronized ``pwr_good`` is low, and the ``pwr_good`` synchronizer has no reset.
     - ``ringreset`` (ring reset in mid-traffic and during a commit, probes continue and match the model, ring access in the first ring cycle in which the stop takes flits, the third edge after the release)
   * - R5
     - A busy bank holds a request tagged epoch 0, slot 5. Four short core resets bring the epoch back to 0, slot 5 is reused, and the old line is compared against the new key.
     - medium
     - Each lane keeps an in-flight count for each epoch through core resets and does not issue in an epoch that still has requests in flight.
     - ``corereset`` (four core resets inside one long bank latency, late returns dropped and counted, results match the model)
   * - R6
     - South of the keep-out, a band of 165 um by 101.5 um had to hold 12,300 um2 of macros (74%) with lane 3, the hash lanes, the shadow, the packer and the output register.
     - medium
     - The key batch memories move to the north centre, with their writes and reads pipelined off the chain loop. The configuration loads 64 bits a word.
     - runs 02 and 10 (macro placement, 57.9% at the floorplan, no global-route overflow over the tracks, layout picture)
   * - R7
     - A first synthesis of 125,000 cells stays under the ceiling of the limits, but sign-off fits only about 110,000 synthesized cells in one level.
     - medium
     - The ceiling stays at twice the estimate. Above about 105,000 synthesized cells, ``LANES`` is reduced, as the requirements allow.
     - run 00 (first synthesis: 94,563 cells, so ``LANES`` stays at 4)
   * - R8
     - Keys hashed at random fall on four different banks in only 9.4% of beats. A dispatch switch that writes each lane queue once a cycle then gives about 1.9 to 2.6 probes a cycle, and a run with balanced keys hides it.
     - medium
     - Lane queues take up to four keys a cycle and hold 16. The balanced run measures peak capacity, and a random-key run reports its own figure.
     - ``random`` (``FIGURE random_lines_per_cycle``)
   * - R9
     - A throughput floor of 3.8 lines a cycle lets 13 cycles a batch be lost, and the power run then stands for only 95% of the peak.
     - medium
     - The floor is raised to 3.9 lines a cycle.
     - ``workload`` (goal ``bench_lines_per_cycle`` in sign-off)
   * - C1
     - With toggle handshakes, a reset of one side changes its level and the other side reads it as a new request. A core reset alone started memory BIST in a working engine and destroyed its memory contents.
     - high
     - Four-phase level handshakes with both sides idle at 0. The serving side acts only on a request that it has seen low since its own reset.
     - ``bist`` (BIST not restarted by a core reset, a power cycle or a ring reset)
   * - C2
     - Returns dropped during a core reset were not counted down, so the in-flight count of their epoch stayed set and the lane hung when that epoch came round again four resets later.
     - high
     - Requests are counted at acceptance at the pins, and returns are counted down in reset too.
     - ``corereset``
   * - C3
     - A join cut off by the chain-depth limit on a bucket without a match gave no record for that bucket, so it could not be told from a complete join.
     - medium
     - A probe ended by the depth limit always gives a record of its last bucket, with the flag set, even when its match mask is 0.
     - ``mix``
   * - C4
     - A commit is written while a batch of 1,024 keys is open and the batch before it is still in the key batch memories. The specification gave the old matrix to keys accepted before the commit request and the new one to keys after it, but the request is a ring write on another clock, so a beat taken between the write and the engine's response had no defined matrix.
     - medium
     - The specification ties the split to the command port. The commit holds ``cmd_ready`` low from shortly after the write until after the load, every key of a beat accepted before that stretch is hashed with the old matrix and ``TABLE``, also when it is still in a key memory, and every key of a later beat with the new ones. The RTL already drains and reloads in this way.
     - ``commit`` (the 1,024 keys of the first batch and the first 256 of the second on the old configuration, the other 768 and the next batch on the new one, no key on neither, the load seen only while ``cmd_ready`` was low)
   * - C5
     - The rail and ``pwr_good`` are up through the first ring reset. The configuration registers, ``POWER``, the commit handshake and the sequencer are cleared only by a ring reset while ``pwr_good`` is low, so they keep their power-up state. From all ones the sequencer never opens the port clamps, and from two of six random states ``POWER`` held about 63,000 ring cycles with a commit pending. A ring reset with the rail up mends nothing.
     - medium
     - The rule stays. The integration notes give it as the first power-up step, with the outcome when it is broken and the recovery, a ring reset while ``pwr_good`` is low. Taking a ring reset during a core reset as a cold reset was rejected. A cold reset must apply the power-on reset, because only that clears the tag epochs and their in-flight counts, and a lane whose count powers up above 0 never issues. The power-on reset is safe only when no bank request is outstanding, which only a low ``pwr_good`` tells the block, so a reset of both domains in traffic would let a late line meet a reused tag.
     - ``coldstart`` from unknowns, all ones and six random starts (``make bench``): the outcome printed, and the recovery brings every register to its reset value and the engine into service
   * - C6
     - The controller lowers ``iso_en`` 40 or 400 ring cycles after ``pwr_good``, after the sequencer has released the power-on reset, while commands are offered. A beat taken behind a closed clamp would be taken again once the clamp opens.
     - none
     - No fault. The configuration load crosses clamps that ``iso_en`` also closes, so nothing is loaded while ``iso_en`` is high, and ``cmd_ready`` rises from its register only after the port clamps have opened and that has passed a synchronizer into the core. The specification now says that the load waits for ``iso_en``.
     - ``isolate`` (ports clamped and core not ready while ``iso_en`` is high, power-on reset released after ``POWER``, every beat and request taken once, results match the model)
   * - S1
     - The plan asked the timing models to agree with flat timing within 1 ps at every signal port. ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` differ by 262 to 371 ps at SS, because their bounds are counted without clock latency inside the block, which no arc of a model carries, so the target could never be met.
     - high
     - The 1 ps target covers the synchronous signal ports. The three asynchronous inputs keep a listed row of ``make model_compare``, and the integration notes give the top's bound for them and the remedy of flat timing.
     - ``make model_compare`` on the layout of run 17
   * - S2
     - Hold repair had resized 1,715 port buffers of run 16 to delay cells, and both reports counted them as hold cells. A shorter tree turns them back into plain buffers, so the hold cell count falls by that many while the cell count does not move, and a cell target taken from hold savings alone could not be reached.
     - high
     - ``make hold_report`` and ``make cell_breakdown`` count the first buffer of every port as a port buffer whatever its master, run 16 is counted again by that rule (14,105 hold cells), and the cell target follows from the hold cells removed.
     - both reports on run 16 and run 17; ``make hold_report_bad_inputs`` and ``make cell_breakdown_bad_inputs``
   * - S3
     - A top closed on the 1.0 views clocks the block's port registers about 150 ps early once the insertion delay falls from 513 ps to about 340 ps, and the worst sign-off path of 1.0 (``bank2_rsp_data[455]``, +1.2 ps) fails by about that much. Test patterns made from the 1.0 chain order no longer apply.
     - high
     - The integration notes and the release notes state that 1.1 changes the clock arcs, the insertion delay and the order of every chain, with the figures, so that the top rebalances ``core_clk`` at the block and regenerates its patterns from the new chain file.
     - ``make views`` and ``make scan_check`` on run 17; Integration notes, Release 1.1 hand-off
   * - S4
     - ``make hold_report`` and ``make clock_report`` read the finished layout. The change order adds about a fifth of the hold cells (3,309 in run 16) and routing adds about half again to each branch's clock offset, so an idea judged at clock tree synthesis can miss on the finished layout.
     - medium
     - Every idea is judged on the finished layout, which the flow builds in about eight minutes, or by stage reports compared with run 16 at the same stage.
     - run record "17 Clock tree and hold recovery", with run 16 as the baseline
   * - S5
     - The plan relied on a locked testbench and pending list that were not yet in the lock.
     - medium
     - The testbench and a pending list are locked before the work starts, and the lock check compares them.
     - ``signoff run --only lock``
   * - T1
     - A spare scan flop with its clock, enable and inputs tied is on no chain. After the tree, the chain ordering groups every scan flop by domain and clock, finds one whose clock leads to a tie cell and stops; the stitcher, the scan views and both scan checks fail on an unchained flop or an enable from a tie cell. The rehearsal's retired register trips the same checks.
     - high
     - Every spare carries the prefix ``spare_``. The scan scripts and checks set apart a flop with that prefix, or named as a retired register, only when a tie cell drives its clock, and still fail on any other flop on no chain. Spares are placed fixed, and spare flops are not kept from the tree builder, which a kept spare flop stops (ODB-0370).
     - the flow through the tree with 168 spare flops; ``make scan_check`` and ``make scan_bad_inputs`` (an unlisted flop on no chain, a spare on a chain, a spare clocked from ``core_clk``), ``make dft_bad_inputs``
   * - T2
     - A capture mode written like the shift mode fails the crossings check, because the reset crossings name ``func`` and ``bist`` only while in capture ``core_rst_n`` and ``ring_rst_n`` reach their synchronizers. A capture pulse on both clock ports at once races every path between the domains (``ring_clk`` reaches its registers at 114 to 134 ps at FF, ``core_clk`` at 173 to 208 ps), which a hold cut hides in every mode.
     - high
     - The reset crossings name the ``capture`` mode. Each capture cycle pulses one clock port only (Integration notes, Scan test), which is why the hold cut between the domains stays in capture.
     - the whole sign-off with the ``capture`` mode (slack at SS and FF, crossings)
   * - T3
     - The rehearsal changes the RTL (metal revision 1) and the bench's expected ``REVISION``. With only an edit list and a configuration committed, a clean clone compares a revision 1 netlist with revision 0 RTL and fails equivalence and the bench.
     - medium
     - The rehearsal's RTL and bench changes are patches in ``eco/rehearsal/`` that ``make rehearsal`` applies to a copy, and its sign-off configuration points its design and ``files.synth`` at that copy and its resynthesis.
     - ``make rehearsal`` and ``make rehearsal_checks`` from a clean clone (equivalence and the bench on the rehearsal netlist)
   * - T4
     - Refusing a write to ``REVISION`` with the error flag would contradict the register ring's rules: the read-only ``SEQ``, ``STATUS_DATA`` and ``BIST_RESULT`` answer a write without it, and the Register ring section lists three error cases only. A bench written from such a rule would fail against the specification.
     - medium
     - A write to ``REVISION`` is answered as one to ``SEQ``: its value, no error flag, nothing changed (Interface specification, Registers).
     - ``ring`` (reads and writes of ``REVISION`` against the specified value) and ``power`` (a read with the domain off)
   * - T5
     - A bench locked unchanged from release 1.1 fails the lock check, since the register needs a new check and the unmapped-address check at 0x19 must move. A bench cannot compare with the value that the RTL gives without looking inside the design.
     - medium
     - The bench leaves the lock for this functional release. It expects the value that the Interface specification gives, from one constant, and reads 0x1A as unmapped.
     - ``signoff run --only lock,bench``
