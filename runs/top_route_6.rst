Top route 6: SLVT subtrees, sized subtree drivers and the spine offset
=====================================================================

Runs route-bank-4 (flow of commit 510942c), route-top-10 (commit b37a1ef, on
route-bank-4's views) and route-top-11 (route-top-10 again from the routed
repair, commit 6bfa56b), 8 threads each.

Causes found on route-bank-3 and route-top-9
--------------------------------------------

* Insertion delay. Flat timing of route-top-9 put the latest partition
  register at 616.7 ps and the latest spine register at 619.3 ps. The
  partition's lanes registers sit behind the lanes gate's delay buffer and
  lay about 45 ps after the partition mean, and the three LVT subtree levels
  took about 120 ps of the partition's 237 ps. The spine registers were 34.7 ps
  later than the partition registers on flat timing against +5.3 ps on the
  tree stage's global route.
* Partition clock transition. The tree builder gives every subtree root the
  same BUFx8, and the four write-buffer entry subtrees have sixteen BUFx12
  loads each. ``clkbuf_0_u_write_buffer.g_entry[0].gated_clk`` read 73.8 ps at
  SS on the tree stage's estimate and 80.6 ps routed.
* Partition data slew. ``net8697`` (41 loads, BUFx10) read 105.4 ps after
  detailed routing, under the routed repair's 10% margin, and 123.2 ps once the
  hold buffers had moved its loads and it was routed again.
* The branch balance raised its own target. It aimed at the latest branch,
  and a branch that one delay buffer took past it raised the target for the
  next pass (210.8 ps, then 220.0 ps in a trial of the SLVT tree).

Fixes
-----

* SLVT subtree buffers at both levels (delay buffers stay LVT).
* Subtree drivers sized up, a step at a time, until their loads see at most
  65 ps at SS on the estimate (``flow/cts.tcl``, 3 buffers in route-bank-4).
* The partition's branch balance target is set once, at the start.
* The routed repair keeps a 20% slew margin at both levels.
* The spine is balanced at SS only, aimed 30 ps ahead of the partition
  registers on the tree stage's global route.
* The time-sync trunk takes a repeater every 80 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-bank-3 / route-top-9
     - route-bank-4 / route-top-10
   * - Partition register mean, tree stage, SS
     - 222.0 ps
     - 210.4 ps
   * - Partition model latency, SS
     - 237.0 ps
     - 215.6 ps
   * - Partition clock transition, SS
     - 80.6 ps (7 pins over 80 ps)
     - 66.9 ps
   * - Partition sign-off
     - FAIL (17 data pins at 123.2 ps)
     - SIGNOFF PASS
   * - Spine against partition registers, tree stage, SS / FF
     - +5.3 / -2.8 ps
     - -29.9 / -20.8 ps
   * - Spine against partition registers, flat, SS / FF
     - +34.7 ps / not run
     - -22.2 / -27.7 ps
   * - Insertion delay, flat, SS
     - 619.3 ps
     - 596.5 ps (``u_bank6/bank_q[0]``)
   * - Skew, flat, SS / FF
     - 83.6 ps / not run
     - 94.6 / 74.0 ps
   * - Flat setup at SS, hold at FF (func)
     - +20.0 ps / not run
     - +15.4 / +4.6 ps
   * - Top clock transition (all pins, SS)
     - 100.6 ps (``clock_ts_trunk__3/A``)
     - 78.3 ps (``clock_htree_10_1/A``)
   * - Top flow setup at SS, hold at FF
     - +20.9 / +7.1 ps
     - +25.4 / +8.1 ps, one data pin at 121.4 ps

On the routed partition the 56 clock buffer nets above 30 ps at SS read a
median of 1.04 times their tree-stage estimate and at most 1.22 times
(``clkbuf_3_0_0_u_input_queue.g_entry[6].gated_clk``, 31.0 to 37.8 ps). The
SRAM clock lead fell to 18 to 26 ps at SS and -0.4 to 6 ps at FF on the tree
stage, since the registers moved earlier while the SRAM branch did not; hold
at the SRAM inputs is met by the routed repair's buffers.

