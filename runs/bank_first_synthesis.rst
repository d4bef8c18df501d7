Partition size at first synthesis
=================================

We synthesized ``fae_bank`` at four settings of ``CAM_DEPTH`` to set the
sizing parameter. Synthesis is the project flow (``make fae_bank-synth
CAM_DEPTH=N``) on the RTL of commit c3bf1b7, mapped at the SS corner to LVT,
RVT and SLVT cells.

.. list-table::
   :header-rows: 1

   * - CAM_DEPTH
     - Cells
     - Cells without buffers and ties
     - Flops
     - Cell area (um2, without SRAMs)
     - SLVT share
   * - 8
     - 25,375
     - 23,228
     - 6,243
     - 3,807
     - 10.8%
   * - 10
     - 26,523
     - 24,276
     - 6,763
     - 4,032
     - 10.6%
   * - 12
     - 27,473
     - 25,225
     - 7,283
     - 4,255
     - 10.8%
   * - 14
     - 29,125
     - 26,792
     - 7,803
     - 4,537
     - 10.7%

Each CAM entry (both copies) costs about 500 cells, against about 900 in the
plan's budget, while the rest of the partition is about 19,200 cells against
the 12,200 that the plan's figures leave for it. The plan's estimate of about
23,000 cells is therefore right in total only at the smallest accepted depth.

Decision: ``CAM_DEPTH`` 8 comes nearest 23,000 (23,228 cells without buffers
and ties, 1% over), so it becomes the production value. It trades the spill
rate of a fuller table, not throughput. We neither padded nor cut logic.

The top (``make fae_top-synth``, partitions as black boxes) synthesized to
23,580 cells with 8,081 flops, against the plan's 15,000. About 4,400 of the
flops are the merge stages' two-entry buffers, one per partition and one per
upstream link, which the plan did not count. The locked top limit of 30,000
cells still holds.
