Protocol models
===============

Two Murphi models check the parts of the engine where requests meet on one
aggregate or one resource, before the RTL is written. The bank pipeline model
follows one set of one bank cycle by cycle. The credit and mark model follows
the messages between the time-sync side, the crossbar, the banks and the export
merger. Both are checked with rumur and run by ``make model`` outside CI, with
four threads, into ``build/model``. ``make model-faults`` runs the deliberately
broken variants in ``tests/faults/murphi_*.patch`` and fails unless each one is
caught with the error named on its second line.

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m`` is a single rule, the clock. In each cycle the
environment may put one update, query or mark into the input register and the
merger may take one beat. Within the cycle the stages act on the registers as
they stood at the start of it:

* D dequeues the head when an export slot can be reserved, compares its key
  with the updates in S, X and W and with the write buffer, and reads the SRAM
  only on a miss. A reading access waits while free write-buffer entries do not
  exceed the SRAM writes in flight.
* S selects the source (the result register, the second-previous result, a
  write-buffer entry, the CAM entry or a way) or allocates (a free way, the way
  of the key parity when both are free, else the CAM entry, else a spill).
* X adds the update and registers the result.
* W writes the write buffer or the CAM entry, or sends a spill or a query
  response to the export queue.

The table is one set with two ways and one CAM entry, and four keys, so the
fourth distinct key spills. The write buffer holds one entry per way, which is
what a 4-entry buffer can hold of a single set. The export queue has 4 slots,
3 for accesses (S, X and W full) and 1 for the drain, the same split as 7 and
4 of 8. Every update adds 1. A mark is dequeued with S, X and W empty and swaps
copies once the write buffer is empty and the drain is idle.

The checks are:

* Ownership. No key is held twice among the ways (with buffered writes
  overriding the SRAM) and the CAM entry, and no write replaces another key.
* Data. For each interval and key, the updates issued less those exported as
  spills or aggregates equal the count in the table plus the updates still in
  the input register and the pipeline. At the swap every update of the closing
  interval must be in the table, and every access must reach the table of its
  own interval.
* Order. A query response carries every update of its key ahead of it in its
  interval, or zero counts when the key has no entry because it spills.
* Deadlock. rumur's stuttering check flags any state from which no cycle
  changes anything, with the merger free to take beats.

Credit and mark model
---------------------

``model/murphi/credit_mark.m`` is asynchronous: every step of every unit is a
rule of its own, so all orders of the clock-domain crossing and of the two banks
are covered. The time-sync side loads a tick when idle and raises the request,
and a tick that finds it busy is merged and sent with the next request. The
request and acknowledge each reach the other side through a synchronizer of
arbitrary delay. The core takes an end into its mark register when the
register is empty, and lowers its acknowledge only once that mark has been
inserted and at most one earlier mark still waits for the interval-end beat of
the table that it closed. The time-sync side therefore stays busy, and merges
ticks, for as long as the end is pending. The mark needs a credit in both
banks. A bank swaps at the mark when its drain is idle, stores the mark's
merged flag with the table that the mark closes, drains that table and sends a
bank-done beat. The merger takes nothing
from a bank between its bank-done and the departure of the interval-end beat,
which it sends when both banks are done.

The checks are:

* Credits. The crossbar credits plus the queue entries plus the credits on
  their way back equal the queue depth for every bank, and the same holds for
  export credits and merger buffers. No credit is taken at zero or returned
  above the maximum.
* Interval ends. Every interval-end beat leaves in order, after every aggregate
  of its table from both banks, with the ID and ID-unknown flag of that table,
  and only for a table that a mark has closed.
* Merge rule. A tick is merged exactly when an interval end is pending as the
  Interface specification defines it (Outcomes where requests meet), with the
  acknowledge still on its way through the synchronizer counted as pending.
* Merged flags. An interval-end beat is flagged exactly when a tick was merged
  between the tick that opened its table and the tick that closed it.