The 30 ps spine offset overshot by 22 ps at SS and 28 ps at FF, so the skew
at SS (94.6 ps, from the spine register ``entry_key[145]`` to a partition
register) is within 5.4 ps of the limit. The insertion delay is set by the
partition's lanes registers, 3.5 ps inside the limit.

route-top-10's routed repair left one channel repeater input at 121.4 ps
against 120 ps. route-top-11 reruns the top from the routed repair with the
20% routed slew margin; stages up to detailed routing did not change, since
the setting is read by the routed repair only.

route-top-11 came out of the routed repair with setup +22.9 ps at SS and hold
+8.1 ps at FF on the flow's reading, and one data pin over the limit:
``place28320/A`` at 132.5 ps, driven by ``wire35037``, a BUFx4f wire repeater
that the routed repair itself inserted. The repair splits a net before the
new parts have wires, so it can't see that a small buffer is too weak for
its stretch. BUFx2 and BUFx3 are already barred there; the 20% margin made
the repair split more nets, and one of them got a BUFx4f. Two attempts
(10% and 20% margin) have missed. The next is a closing slew round on the
routed database with incremental routing, as the ECO revision's rounds do.
The whole sign-off run of route-top-11 gave SIGNOFF FAIL on electrical
(``place28320/A`` 0.1325 ns at SS in both modes) and record (figures not yet
recorded), with its 28 other checks passing (setup +22.9 ps, hold +6.4 ps,
DRC, LVS, IR drop and levels among them).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-10
     - route-top-11
   * - Flow setup at SS, hold at FF
     - +25.4 / +8.1 ps
     - +22.9 / +8.1 ps
   * - Routed repair: slew nets, hold buffers
     - not kept
     - 84 nets (89 buffers), 198 hold buffers
   * - Data pins over 120 ps (flow)
     - 1, 121.4 ps
     - 1, 132.5 ps
   * - Cells, cell area
     - not kept
     - 36,673, 6,088.1 um2
   * - Flat setup at SS, hold at FF (both modes)
     - +15.4 / +4.6 ps
     - +15.4 / +4.6 ps
   * - Insertion delay, skew, flat SS
     - 596.5 / 94.6 ps
     - 596.0 / 94.2 ps
   * - Scan shift (chains)
     - not run
     - 12 partition, 107 top, all pass

ECO trial
---------

The ECO revision's scripts (``eco/``, commit eee4b90) ran on route-bank-3,
before the base closed, in three rounds of repair and route:

.. list-table::
   :header-rows: 1

   * - Round
     - Start: SS setup / hold, FF setup / hold
     - Data pins over 90 ps
     - Cells added, resized
   * - 1
     - +16.4 / +15.6, +132.1 / +2.1 ps
     - 968
     - 853, 159
   * - 2
     - -14.4 / +12.7, +124.1 / +4.1 ps
     - 60
     - 73, 25
   * - 3
     - +8.9 / +12.7, +131.5 / +4.9 ps
     - 21
     - 13, 4

Each reroute detours some lane register nets at the pin edge
(``bytes_q[1]/QN`` from 66.6 to 129.6 ps), and round 3's buffer on
``bytes_q[14]`` lengthened its path to ``scan_out[2]``. The result touched
1,124 of 38,136 instances (2.95%, budget 4%), and ``checks/eco_count.sh``
failed as it should on its planted fault (7.55%). Sign-off of the ECO
(``signoff/fae_bank_eco.toml``) failed on slack (-11.9 ps into ``scan_out[2]``)
and electrical (5 pins, up to 96.3 ps), and passed equivalence and the frozen
logic, pins, outline and clock tree. On the base database before the ECO it
failed electrical on 968 pins, as it should. Utilization rose to 53.4%
against 53%. Buffering the port registers beside themselves was tried and
dropped (setup -57.1 ps, 13 slews up to 170.5 ps after two rounds). The top
ECO's first repair ran (537 cells added, 29 resized, setup from -15.0 to
+5.4 ps at SS) and was not routed. Nothing of the ECO revision has run on
route-bank-4 or route-top-11.
