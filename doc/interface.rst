Interface specification
=======================

The hash-probe engine (top module ``hpe``) takes batches of 64-bit keys from the slice's mesh stop, hashes each key to a bucket in one of the slice's four banks, follows the bucket chain, and returns 64-bit match records packed eight to a 512-bit line. This document gives what is seen at every port and register, and is complete enough to verify the block from. Bit 0 is the least significant bit of every field.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 1.35 GHz (period 0.7407 ns)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``bankN_req_valid``, ``bankN_req_ready``
     - out, in
     - 1, 1
     - core_clk
     - bucket read request handshake, N = 0 to 3
   * - ``bankN_req_index``
     - out
     - 14
     - core_clk
     - set-and-way index of the bucket in bank N
   * - ``bankN_req_tag``
     - out
     - 8
     - core_clk
     - request tag, returned with the line
   * - ``bankN_rsp_valid``
     - in
     - 1
     - core_clk
     - a line returns this cycle (no backpressure)
   * - ``bankN_rsp_tag``, ``bankN_rsp_data``
     - in
     - 8, 512
     - core_clk
     - tag of the request and the bucket line
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core_clk
     - command beat handshake
   * - ``cmd_data``
     - in
     - 272
     - core_clk
     - command beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - core_clk
     - result line handshake
   * - ``res_data``
     - out
     - 512
     - core_clk
     - result line of eight records
   * - ``ring_in``, ``ring_out``
     - in, out
     - 9, 9
     - ring_clk
     - register ring flits
   * - ``iso_en``
     - in
     - 1
     - asynchronous
     - isolation request from the power controller
   * - ``pwr_good``
     - in
     - 1
     - asynchronous
     - the switched rail is up
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - shift
     - scan chains 0 to 15 (switched domain, ``core_clk``) and 16 to 17 (always-on domain, ``ring_clk``)

A transfer on a valid/ready pair takes place at a rising edge at which both are high. ``cmd_valid`` may fall and ``cmd_data`` may change before a beat is taken, and only a taken beat counts. ``cmd_ready``, ``res_valid``, ``bankN_req_valid`` and every other output are driven from registers. ``bankN_req_ready`` and ``res_ready`` may change in any cycle and are not required to wait for valid.

Command beats
-------------

A batch is a sequence of command beats ended by a beat with the last bit set. A beat carries four keys and a header.

.. list-table::
   :header-rows: 1

   * - bits of ``cmd_data``
     - field
   * - 255:0
     - key 0 in 63:0, key 1 in 127:64, key 2 in 191:128, key 3 in 255:192
   * - 263:256
     - batch id
   * - 267:264
     - key-valid mask, bit i for key i
   * - 268
     - last beat of the batch
   * - 269
     - operation: 0 lookup, 1 join
   * - 271:270
     - reserved, ignored

The operation and the batch id of a batch are those of its first beat; the fields of later beats are ignored. Keys whose mask bit is 0 are ignored. The batch position of a key is its number among the valid keys of its batch, counted from 0 in beat order and, within a beat, from key 0 to key 3. A batch holds at most 256 beats: the 256th beat ends the batch whether or not its last bit is set. A beat with an empty mask is legal, so a batch can hold no key at all. Batch ids need not be unique; records carry the id as given.

``cmd_ready`` is low while either core reset is asserted, until the configuration has been loaded after that reset, from a commit request until its load is done, during a memory BIST, while both key batch buffers are busy, and before the first beat of a batch while four batches are open or while the result buffer has no room for the eight records that a new batch can add (see Result lines). A batch is open from its first beat until its batch-end record has entered the packer.

Hash and bucket index
---------------------

Each key is hashed with the H3-class hash of "Design of Special Function Units in Modern Microprocessors", section 5.3.2. Hash bit j (j = 0 to 15) is the XOR of the key bits selected by the 64-bit column j of the hash matrix: ``h[j] = ^(key & HASH_COL[j])``.