* Unexpected messages. An acknowledge that the time-sync side is not waiting
  for, a request that falls before the core took it, a second bank-done from a
  done bank, bank-done beats of one end that disagree, and a third open table
  are errors.
* Deadlock. From every state, a state where every interval end has been
  delivered and the ports are idle must be reachable (a rumur liveness
  property), and no state may be stuck.

What the models leave out
-------------------------

We cut both models until each finished in well under five minutes. Bench cases
must cover what is left out here.

.. list-table::
   :header-rows: 1

   * - Model
     - Left out or reduced
   * - Bank pipeline
     - Other sets, so the write buffer never fills from other sets and its
       overflow rule is never tight.
   * - Bank pipeline
     - Lanes. One access enters a cycle, and the credit loop is a single input
       register that frees in the cycle of the dequeue.
   * - Bank pipeline
     - Count saturation and real counts. Counts stay below saturation.
   * - Bank pipeline
     - At most 5 updates (2 of a key) and one query per interval.
   * - Bank pipeline
     - Marks meeting an unfinished drain. A new mark is issued only after the
       previous bank-done has left, and the retired copy is kept as its number
       of live entries.
   * - Bank pipeline
     - Register reads, CAM depth above one, status counters and reset.
   * - Bank pipeline
     - Other retirement policies. The write buffer retires every entry whose
       way is free, at once.
   * - Credit and mark
     - Two banks and one merge stage instead of eight banks and four stages, and
       the fairness of the chain.
   * - Credit and mark
     - One crossbar credit and one merger buffer entry per bank. The bank's
       export queue is folded into the merger buffer.
   * - Credit and mark
     - Four ticks per run. The ID advances only on ends that are not merged.
   * - Credit and mark
     - Record contents, the bank pipeline (an access is served in one step and
       either fills the table or spills), and both resets.

Decisions
---------

Writing the models forced these choices. They belong in the specification.

* A write-buffer entry whose key matched the access at D stays in the buffer
  for that cycle, even if its way is free. Without this, the access skips the
  SRAM read and finds its source gone at S (counterexample B1).
* A query always reads the SRAM and waits for write-buffer room like any
  reading access. It takes forwarded results of updates ahead of it, but is
  never a forwarding source.
* An access whose key matched a spilled update at D carries that fact to S,
  because the spill may already have left the pipeline there. Such an access
  spills with its own counts (a query returns a miss).
* Forwarding priority at S is the result register, then the second-previous
  result, then the write buffer, the CAM entry and the ways.
* A way is free at S when it is empty after the write-buffer override and is
  not the destination of the accesses in X and W.
* An update written to the table or the CAM releases its export slot
  reservation at W.
* The core holds one accepted mark. It lowers its acknowledge only after that
  mark has been inserted and at most one earlier mark waits for its
  interval-end beat (counterexample T6). A rule that only delays taking the
  next request is not enough. A tick that comes while the falling acknowledge
  is still passing the synchronizer into the ``ts_clk`` domain is merged too,
  so the Interface specification's pending rule needs that window.
* The merger releases the done banks when the interval-end beat leaves the
  port, not when it is made, and checks that the bank-done beats of one end
  carry the same ID and flags.

Results
-------

Both runs used four threads. The state counts are exact and the times are wall
clock on the shared build machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Bank pipeline
     - 3,771,266
     - 22,077,456
     - 130 s
     - no error
   * - Credit and mark
     - 3,699,664
     - 19,778,396
     - 40 s
     - no error

Counterexamples
---------------

Each counterexample below is a bench case. The B cases are at one bank, the T
cases at the top ports. The bench prints ``case <name>`` when it runs one: B1
to B5 are in the ``alloc`` run and T1 to T6 in the ``intervals`` run, and all
of them pass on the RTL of commit 3f9b09e.

