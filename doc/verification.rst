Verification
============

The block is verified by a self-checking top-level testbench (``tb/hpe_tb.sv``, top ``hpe_tb``) written from ``interface.rst``, with an untimed reference model (``tb/hpe_ref_model.sv``). The model gives the records of each batch from the configuration, the bucket tables and the commands. The bench compares the records that leave ``res_data`` with the model as a set for each batch, and checks that each batch-end record follows every record of its batch, that batch-end records come in batch order, that padding is all zeros and only follows a batch-end record, and that the records of one join come in chain order.

The bench drives four bank models (random latency, out-of-order returns, no backpressure on returns, random ``bankN_req_ready`` where a run asks for it), a mesh-stop model (command source and result sink), a ring master and the power controller. The bank models check that no tag is reused while in flight, that every request index lies in its own bank, and that no request changes while it waits. A watchdog ends every run.

Runs
----

The sign-off command runs the bench in Verilator on the RTL and on both netlists. All twelve runs together take about five seconds of simulation.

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
     - ``res_ready`` held low for long stretches while one-key batches and long joins run
   * - ``corereset``
     - ``core_rst_n`` alone in mid-traffic with a beat in the first cycle that ``cmd_ready`` allows; four core resets inside one bank latency with late returns dropped and counted; returns during a long core reset followed by four more resets
   * - ``ringreset``
     - ``ring_rst_n`` alone in mid-traffic and during a commit, with a ring access in the first cycle in which the stop takes flits
   * - ``power``
     - power-down through ``iso_en`` and ``pwr_good`` with every switched output at 0 and the ring answering, power-up and a batch that matches the model
   * - ``bist``
     - memory BIST of all 20 macros over the ring; a start refused while busy; a second start while one runs does nothing; no restart after a core reset, a power cycle or a ring reset
   * - ``bistfault``
     - every macro model reads one bit stuck at 1 (``+macro_fault``), and BIST must flag all 20 macros
   * - ``ring``
     - every register, an unmapped address, forwarding of packets with a hop count and of responses, a commit that changes the hash, the status counters against the bench's own counts

Coverage and mutants
--------------------

The sign-off run of commit bb298f8 measured 98.7% of the RTL's lines and 97.8% of its branches. Of the mutants it drew, 26 of 30 over all modules and 16 of 20 in control logic were caught. The survivors are listed here as weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes, and why the bench misses it
   * - ``hpe_cfg_shadow`` line 66, ``commit_load`` without its reset
     - a commit load cut by a core reset; no run asserts a core reset in the middle of a commit load
   * - ``hpe_packer`` line 179, one bit of one slot of the packing rotator
     - bit 33 (bank bit 1) of a record that lands in one particular slot of the rotator; the runs do not reach that slot with a record from lanes 2 or 3
   * - ``hpe_ao`` line 738, the start condition of ``bist_wanted``
     - a BIST start written at the edge at which a running test answers
   * - ``hpe_packer`` line 255, one bit of the completion count
     - the room counter's outstanding count drifts when two lanes complete in one cycle; the drift only shows as a stall with ``res_ready`` low at full rate for long
   * - ``hpe_ao`` line 659, ``status_broken``
     - a status fetch marked broken is fetched again, so only its latency changes
   * - ``hpe_dispatch`` line 193, ``way_count`` reset
     - a lane queue's way count after a core reset with keys still queued
   * - ``hpe_cfg_shadow`` line 117, the table word's load condition
     - the TABLE word loaded from a word handshake of another index; the runs reload the same TABLE value

Not checked by the bench
------------------------

- The chain step's priority over a new probe on the same bank is not observed directly.
- Counter wrap of the status counters.
- ``cmd_ready`` low because both key batch buffers are full or four batches are open is reached but not asserted on its own.
- ``test_mode`` and scan are held at 0 in the bench. Scan is checked by a shift simulation of the final netlist through every chain (``make scan_check``).