The bank is ``h[15:14]`` modulo the number of lanes (with four lanes, ``h[15:14]`` itself). The bucket index is ``(TABLE_BASE + (h[13:0] & TABLE_MASK))`` modulo 2\ :sup:`14`.

Bucket line
-----------

.. list-table::
   :header-rows: 1

   * - bits of a bank line
     - field
   * - 447:0
     - keys 0 to 6, key k in 64k+63:64k
   * - 454:448
     - valid bits, bit k for key k
   * - 455
     - next valid
   * - 469:456
     - next-bucket index, in the same bank
   * - 511:470
     - ignored

A chain never leaves its bank: the next-bucket index is an index in the bank that returned the line. Tables must be laid out so; the engine has no way to follow a chain into another bank.

Probes
------

Each valid key starts one probe. The probe reads the first bucket, compares the key against the seven keys of the line at once ("Design of Special Function Units in Modern Microprocessors", section 5.3.3), and forms the match mask (bit k set where key k is valid and equal to the probe key).

- A lookup ends at the first bucket whose match mask is not zero (a hit), or at a bucket whose next-valid bit is 0 (a miss). It gives exactly one record: the record of the last bucket read.
- A join gives one record for each bucket whose match mask is not zero, and ends at a bucket whose next-valid bit is 0.
- The chain-depth limit ``DEPTH_LIMIT`` (1 to 127, default 64; 0 is taken as 1) bounds the buckets that one probe reads. The limit is reached at a bucket whose chain depth is ``DEPTH_LIMIT`` or more. A probe that reaches it and would otherwise go on ends there, with the depth-limit flag set in the record of that bucket. That record is given even when its match mask is 0, so a join cut off by the limit always ends with a flagged record. A probe whose chain ends exactly at the limit ends normally. A probe already deeper than a newly loaded limit therefore ends, with the flag, at the next bucket it reads, unless it would end there anyway.

So a lookup gives one record, and a join gives zero or more, with at most one record for each bucket read.

The records of one join appear in chain order, and records of lines that return at one edge keep the order given under Ordering cases. Records of different probes can otherwise appear in any order.

Match records
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - probe record (type 1)
     - batch-end record (type 2)
   * - 63:62
     - type 1
     - type 2
   * - 61
     - operation
     - 0
   * - 60
     - hit: match mask not zero
     - 0
   * - 59
     - depth-limit flag
     - 0
   * - 58:51
     - batch id
     - batch id
   * - 50:41
     - batch position of the key
     - 50:40: number of valid keys in the batch (0 to 1,024)
   * - 40:34
     - match mask
     - 39:29: number of probes of the batch ended by the depth limit
   * - 33:32
     - bank
     - 0
   * - 31:18
     - index of the bucket that the record describes
     - 0
   * - 17:11
     - chain depth of that bucket (the first bucket is 1)
     - 0
   * - 10:0
     - 0
     - 0

A record of type 0 is empty padding, and is all zeros.

Result lines
------------

A result line holds records 0 to 7, record r in bits 64r+63:64r, filled from record 0 upwards. A line is sent only when it is full or when a batch-end record flushes it, and it is held on ``res_valid`` and ``res_data``, unchanged, until it is taken. After the last probe of a batch has given all of its records, the batch-end record of that batch follows them, and the line that holds it is sent at once, with empty records after it. Batch-end records appear in the order in which the batches were accepted. A line can hold records of several batches. Records are never lost or duplicated, however long ``res_ready`` stays low: the lanes issue a request only while there is room in the result buffer for every record that the requests in flight and the open batches can still give.

Bank requests and returns
-------------------------

Each bank is served by its own probe lane, which offers at most one request a cycle. The tag is ``{epoch[1:0], slot[5:0]}``, where slot names one of the lane's 64 outstanding probes. Every request must be answered by exactly one line with its tag, after any latency and in any order. A request is held on the pins, unchanged, until it is taken.

