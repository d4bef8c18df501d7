Interface
=========

This note fixes what is seen at the ports of ``fae_top`` and ``fae_bank``, the
bit layouts of records, keys, entries and export beats, the registers, and the
outcome wherever two requests meet on one aggregate, set or resource. The
bench, the reference model and the RTL are all written from it.

Top ports
---------

Both streams use valid/ready. A beat transfers at a rising edge of ``clk`` where
valid and ready are both high. The source must not lower valid or change data
while valid is high and ready low. Outputs come straight from flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - none
     - Core reset, active low, asynchronous to ``clk``
   * - ``ts_clk``
     - in
     -
     - Time-sync clock, 156.25 MHz, asynchronous to ``clk``
   * - ``ts_rst_n``
     - in
     - none
     - Time-sync reset, active low, asynchronous to ``ts_clk``
   * - ``ts_tick``
     - in
     - ``ts_clk``
     - High for one ``ts_clk`` cycle at each interval end
   * - ``ts_interval_id[31:0]``
     - in
     - ``ts_clk``
     - ID of the interval that the tick opens, valid with ``ts_tick``
   * - ``rec_valid``
     - in
     - ``clk``
     - Record beat valid
   * - ``rec_data[255:0]``
     - in
     - ``clk``
     - Record beat
   * - ``rec_ready``
     - out
     - ``clk``
     - Engine takes a beat
   * - ``exp_valid``
     - out
     - ``clk``
     - Export beat valid
   * - ``exp_data[255:0]``
     - out
     - ``clk``
     - Export beat
   * - ``exp_ready``
     - in
     - ``clk``
     - Sink takes a beat
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, low in functional mode
   * - ``scan_in[106:0]``
     - in
     - ``clk``, ``ts_clk``
     - Chain inputs
   * - ``scan_out[106:0]``
     - out
     - ``clk``, ``ts_clk``
     - Chain outputs

Chain ``12 * b + c`` (0 to 95) is chain ``c`` of ``u_bank<b>``, carried
unchanged. Chains 96 to 105 hold the top's ``clk`` flip-flops, and chain 106
the ``ts_clk`` flip-flops. In the RTL the scan outputs are tied low; the chains are
stitched after placement.

Record formats
--------------

Every record beat carries its type in ``rec_data[255:252]``. Bits not listed
are reserved and should be zero; the engine ignores them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Flow record (type 1)
     - Config write (2)
     - Config read (3)
     - Query (4)
   * - 255:252
     - type
     - type
     - type
     - type
   * - 239:224
     -
     -
     - tag
     - tag
   * - 167:152
     - domain
     -
     -
     -
   * - 151:120
     - source address
     -
     -
     -
   * - 119:88
     - destination address
     -
     -
     -
   * - 87:72
     - source port
     -
     -
     -
   * - 71:56
     - destination port
     -
     -
     -
   * - 55:48
     - protocol
     -
     -
     - (49:48) level
   * - 47:32
     - packet count
     - address
     - address
     - key 47:32
   * - 31:0
     - byte count
     - data
     -
     - key 31:0

Any other type, type 0 included, is dropped and counted in ``DROPPED_TYPE``.
A flow record with a packet count of zero is dropped and counted in
``DROPPED_ZERO``, because a zero packet count marks a free entry.

Keys
----

A flow record gives four keys of 48 bits, one per level. The prefix mask of
length ``n`` keeps the top ``n`` bits of an address (``n`` = 0 keeps none,
``n`` of 32 or more keeps all).

