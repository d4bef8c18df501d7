Verification
============

The testbench ``fae_tb`` (``tb/fae_tb.sv``) drives ``fae_top`` at its ports
only. Its scoreboard (``tb/fae_tb_pkg.sv``) models the tables, the CAMs, the
registers and the interval marks from the specification and matches every
export beat: aggregates per bank in walk order with CAM entries in any order,
spills and responses per bank in order, read responses by tag and interval
ends in order. The case files in ``tests/cases`` are written by
``model/fae_model.py``, which also gives their expected beats. The partition
has no bench of its own. It is tested where it stands, in all eight placements
``dut.u_bank0`` to ``dut.u_bank7``, by the same twelve runs.

Runs
----

Each run ends with ``BENCH PASS`` or stops at its first error. A run may
carry several tests (``+test=query,mark_wait_order``), which follow one another,
since sign-off takes at most twelve runs. The figures below are from
``signoff run signoff/fae_top.toml --only lock,design,bench,mutants,coverage -j 6``
at commit 9b9e2cd, which passed 16 of 16 bench items (``signoff/fae_bank.toml``
passed 15 of 15 on the same runs). The twelve runs take 9.5 s of simulation
together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Cycles
     - Beats checked
     - Interval ends
     - Spills
   * - ``workload``
     - Uniform keys from 224 flows at full rate, two marks under load. Gives
       ``uniform_records_per_cycle`` 0.9242 (at least 0.8).
     - 10,125
     - 2,764
     - 4
     - 0
   * - ``repeat``
     - One record whose four keys fall in four banks, repeated. Gives
       ``repeat_records_per_cycle`` 1.0.
     - 67,293
     - 19
     - 3
     - 0
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and mid-drain, with a tick before,
       during and after the reset, and a record in the first cycle after it
     - 7,147
     - 1,182
     - 5
     - 11
   * - ``reset_ts``
     - ``ts_rst_n`` alone around ticks, and after the core took an end whose
       mark is held by a stopped export
     - 7,879
     - 2,824
     - 7
     - 21
   * - ``backpressure``
     - ``exp_ready`` random, in bursts and low for long stretches, and the
       export shares of the merger under saturation
     - 18,497
     - 7,925
     - 13
     - 645
   * - ``intervals``
     - Marks behind an unfinished drain, merged ticks, ticks under long
       backpressure, and the directed cases T1 to T6
     - 30,949
     - 8,037
     - 28
     - 717
   * - ``spill``
     - Case file: full sets and CAM, spills with their own counts
     - 10,610
     - 5,329
     - 4
     - 1,928
   * - ``query``, ``mark_wait_order``
     - Case file: queries around updates and marks. Then a second tick 16
       ``ts_clk`` cycles after a first whose drain runs, inside back-to-back
       ``BANK_MARK_WAITS`` reads of every bank, in five rounds with the reads
       0 to 3 cycles later and the export held in the last. A read whose
       response carries the closing table's ID must not count the second
       mark, and one behind it must.
     - 32,719
     - 24,331
     - 12
     - 7,502
   * - ``config``
     - Case file: staged settings and register reads
     - 5,700
     - 253
     - 9
     - 0
   * - ``alloc``
     - Case file of new keys racing for ways, then the directed bank cases
       B1 to B5 and a full CAM in every bank on both copies
     - 10,926
     - 5,629
     - 7
     - 787
   * - ``drops``, ``read_starve``
     - Case file: unknown types and zero packet counts. Then 3,000
       back-to-back top register reads during the drain of a full table, with
       ``exp_ready`` high. Every bank must have at least 1/16 of the aggregate
       beats while the reads run (half its share of 1/8), and the interval
       end must come within 1.5 times the aggregates left plus 200 cycles.
     - 13,744
     - 11,953
     - 2
     - 4,828
   * - ``mixed``
     - Records, queries, reads and drops with four changes of prefixes and
       seed, under random ``exp_ready``
     - 6,770
     - 3,622
     - 5
     - 40

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and a mutant is caught when a run fails or hangs. The draw follows
the text of each expression, so the two runs of each level below drew the same
mutants. The second run was made after the survivors had been worked through.
It gave the same verdicts, because in the end no bench change was kept (see
the survivors below). A third run of each level at commit 9b9e2cd (``-j 6``),
after the changes to the mark wait count and the merge stage, gave the same
verdicts again with the same three survivors.