A returned line is dropped and counted as a stale return when its tag names a slot that has no request in flight, or an epoch other than the current one. The epoch advances by one at every release of a core reset. A ``core_rst_n`` held low across the release of the power-on reset ends with it as one release, at the later of the two. A lane keeps, for each epoch, the count of its requests that the bank has taken and not yet answered; the count rises when a request is taken at the pins and falls when its line returns, in reset or not. After a core reset ends, a lane issues nothing until the count of the new epoch, left from requests of four resets earlier, has fallen to zero. Returns during a core reset are dropped and still counted down, so a request issued before a core reset is always recognised when its line returns, even after four resets.

Ordering cases
--------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two probes on one bucket
     - both read the bucket, independently; each gives its own records
   * - a chain step and a new probe on one bank in one cycle
     - the chain step is issued first; the new probe waits in the lane
   * - lines that return at one edge on several banks
     - their records leave on ``res_data`` in bank order, bank 0 first, followed by the batch-end record made in the same cycle, if any; any other order of records is free
   * - a return for a freed slot or an older epoch
     - dropped, counted as a stale return (status counter 4); no record
   * - a ring write to a configuration register during a load
     - refused with the error flag; the register keeps its value
   * - a command beat and a memory BIST start
     - the start reaches the engine a few core cycles after the ring write; a beat taken before then makes the engine busy, and the start is refused; once BIST runs, ``cmd_ready`` is low until it ends
   * - a commit request during a load
     - the commit is served after the load ends

Latency and throughput
----------------------

Without contention, a chain step leaves on ``bankN_req_valid`` at most six cycles (five by design) after its line arrived: the edge that samples ``bankN_rsp_valid`` is arrival, and the edge at which ``bankN_req_valid`` and ``bankN_req_ready`` are both high is leaving. With every bank returning a line each cycle and results always accepted, the engine compares four lines a cycle.

Register ring
-------------

The ring carries flits of 9 bits on ``ring_clk``: bit 8 is valid, bits 7:0 a byte. A packet is ten valid flits on consecutive cycles.

.. list-table::
   :header-rows: 1

   * - flit
     - request
     - response
   * - 0
     - 7:6 kind (0 read, 1 write), 5:0 hop count
     - 7:6 = 2, 5:0 = 0
   * - 1
     - register address
     - bit 0 error flag, 7:1 = 0
   * - 2 to 9
     - write data, byte 0 first (reads: ignored)
     - register value, byte 0 first

Every flit that enters ``ring_in`` leaves ``ring_out`` two cycles later, in the same order. A request with a hop count of 0 is taken by this stop and leaves as its response in the same flits: a read returns the register, and a write returns the register's value after the write. A request with a hop count above 0 leaves with the count lowered by one. Responses, kind 3 and idle flits (bit 8 low) pass unchanged. ``ring_rst_n`` is asynchronous, and the stop takes flits from the second rising edge of ``ring_clk`` after the first edge that samples it high, which is the third edge after a release that meets setup at the next edge. After a ring reset it drops valid flits until the first idle flit, so a packet cut by the reset is dropped whole, and the ring master must send at least one idle flit between packets after a reset. An idle flit that enters at the edge before the stop starts taking flits counts as that idle flit, so a packet may begin at the first edge at which the stop takes flits. A dropped flit leaves ``ring_out`` as an idle flit with data 0.

A response has the error flag set, and its data is 0, when the address is not in the map, when a write to a configuration register is refused during a load, or when a status or BIST read has no fresh data (see below). A refused write changes nothing. A write takes effect as its last flit enters, so a write that a ring reset cuts before then changes nothing either.

Registers
---------

