Partition placement at CAM_DEPTH 8 on 156 x 132 um
===================================================

``fae_bank`` with ``CAM_DEPTH`` 8 on the outline that the first placement
called for, through detailed placement with scan flops stitched into 12
chains, clock gates, 5% derate and 30 ps setup uncertainty, ideal clocks and
parasitics estimated from placement. RTL and flow of commit 3f9b09e,
``make fae_bank-report NUM_THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Setup WNS / TNS
     - +2.2 ps / 0
     - +181.1 ps / 0
   * - Hold WNS
     - +10.0 ps
     - +1.6 ps
   * - Slew and capacitance violations
     - 0 / 0
     - 0 / 0

Worst setup slack at SS by path group:

.. code-block:: text

   clk (internal)   +2.2 ps
   sram_read       +13.0 ps
   sram_write      +48.9 ps
   output_ports    +81.3 ps
   input_ports    +144.7 ps
   bank_loop      +198.9 ps

Placed: 28,686 cells (6,891 of them buffers), 2,885 taps, 6,243 scan flops,
4,690 um2 of cells. Cells, taps and SRAMs fill 52.1% of the core, inside the
42.7% to 53% window that leaves room for 24% growth to routing. SLVT is 4.4%
of cells. The floorplan rules check passes all 35 items on this database.

Against the first placement (CAM_DEPTH 12 on 150 x 126 um) the worst slack
moved from -1.3 ps to +2.2 ps and utilization from 59.6% to 52.1%. The
internal and SRAM read groups still carry less than 15 ps each, so the clock
tree (with the SRAM branch early) and routing decide them.

Not run: clock tree, routing, extraction. The figures are estimates from
placement with the SRAM's typical-only view derated by 10%.

.. image:: fae_bank_place.png
   :width: 400
