First placement of the top
==========================

``fae_top`` on its 672 x 336 um die with the eight partitions as hardened
blocks, read from the placed partition's abstract LEF and one Liberty view per
corner (``make fae_bank-views``, one OpenROAD session per corner), through
detailed placement. Scan flops are stitched into ten ``clk`` chains and one
``ts_clk`` chain. Ideal clocks, 5% derate, 30 ps setup uncertainty,
parasitics estimated from placement. RTL of commit 3f9b09e, flow of commit
4ee195f, ``make fae_top-report NUM_THREADS=8``.

A first run (RTL of commit c3bf1b7, partition views at CAM_DEPTH 12) with a
500 ps func-mode budget on the scan ports failed at
-134.1 ps on 43 endpoints, all partition chains running 260 to 520 um between
a partition pin and the top's scan pins on the south edge. Scan data moves
only in the shift mode, so those ports now keep a 100 ps bound in func mode
and half the 10 ns period in shift. Every functional path met in that run
too.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Setup WNS / TNS
     - +23.6 ps / 0
     - +325.9 ps / 0
   * - Hold WNS
     - +15.6 ps
     - +3.0 ps
   * - Slew violations
     - 38
     - 35

Worst setup slack at SS by path group:

.. code-block:: text

   export_chain    +23.6 ps  u_merge2 -> u_merge3 upstream buffer, 220 um, arbiter and 184-bit mux
   ingress         +45.3 ps
   clk (other)     +48.6 ps
   credit_return   +95.7 ps  u_bank7/upd_credit -> u_crossbar.credit, about 500 um
   output_ports   +120.5 ps
   input_ports    +160.5 ps
   lanes          +167.8 ps  u_crossbar -> u_bank7/upd_bytes, about 550 um
   bank_export    +657.3 ps

Placed: 31,861 cells (10,804 buffers), 13,568 taps, 8,081 flops, 5,362 um2 of
cells, 13% of the spine's area. SLVT is 4.2% of cells. The floorplan rules
check passes all 37 items on the placed top.

The plan puts the crossbar at the spine centre. The placer put ingress, key
builder, hashers and crossbar together at the west end (crossbar near
x = 53 um), so the lanes and the credit return run up to 550 um. Both meet with
95 ps or more, so no region constraint was added, but the credit loop is the
path to watch once the clock tree is in.

Open from this run:

* 38 slew violations at SS, all on nets that cross the south partitions from
  the bottom margin on M7, where repair buffers cannot stand.
* A global route with five congestion iterations uses 8% of the resources,
  with 4,600 overflow on M7 from those same nets (``flow/congestion.tcl``).
  DR-8 stays open until the routed top and its congestion picture.
* The export chain (+23.6 ps) is the thinnest functional path. Registering
  each merge stage's output is the RTL fix if the tree takes the margin.

.. image:: fae_top_place.png
   :width: 600