.. list-table::
   :header-rows: 1

   * - Case
     - Found with
     - Trace
     - Meaning
   * - B1 ``bank_repeat_after_writeback``
     - the design without the write-buffer hold
     - Key 4 is new and takes way 0. Its write enters the write buffer at the
       end of its W cycle. Two cycles later a second update of key 4 is
       dequeued, matches the buffer and issues no SRAM read. The buffer retires
       the entry in that cycle because no read holds the port. At S the access
       finds no buffer entry, no access in flight and no read data.
     - The access would be taken as a miss, allocate a second entry for key 4
       and export its first update separately. The hold in the decisions above
       is the fix. The bench sends one key twice, 4 to 6 cycles apart, into an
       idle bank and checks a single aggregate.
   * - B2 ``bank_two_new_keys_adjacent``
     - ways allocated in flight not treated as taken
     - Keys 3 and 1 (same parity) arrive on consecutive cycles into an empty
       set. Both choose way 1 and the second write replaces the first key.
     - The in-flight allocation rule is needed. Bench: two new keys of one set
       and one parity, one and two cycles apart.
   * - B3 ``bank_spill_repeat``
     - a spill used as a forwarding source
     - Keys 4, 1 and 2 fill both ways and the CAM entry. Key 3 arrives twice on
       consecutive cycles, both spill, and the second spill carries both counts.
     - A spilled update must never forward. Bench: full set and CAM, then a
       new key twice back to back, checking two spill beats of one update
       each.
   * - B4 ``bank_query_behind_update``
     - a query that ignores updates in flight
     - An update of key 3 is followed by a query of key 3 in the next cycle.
       The query reads the empty table and answers zero.
     - Queries must take forwarded results. Bench: update then query of one new
       key, back to back.
   * - B5 ``bank_slot_release``
     - a table write that keeps its slot reservation
     - After three updates written to the table, no access can reserve a slot
       and the bank stops with an access waiting and the export queue empty.
     - The export slot of a table write must be released at W. Bench: more
       updates than export slots with no spill, checking that the bank keeps
       dequeuing.
   * - T1 ``top_mark_credit_all_banks``
     - a mark inserted with a credit in bank 0 only
     - Bank 1 has its only credit in use by a record. The mark is inserted and
       bank 1's credit is taken at zero.
     - A mark needs a credit in every bank. Bench: an interval end while one
       bank's queue is full.
   * - T2 ``top_done_bank_next_interval``
     - the merger not blocking a done bank
     - Bank 0's table is empty and its bank-done goes out at once. A second end
       arrives, bank 0 swaps again and its next bank-done reaches the merger
       before bank 1 has finished the first drain.
     - The block after bank-done is needed. Bench: back-to-back interval ends
       with one bank empty and another bank busy exporting.
   * - T3 ``top_merged_flag_table``
     - the merged flag stored with the table that the mark opens
     - Three ticks arrive back to back. The first starts an end and the other
       two are merged, so the table that this end opens holds more than one
       interval. The flag shows up one interval-end beat late.
     - The flag goes with the table that the next mark closes. Bench: ticks
       back to back, then the interval-end beats checked one by one.
   * - T4 ``top_end_after_all_aggregates``
     - the interval-end beat sent when bank 0 is done
     - Bank 0 has an empty table, bank 1 still drains an aggregate, and the
       interval-end beat leaves ahead of it.
     - The interval-end beat waits for every bank. Bench: an interval end with
       aggregates in one bank only.
   * - T5 ``top_mark_behind_drain``
     - bank-done held until the input queue is empty
     - The next mark waits in the queue for the drain, and the drain waits for
       the queue, so nothing moves.
     - The bank-done must not depend on the input queue. Bench: two interval
       ends back to back with empty tables.
   * - T6 ``top_tick_after_handshake``
     - the acknowledge lowered as soon as the request falls
     - A tick raises the request, the core takes the end and the handshake
       completes while the mark still waits for crossbar credits. A second
       tick finds the time-sync side idle and starts a new end.
     - The Interface specification calls the first end pending until its mark
       is in, so the second tick must be merged. Bench: two ticks far enough
       apart for the handshake to complete, while one bank's queue is full.
