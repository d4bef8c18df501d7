Partition clock tree, second attempt
====================================

The first tree (run record bank_first_clock_tree) left the 39 clock gates on
a tree of their own, with 271 ps mean latency and 176 ps skew at SS. This run
builds the gate level by hand and lets the tree builder balance only what lies
below it. RTL of commit 327b754, flow of commit a40af9f,
``make fae_bank-cts NUM_THREADS=8``; the stages are ``4_1_cts_tree`` (199 s)
and ``4_cts`` (repair, 288 s).

Structure:

* The SRAM clock pins are taken off the clock net before the tree is built.
* The core is split into five regions. The clock pin drives one BUFx16f root
  per region, and each root drives its region's tap at the region's centroid.
* Each clock gate is moved to the centre of its flops and sized to
  ICGx2 (LVT); the ungated flops get one buffer per region.
* ``clock_tree_synthesis -clk_nets`` builds and balances only the 44 nets
  below the gates and ungated buffers. Branches earlier than 220 ps get a
  BUFx4 per pass (44 buffers over three passes).
* The SRAM branch taps the north region beside its tap and feeds one BUFx24
  per pair in the channel below the clock pins.

Results with placement parasitics and clock wires estimated on M5:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Target
   * - Register latency min / mean / max
     - 203.8 / 225.0 / 237.1 ps
     - 119.0 / 137.2 / 154.9 ps
     - mean at most 230 ps at SS
   * - Skew
     - 33.3 ps
     - 35.9 ps
     - about 60 ps
   * - SRAM lead over the register mean
     - 43.0 to 45.5 ps
     - 14.5 to 16.7 ps
     - about 50 ps
   * - Setup WNS after repair
     - +4.1 ps
     - +127.1 ps
     - 0
   * - Hold WNS after repair (6 ps uncertainty)
     - +2.4 ps
     - +0.3 ps
     - 0
   * - Worst clock-pin slew
     - 68.7 ps
     - under 80 ps
     - 80 ps

Hold buffers: 3,380 cells, 246 um2, 4.7% of cell area (limit 8%), mostly on
scan inputs. Clock cells: 1,432, 328 um2. Utilization 54.9% after repair,
against 52.0% placed, which is above the 53% the routed partition must hold.

Open: the tree builder uses the root buffer type (BUFx16f) inside every
subtree (526 of 961 subtree buffers), which is where a smaller subtree root
would return area; the SRAM lead shrinks to about 15 ps at FF because its
branch has fewer stages than the register branches; the clock-pin slew at the
typical corner against signoff's 60 ps was not measured. Nothing was routed
or extracted, and the SRAM is timed by its typical view with a 10% derate.
