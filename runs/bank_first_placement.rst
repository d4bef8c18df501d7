First placement of the partition
================================

The first placement of ``fae_bank`` on the planned 150 x 126 um outline, with
scan flops, clock gates, 5% derate and 30 ps setup uncertainty, ideal clocks
and parasitics estimated from placement. RTL of commit c3bf1b7, flow of commit
5695450 before its outline change, 4 threads.

.. list-table::
   :header-rows: 1

   * - CAM_DEPTH
     - SS setup WNS / TNS
     - FF setup WNS
     - Hold WNS SS / FF
     - Placed cells
     - Utilization
   * - 12
     - -1.3 ps / -2.2 ps
     - +169 ps
     - +9.9 / +1.9 ps
     - 30,994
     - 59.6%
   * - 8
     - -0.4 ps / -0.6 ps
     - +176 ps
     - +10.0 / +0.6 ps
     - 28,650
     - 56.6%

Worst paths at SS (CAM_DEPTH 12) by group:

.. code-block:: text

   internal   -1.35 ps  u_lookup.s_set -> write-buffer set compare -> way data override -> x_hit_bytes
   sram_read  +27.8 ps  SRAM rd_out -> way compare -> x_hit_bytes
   sram_write +31   ps  wd_in and addr_in
   bank_loop  +154  ps  x_hit_bytes[3] -> forwarding mux -> adder -> result_bytes[35]
   ports      +143 ps in, +58 ps out

Timing is within the 50 ps allowance at both depths, and the bank loop has
150 ps to spare. The worst path is the write-buffer override of stale SRAM
data by set and way; computing its set match one stage earlier is the RTL fix
if the tree and routing take the margin.

Utilization is the miss. Cells, taps and SRAMs fill 59.6% of the core at
placement, and the routed database must hold 53%. The plan sized the outline
from about 4,300 um2 of routed cell area, and the placed partition already has
4,646 um2 (CAM_DEPTH 8) to 5,198 um2 (CAM_DEPTH 12).

Fix: the outline grows to 156 x 132 um. The width stays 24 um over the height,
which keeps the top at 2:1 with a 60 um spine (672 x 336 um), and the core
then holds about 52% at CAM_DEPTH 8 before the clock tree and hold buffers.
The outline is fixed again from the first routed partition.

.. image:: fae_bank_place_150x126_cam12.png
   :width: 400