All registers are 64 bits and live in the always-on domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x00 to 0x0F
     - ``HASH_COL[j]``
     - read, write
     - 0
     - column j of the hash matrix
   * - 0x10
     - ``TABLE``
     - read, write
     - mask 0x3FFF, base 0, limit 64
     - 13:0 ``TABLE_MASK``, 29:16 ``TABLE_BASE``, 38:32 ``DEPTH_LIMIT``
   * - 0x11
     - ``POWER``
     - read, write
     - 16
     - 15:0 power-up wait in ring cycles (Power sequence)
   * - 0x12
     - ``COMMIT``
     - write starts a commit; read
     - 0
     - read: 0 commit pending, 1 load in progress
   * - 0x13
     - ``STATUS_SEL``
     - write starts a status read; read
     - 0
     - 2:0 counter number
   * - 0x14
     - ``STATUS_DATA``
     - read
     - 0
     - the counter last fetched
   * - 0x15
     - ``BIST_CTRL``
     - write 1 to bit 0 starts BIST
     - 0
     - read: 0 BIST running
   * - 0x16
     - ``BIST_RESULT``
     - read
     - 0
     - one fail bit for each macro (see BIST), 32 done, 33 refused or aborted
   * - 0x17
     - ``SEQ``
     - read
     - 0
     - 0 synchronized ``pwr_good``, 1 synchronized ``iso_en``, 2 core reset held, 3 ports clamped, 4 core ready (set once the configuration has been loaded after the last core or power-on reset, and left set by a commit's load)
   * - 0x18
     - ``SCRATCH``
     - read, write
     - 0
     - no effect
   * - 0x19
     - ``REVISION``
     - read
     - 0x0000_0000_0013_4850
     - 15:0 block identifier 0x4850, 23:16 base revision 0x13, 27:24 metal revision 0

``REVISION`` identifies the block and its revision. The base revision changes with the base layers (0x12 is release 1.2, and 0x13 the base layers that replaced it), and the metal revision counts the metal-only changes made on that base, from 0. Each metal revision bit is taken from a tie cell, so it is not reset and reads the same in every state of the block. A write to ``REVISION`` is answered as one to ``SEQ``: the response carries the register's value without the error flag, and nothing changes. Addresses 0x1A to 0xFF are not in the map.

Bits outside the fields of ``TABLE``, ``POWER`` and ``STATUS_SEL`` are not stored and read 0 (all ones written to ``TABLE`` read back as 0x7F_3FFF_3FFF, and to ``STATUS_SEL`` as 7). A write to ``STATUS_DATA`` or ``BIST_RESULT`` changes nothing, and its response is free.

Configuration registers (``HASH_COL``, ``TABLE``, ``POWER``) are cleared by a ring reset only while the synchronized ``pwr_good`` is low, so ``pwr_good`` must be low during the first ring reset after the always-on rail comes up, the two overlapping for at least the level time given under Resets. A ring reset with the rail up leaves them, the commit handshake and the sequencer as they are. What the block does when the rule is broken is given in the Integration notes, Power sequence. A write to ``HASH_COL`` or ``TABLE`` takes effect in the engine at the next load.

Loads and commits. The engine holds a core-clock copy of the configuration. It loads that copy after every release of a core reset, before it raises ``cmd_ready``, and again when ``COMMIT`` is written. For a commit, ``cmd_ready`` goes low after the write of ``COMMIT``, the load starts once every key already accepted has been hashed, and ``cmd_ready`` returns after the load. This stretch of low ``cmd_ready`` divides the keys, within a batch too. Every key of a beat accepted before it is hashed with the old matrix and ``TABLE``, also when it is still waiting in a key batch memory, and every key of a beat accepted after it with the new ones. A batch that is open at a commit is therefore hashed partly with each, so software commits between batches if every key of a batch must see one matrix. A probe that is still following its chain when the load changes ``DEPTH_LIMIT`` is held to the new limit from that load on, so a commit that changes the limit is made while the engine is idle (counter 7, bit 0) if every probe of a batch must see one limit. A write to a configuration register while a load is in progress is refused.

Status counters, read by writing their number to ``STATUS_SEL`` and then reading ``STATUS_DATA``. The read has the error flag until the fetch is done, and always while the switched domain is off or isolated. A fetch that the engine answers without action, because its request was held across a core reset, or that an isolation cuts, is made again, so a read without the error flag gives a value fetched after the ``STATUS_SEL`` write. A fetch is judged two ring cycles after its acknowledge falls, so that an isolation seen by the synchronizers an edge apart is still counted. Counters are 64 bits, cleared by either core reset, and wrap.

.. list-table::
   :header-rows: 1

   * - number
     - counter
   * - 0
     - probes ended
   * - 1
     - probe records given
   * - 2
     - result lines sent
   * - 3
     - batch-end records given
   * - 4
     - stale returns dropped
   * - 5
     - probes ended by the depth limit
   * - 6
     - command beats accepted
   * - 7
     - bit 0 engine idle, bits 11:8 open batches

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - power-on (the sequencer, after ``pwr_good`` rises)
     - everything in the switched domain, the epochs and their counts too
     -
   * - ``core_rst_n`` alone
     - every probe, queue, batch, record, line and counter; ``cmd_ready``, ``res_valid`` and every ``bankN_req_valid`` go low within two cycles of the first edge that samples the reset and stay low, so a result line or a request can still be taken at that edge and the two after it; returns are dropped
     - the tag epochs and their in-flight counts, the always-on domain
   * - ``ring_rst_n`` alone
     - the ring stop, packets in flight through it, ``STATUS_SEL``, ``STATUS_DATA``, ``SCRATCH``, the BIST and status handshakes (a BIST in progress completes in the engine, and its result is dropped)
     - with the rail up: the configuration registers, the commit handshake and the sequencer, so a running engine is not disturbed

Each reset and ``pwr_good`` must stay at a level for at least two cycles of the clock that samples it (``core_clk`` for ``core_rst_n``, ``ring_clk`` for the others). Both edges pass a two-stage synchronizer, and the logic behind it needs one edge that samples the new level, which two cycles give even when the first edge meets the input as it changes. The ``resethold`` run holds each reset low for exactly two cycles, also twice with two cycles high between, and ``pwr_good`` low for exactly two ring cycles. A reset of one domain never starts an action in the other. Status, BIST and configuration handshakes are four-phase, with request and acknowledge both 0 when idle. The requesting side raises its request; the serving side acts and raises its acknowledge; the request falls, and then the acknowledge. After a reset, the serving side acts on a request only once it has seen that request low, so a request left high across a reset of the serving side is answered without action (a BIST start so answered reads back as aborted). The requesting side drops any request in progress at its own reset, and ignores an acknowledge that it is not waiting for.

After the release of ``core_rst_n`` the first beat may be accepted in the first cycle in which ``cmd_ready`` is high, and it is hashed with the configured matrix.

Power sequence
--------------

Power-down: the engine must be idle (status counter 7, bit 0), and no command is offered from then on. Counter 7 does not count requests taken before a core reset, so it can read idle while such requests are still unanswered at the banks, and the banks must answer them before ``pwr_good`` rises again (Integration notes, Power sequence). The power controller then raises ``iso_en``, removes the switched rail, and lowers ``pwr_good``. From ``iso_en`` high, every output of the switched domain is clamped to 0 without a clock: ``cmd_ready``, ``res_valid``, ``res_data``, every ``bankN_req_*``, and ``scan_out[15:0]``. Seeing ``pwr_good`` low, the sequencer holds the power-on reset and its own clamps.

Power-up: the power controller restores the rail, raises ``pwr_good`` and then lowers ``iso_en``. The power-on reset is released ``POWER`` + 3 to 4 ring cycles after the first ring edge that samples ``pwr_good`` high (43 to 44 with ``POWER`` at 40), because of the synchronizer and the release state. A ``POWER`` of 0 acts as 1. The sequencer then waits until the engine has loaded its configuration and releases the clamps on the ports. Commands are accepted only after that. ``iso_en`` may fall at any time after ``pwr_good`` has risen. The configuration load crosses the clamps, so while ``iso_en`` is high the engine loads nothing, and ``SEQ`` shows the core reset released once ``POWER`` has passed but the core not ready. The load starts once ``iso_en`` has fallen, and ``cmd_ready`` rose 527 ns and 575 ns after it in the ``isolate`` run. The ring works throughout, and reads of status while the domain is off complete with the error flag.

In ``test_mode`` the sequencer's clamps are released, and only ``iso_en`` clamps.

BIST
----

A write of 1 to ``BIST_CTRL`` bit 0 starts a March C- test of all 20 macros at speed on ``core_clk``, if the engine is idle. A start written while BIST runs does nothing. The memories' contents are lost, and the engine needs no reset afterwards.

The march runs on every macro at once, over one sequence of 256 addresses, the depth of the key batch memories. The 64-word macros skip the addresses above 63. Each address takes ten operations, one a core cycle, in six elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. The march therefore takes 2,560 core cycles, 1,280 of them reads. The engine is claimed for 8 cycles before it, 1 cycle clears the fail bits, and 8 cycles after it drain the read compare. ``cmd_ready`` is low for exactly these 2,577 core cycles.

``BIST_CTRL`` bit 0 reads 1 from the ring cycle of the write until the result is in ``BIST_RESULT``. That is one ring cycle to raise the start, 2,579 core cycles from the first core edge after it to the acknowledge (the synchronizer's second stage, one cycle to leave idle, and the 2,577 above), the wait for the next ring edge, and seven ring cycles in which the acknowledge is synchronized, the result is taken, the handshake returns to idle and two more cycles pass in which an isolation that cut the test would be seen. At 1.35 GHz and 250 MHz this is 486 ring cycles (1,944 ns) whatever the phase of the clocks. Each synchronizer that resolves late adds one cycle of its own clock, so at most 488 ring cycles. A read of ``BIST_RESULT`` has the error flag until then. The result is taken only while the core is seen ready (``SEQ`` bit 4), because a core reset clears it in the engine. A test whose core is seen not ready before the handshake has returned to idle reads as aborted, even if its march had ended. A start written during the load after a core reset runs, and its result is taken once the load is done.

A start written after a ring reset has cut a running test starts a new march once the cut one has ended in the engine, and ``BIST_CTRL`` reads 1 until the new result. A test cut by an isolation or a power-down reads as running in ``BIST_CTRL``, with the error flag on ``BIST_RESULT``, until the domain is powered up again and the engine has loaded its configuration, and then as aborted. An isolation that ends without a power-down gives the aborted result once the engine has ended the march.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits of ``BIST_RESULT``
     - meaning
   * - 7:0
     - fail bit of key batch memory 4g + c (``u_key_batch.g_group[g].g_column[c]``)
   * - 8 + 2L
     - fail bit of the key register file of lane L (``g_lane[L].u_lane.u_key_file``)
   * - 9 + 2L
     - fail bit of the state register file of lane L (``g_lane[L].u_lane.u_state_file``)
   * - 16 + 2p
     - fail bit of the low result memory of pair p (``u_result_buf.g_pair[p].u_low``)
   * - 17 + 2p
     - fail bit of the high result memory of pair p (``u_result_buf.g_pair[p].u_high``)
   * - 31:20
     - 0
   * - 32
     - done: the march ran to its end and bits 19:0 are its result
   * - 33
     - refused, because the engine was not idle, or aborted, because a core reset, an isolation or a power-down cut the start; bits 19:0 are then 0
   * - 63:34
     - 0

A fail bit is set when any read of its macro returned data other than expected. The table is for the four-lane build. With ``LANES`` lanes the register files take bits 8 to 7 + 2·``LANES``, and the result memories the four bits above them.