fae_bank
~~~~~~~~

``signoff run signoff/fae_bank.toml --only mutants -j 2``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First run
     - Second run
   * - All modules
     - 26 of 30
     - 30 of 30 (100%), one more proved equivalent and replaced
     - 30 of 30 (100%)
   * - Control logic
     - 14 of 20
     - 18 of 20 (90%)
     - 18 of 20 (90%)

fae_top
~~~~~~~

``signoff run signoff/fae_top.toml --only mutants -j 2``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First run
     - Second run
   * - All modules
     - 26 of 30
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Control logic
     - 14 of 20
     - 20 of 20 (100%)
     - 20 of 20 (100%)

Survivors
~~~~~~~~~

Three mutants survive, two at the partition and one at the top. We show below
that none of them can be told apart at the ports, so no test was added for
them. They still count as survivors in sign-off's figures, because its proof
could not decide them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - fae_bank 93 (control)
     - ``rtl/bank/fae_bank_table.sv`` line 54: ``!drain_reads`` inverted in
       the write enable of memory B1 (copy B, way 1) while copy B is retired
     - Equivalent with the simulated memory
   * - fae_bank 105 (control)
     - ``rtl/bank/fae_bank_input_queue.sv`` line 96: the position compare of
       ``take_mark`` stuck at 1. In the mutated netlist this is the compare
       with ``7 + dequeue``, so entry 7 alone loads every mark
     - Equivalent under the credit rule
   * - fae_top 25 (all)
     - ``rtl/bank/fae_bank_interval.sv`` line 31, ``u_bank7``: the clear of
       ``copy_merged[retired_copy]`` misses bit 1, so the swap that makes copy
       B active leaves B's merged flag as it was
     - Equivalent

**fae_bank 93.** With the mutant, the drain's read of a way 1 entry of copy B
becomes a write of zeros, and the clear in the next cycle becomes a read. The
memory model returns the old word in a write cycle, so the drain still gets
the entry that it would have read, and the entry is zero after the pair as
before. The read in the clear cycle returns zeros where the design's write
returns the old word, but the drain takes way 1 data only in the cycle after a
way 1 read, and the walk alternates the ways, so that word is never used. The
retired copy serves only the drain, and a swap waits until the drain is idle
with no read pending, so no pair is split. Note that the equivalence rests on
the model's read data in a write cycle. The specification gives read data only
after a read, and with a memory that returned the written word the mutant
would lose every way 1 aggregate of copy B. The design itself never uses read
data from a write cycle.

**fae_bank 105.** Entry 7 is in use after a cycle only when the queue then
holds eight entries, and a mark that makes the eighth entry is written into
entry 7 by the design as well. Entry 7 is in use before a mark only when the
queue holds eight entries, and a mark can then arrive only together with a
dequeue, because the crossbar never sends a bank more entries than it holds
credits for (the interface specification, section Partition ports). The
design then also writes the mark into entry 7. An entry that comes into use
later is loaded in that cycle. Only a mark into a full queue without a
dequeue, which breaks the credit rule and the queue's own assertion on its
count, tells the two apart. Sign-off's proof drives the partition's inputs
freely and finds that sequence.

We tried a directed case in which a second mark reaches bank 0 while three
register reads wait in its queue, held by the first mark's interval-end beat
at a stopped export port. A probe showed the mark arriving with three entries
queued and no dequeue, as intended, but the case cannot reach entry 7. A copy
of the same change at entry 2, made by hand, is already caught by the
``workload``, ``reset_ts``, ``backpressure`` and ``intervals`` runs. The case
was therefore not kept.

**fae_top 25.** A copy's merged flag reaches a port only as bit 180 of a
bank-done beat. That bit is taken when the beat leaves the export queue, from
the copy named in its slot. A bank-done beat of copy B is made only while B is
retired, and a swap waits until every drain beat, the bank-done beat
included, has left the export queue. The swap that retires B writes B's flag
from ``upd_mark_merged`` in both designs, so the stale flag is overwritten
before it can be read. A core reset clears both flags. At the top level the
proof ran out of time without a verdict. At the partition level a mutant of the next line
(mutant 11, bit 0 of ``copy_merged[active_copy] <= mark_merged``), which also
changes a flag only while nothing reads it, was proved equivalent and
replaced.