.. list-table::
   :header-rows: 1

   * - Level
     - key[47:32]
     - key[31:0]
   * - 0
     - domain
     - source address masked to ``SRC_PREFIX``
   * - 1
     - domain
     - destination address masked to ``DST_PREFIX``
   * - 2
     - domain
     - {protocol, 8'h00, destination port}
   * - 3
     - domain
     - {source address[31:16], destination address[31:16]}

Hash
----

Each key is hashed with its level, ``x = {level, key}`` (50 bits, level in bits
49:48). With the active seed ``s``:

* ``r = s[5:0]`` if that is below 50, else ``s[5:0] - 50``.
* ``y = x`` rotated left by ``r`` places, so ``y[(i + r) mod 50] = x[i]``.
* ``h[i] = ^(y & HASH_ROW[i])`` for ``i`` = 0 to 10, then ``h = h ^ s[15:5]``.
* Bank is ``h[2:0]`` and set is ``h[10:3]``.

.. list-table:: Rows of the XOR matrix
   :header-rows: 1

   * - i
     - HASH_ROW[i]
     - i
     - HASH_ROW[i]
   * - 0
     - 50'h2ba08121e4f14
     - 6
     - 50'h10f3c31cf77fc
   * - 1
     - 50'h23e70725652af
     - 7
     - 50'h2a1aca4b2edf7
   * - 2
     - 50'h0ef941101a923
     - 8
     - 50'h0dea4c508610d
   * - 3
     - 50'h0f1ebf13c3217
     - 9
     - 50'h06dcb9da7a465
   * - 4
     - 50'h2ffc321b48eb1
     - 10
     - 50'h342a7262ad5b2
   * - 5
     - 50'h3be280ded4a27
     -
     -

The rotation changes the matrix, so two keys that collide under one seed
generally fall apart under another. The XOR of ``s[15:5]`` only relabels banks
and sets.

Entries
-------

A table entry is 128 bits. Both counts saturate at all ones. An entry with a
packet count of zero is free.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:80
     - byte count (48)
   * - 79:50
     - packet count (30)
   * - 49:48
     - level
   * - 47:0
     - key

Export beats
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:184
     - zero
   * - 183:181
     - type
   * - 180
     - merged: the end that closed the table carried merged ticks (interval
       end only)
   * - 179
     - ID unknown: the beat's table was opened before the first interval end after ``rst_n``
   * - 178:176
     - bank
   * - 175:144
     - interval ID
   * - 143:128
     - tag
   * - 127:0
     - entry or payload

.. list-table::
   :header-rows: 1

   * - Type
     - Beat
     - Interval ID
     - Bank
     - Tag
     - Bits 127:0
   * - 1
     - aggregate, from a drain
     - the drained table's
     - source bank
     - 0
     - the entry
   * - 2
     - spill
     - the accumulating table's
     - source bank
     - 0
     - key, level and the update's own counts
   * - 3
     - query response
     - the accumulating table's
     - source bank
     - request's
     - the entry, or on a miss the request's key and level with zero counts
   * - 4
     - read response
     - the accumulating table's
     - bank, or 0 for a top register
     - request's
     - [47:32] address, [31:0] data, the rest zero
   * - 5
     - interval end
     - the drained table's
     - 0
     - 0
     - zero

The ``ID unknown`` flag is set on every beat that carries the ID of a table
opened before the first interval end after ``rst_n``. Such beats carry ID 0.

Registers
---------

Registers are 32 bits wide and are reached by configuration writes and reads on
the record stream. A write to a read-only or unused address is ignored. Bits
above a register's width are ignored on a write and read as zero. Counters
saturate at all ones and are cleared only by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Use
   * - 0x0000
     - ``SRC_PREFIX``
     - RW [5:0]
     - 32
     - Staged source prefix length
   * - 0x0001
     - ``DST_PREFIX``
     - RW [5:0]
     - 32
     - Staged destination prefix length
   * - 0x0002
     - ``HASH_SEED``
     - RW [15:0]
     - 0
     - Staged hash seed
   * - 0x0004
     - ``ACTIVE_SRC_PREFIX``
     - RO
     - 32
     - Source prefix length in use
   * - 0x0005
     - ``ACTIVE_DST_PREFIX``
     - RO
     - 32
     - Destination prefix length in use
   * - 0x0006
     - ``ACTIVE_HASH_SEED``
     - RO
     - 0
     - Hash seed in use
   * - 0x0010
     - ``DROPPED_TYPE``
     - RO
     - 0
     - Records of an unknown type
   * - 0x0011
     - ``DROPPED_ZERO``
     - RO
     - 0
     - Flow records with a zero packet count
   * - 0x0012
     - ``MERGED_TICKS``
     - RO
     - 0
     - Merged ticks carried by each interval end, at most 255 per end, added
       when the end's mark is inserted
   * - 0x0013
     - ``INTERVAL_ENDS``
     - RO
     - 0
     - Interval marks inserted into the stream
   * - 0x1000 + 16b
     - ``BANK_UPDATES``
     - RO
     - 0
     - Updates applied to the table or CAM of bank ``b``
   * - 0x1001 + 16b
     - ``BANK_SPILLS``
     - RO
     - 0
     - Spill beats of bank ``b``
   * - 0x1002 + 16b
     - ``BANK_CAM_ALLOCS``
     - RO
     - 0
     - CAM entries allocated in bank ``b``
   * - 0x1003 + 16b
     - ``BANK_DRAINED``
     - RO
     - 0
     - Aggregate beats of bank ``b``
   * - 0x1004 + 16b
     - ``BANK_MARK_WAITS``
     - RO
     - 0
     - Marks that found bank ``b``'s drain unfinished
   * - 0x1005 + 16b
     - ``BANK_QUERIES``
     - RO
     - 0
     - Queries answered by bank ``b``

A read of a top register is answered by the top. A read of an address in a
bank's page (0x1000 + 16b to 0x100F + 16b) travels to bank ``b`` as an
access, in stream order with its updates, and is answered from that bank's
export queue with bank ``b`` in the beat, data zero for an unused index. A read
of any other address is answered by the top with zero. ``BANK_DRAINED`` counts a
beat when the bank queues it, so a read returns the bank's aggregate beats that
leave ahead of its response.

Partition ports
---------------

Every input of ``fae_bank`` is registered at its pin, and every output comes
from a flip-flop. The top drives ``upd_*`` identically into all eight
partitions, and each partition takes the lanes whose bank field equals its
``bank_id``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's distributed reset
   * - ``bank_id[2:0]``
     - in
     - Static, tied per placement
   * - ``upd_valid[3:0]``
     - in
     - Lane ``i`` carries an access
   * - ``upd_bank[11:0]``
     - in
     - Lane ``i``'s bank at ``[3i+2:3i]``
   * - ``upd_set[31:0]``
     - in
     - Lane ``i``'s set at ``[8i+7:8i]``
   * - ``upd_key[191:0]``
     - in
     - Lane ``i``'s key at ``[48i+47:48i]``; a register read has its index in ``[48i+3:48i]``
   * - ``upd_level[7:0]``
     - in
     - Lane ``i``'s level at ``[2i+1:2i]``
   * - ``upd_op[1:0]``
     - in
     - Shared by the lanes: 0 update, 1 query, 2 register read
   * - ``upd_pkts[15:0]``
     - in
     - Shared packet count of an update
   * - ``upd_bytes[31:0]``
     - in
     - Shared byte count of an update
   * - ``upd_tag[15:0]``
     - in
     - Shared tag of a query or register read
   * - ``upd_mark``
     - in
     - Interval mark to every bank; no lane is valid in that cycle
   * - ``upd_mark_id[31:0]``
     - in
     - ID of the interval that the mark opens
   * - ``upd_mark_merged``
     - in
     - Merged flag of the table that the mark closes
   * - ``upd_credit``
     - out
     - One pulse per entry dequeued from the input queue
   * - ``bex_valid``
     - out
     - Bank export beat valid
   * - ``bex_data[183:0]``
     - out
     - Beat, laid out as ``exp_data[183:0]``; type 6 is bank-done
   * - ``bex_credit``
     - in
     - One pulse per beat that the merger has passed on
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[11:0]``
     - in
     - Chain inputs
   * - ``scan_out[11:0]``
     - out
     - Chain outputs

Lanes are issued in level order, so lane ``i`` carries the level ``i`` key of a
record. A query or register read uses lane 0 only. The input queue takes up
to four lane entries, or one mark, in a cycle. The crossbar never sends more
entries to a bank than it holds credits for.

A bank starts with no ``upd_credit`` owed. After its reset it clears both
table copies and then sends eight credit pulses in eight consecutive cycles.
It starts with two export credits, and sends a beat on ``bex_*`` only while it
holds one. A bank-done beat (type 6) carries the drained table's ID, ID
unknown flag and merged flag and the bank's own number in its bank field, and
comes after that table's last aggregate beat from the bank. Its other fields
are free.

Outcomes where requests meet
----------------------------

Every access to one aggregate passes one bank's input queue in stream order.
The cases below follow from that and from the bank pipeline.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two keys of one record in one bank
     - Both enter the queue in one cycle and are served in level order.
   * - Two new keys of one set, in one cycle or a few cycles apart
     - The first served takes a free way, the second the other free way or a
       CAM entry. No allocation overwrites another.
   * - Two free ways for a new key
     - Way ``p`` is taken, where ``p`` is the parity of the 48 key bits.
   * - New key, set full
     - A new key takes the lowest free CAM entry.
   * - New key, set full, CAM full
     - The update is spilled as a type 2 beat with its own counts. Later
       updates of that key in the interval spill too, each with its own
       counts.
   * - Update and query of one aggregate
     - In stream order. A query sees every earlier update of the accumulating
       table, and none of the later ones.
   * - Query of a key with no entry
     - Type 3 beat with zero counts. A query never allocates.
   * - Query right behind a spilled update of its key
     - Type 3 beat with zero counts (a miss).
   * - Counts reach all ones
     - They stay at all ones. Packet and byte counts saturate separately.
   * - Unknown record type, zero packet count
     - Dropped and counted. No beat is exported.
   * - Configuration write and records around it
     - Executes in stream order. ``SRC_PREFIX``, ``DST_PREFIX`` and
       ``HASH_SEED`` are staged and take effect for the first record behind
       the next interval mark, so that one table uses one hash.
   * - Configuration read and writes around it
     - Returns the value after every earlier write in stream order.
   * - Read response against other export beats
     - The order is free.
   * - Interval mark with accesses in flight
     - Accesses ahead of the mark update the closing table, accesses behind
       it the new one. A mark goes in behind every record accepted before the
       ``ts_clk`` edge that samples its tick, except up to two still in the
       ingress skid buffer, and ahead of every record accepted more than 3
       ``clk`` cycles after that edge.
   * - Query right behind an interval mark
     - Reads the new table. Updates ahead of the mark are reported by the
       closing table's drain.
   * - Mark while the bank's previous drain runs
     - The mark waits at the bank, ``BANK_MARK_WAITS`` counts it, and the
       bank's queue stops behind it.
   * - Tick while an interval end is pending
     - Merged. The pending end keeps its ID, and the tick is carried by the
       next end that the time-sync side sends. When that end's mark is
       inserted, ``MERGED_TICKS`` adds the ticks that it carries (at most 255
       per end), and the mark sets the merged flag of the table that it
       closes.
   * - Export beats of one bank
     - Leave in the order the bank made them. Across banks the order is free.
   * - Drained table against its interval-end beat
     - The interval-end beat follows every aggregate of its table from every
       bank. Spills and responses of the new table may pass it.

An interval end is pending from the tick until its mark has been inserted and
the drain started by the mark before it has sent its interval-end beat. While
the handshake settles, a tick up to 7 ``ts_clk`` cycles after an end's mark is
inserted, or up to 4 after the interval-end beat that ends a pending end, may
be merged as well, and a later tick is delivered. When the crossbar has room
for it, the mark goes in at most 5 ``clk`` cycles after its tick, so that
window closes 7 ``ts_clk`` cycles after the delivered tick.

Resets
------

``rst_n`` alone clears every ``clk`` flip-flop and both tables, while the
time-sync side stays up. ``rst_n`` low at one rising edge of ``clk`` is a full
reset. Counting from the first rising edge of ``clk`` at which ``rst_n`` is
low (edge 1):

* ``rec_ready`` and ``exp_valid`` are low after edge 3. Transfers at edges 1
  to 3 complete normally and are then lost with the rest of the core state.
* The core logic is in reset from edge 4. No transfer completes at edge 4 or
  later until the table clear ends.
* After ``rst_n`` rises, the banks clear their tables in 256 cycles and return
  their credits. ``rec_ready`` rises once every bank has returned all eight.
  A record presented in the first cycle with ``rec_ready`` high is taken.
* Until the first interval end after the reset, beats carry the ID unknown
  flag. The first table's drain and interval-end beat carry it too.
* An interval end whose request is still up when the tables are clear is
  delivered after the reset, and closes the table opened by the reset. An end
  that the core had acknowledged before the reset is lost with the core state,
  unless the time-sync side had not yet seen the acknowledge. Its request is
  then still up, and the end is delivered again after the reset.
* Ticks merged on the time-sync side before the reset stay there. The next end
  that it sends carries them into ``MERGED_TICKS`` and sets the merged flag of
  the table that it closes, the first table after the reset included.

``ts_rst_n`` alone returns the time-sync side to idle and leaves the core
running. Counting ``ts_clk`` edges from the first at which ``ts_rst_n`` is low
(edge 1), a tick at edge 1 or 2 may or may not be delivered, ticks from edge 3
until the second edge at which ``ts_rst_n`` is high again are lost, and a tick
at any later edge is delivered. An end whose request the core has not seen
by edge 3 may be lost, and ticks merged but not yet sent to the core are lost
and not counted. The table that they fell in closes without the merged flag,
unless later ticks are merged into it. No interval end reaches the core that
no tick started, and an end that the core had already seen is delivered with
its ID.
