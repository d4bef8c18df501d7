First clock tree of the partition (stopped)
===========================================

The first run of the clock tree stage (``make fae_bank-cts``,
``flow/cts.tcl``) on the placed partition at ``CAM_DEPTH`` 8. It was stopped
in hold repair and wrote no database. Figures come from tree-only trials and
the stage log, with wires estimated at M5's resistance, LVT buffers
(BUFx12 root, BUFx4 to BUFx12) and sink clustering.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Target
   * - Register clock latency, SS (min / mean / max)
     - 131 / 271 / 307 ps
     - 230 ps partition budget
   * - Skew, SS
     - 176 ps
     - well under 100 ps
   * - Setup after repair, SS
     - -21.5 ps, one endpoint (clock-gating check at ``u_lanes_clock_gate``)
     - 0
   * - Hold before repair
     - -51 ps, 2,324 endpoints, TNS -14.7 ns
     - 0

The tree builder puts the 39 clock gates on a tree of their own, about three
levels deep with 104 um of wire on average, and each gate then drives its own
three-level tree of 110 to 344 flops. About 5,300 of the 6,240 flops arrive
near 300 ps, and the 936 ungated flops near 130 ps. Larger clusters (225 ps of
skew) and a BUFx16f root (189 ps) made it worse; gates upsized to ICGx3 moved
the mean only to 261 ps.

The SRAM branch taps the ungated tree near each pair. The west pair found a
tap; the east pair found no ungated net within 60 um and was fed from the
clock port, so it leads the registers by far more than the 50 ps intended.

Next, in order: build the tree under the gates with ``-clk_nets`` and
balance the gate level by hand (or clone the gates of largest fanout, such as
the 343-sink lane gate), give the east SRAM pair its own tap, then repair
hold and measure the hold-buffer share against its 8% limit.
