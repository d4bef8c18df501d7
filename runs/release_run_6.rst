Release run 6: both levels laid out on the mended partition clock tree
=====================================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit 0631257
with an empty build folder, at the pinned thread counts, from 07:50 (the clone
``release-s16``). It is the first layout of both levels with the flow of
commits 6ad3e38 (the top's five-step core trunk and the repeaters on a copied
tap) and 0631257 (the partition's balance without overshoot, SLVT ICGx5 gates
that drive their subtree's first level, and the routed repair's gate delays
after its setup repair), on the RTL of b9fa67a.

Partition, both revisions
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - build-fae_bank
     - PASS
     - 3,588
     - tree stage 315 s, global route 223 s, detailed route 827 s and routed
       repair 1,172 s, 0 markers in each; the tree's repair inserted 2,699
       hold buffers and the routed repair 1,895; no clock gate took a routed
       repair delay buffer
   * - signoff-fae_bank
     - SIGNOFF PASS
     - 901
     - 28 passed; setup +8.2 ps at SS, hold +5.2 ps at FF
   * - figures-fae_bank
     - PASS
     - 64
     - 34,678 cells (logic 23,407, tree 1,390, repair 4,969, hold 4,912),
       utilization 52.42%, SLVT 8.15%, hold buffers 6.87% of the cell area
   * - floorplan-fae_bank, handoff-base-fae_bank, model-inputs,
       model-inputs-fault
     - PASS
     - 93, 522, 255, 129
     -
   * - build-eco-fae_bank
     - PASS
     - 4,190
     -
   * - signoff-fae_bank-eco
     - SIGNOFF PASS
     - 897
     - 29 passed; setup +18.6 ps at SS, hold +5.0 ps at FF
   * - figures-eco-fae_bank
     - PASS
     - 59
     - 34,892 cells, utilization 52.55%, SLVT 8.73%, hold buffers 6.87%
       (4,940)
   * - eco-count-fae_bank, eco-count-fault, eco-floorplan-fae_bank,
       eco-floorplan-fault, model-inputs-eco, handoff-eco-fae_bank
     - PASS
     - 24, 29, 99, 95, 325, 549
     - 457 of 37,627 instances touched (1.21%: 214 added, 243 resized), 0 of
       987 clock nets changed
   * - four-state, commit-latency
     - PASS
     - 8, 22
     - commit latency at most 12 cycles

The partition's clock arrivals at SS, late, from its clock port (which its SDC
drives from a BUFx4), on ``6_final`` and its SPEF, read by an own query over
every register behind each gate and ungated buffer: latest register 253.4 ps
(``g_cam[0].u_cam.g_entry[4]``, whose registers average 242.3 ps), branch means
210.8 to 243.3 ps, worst clock transition 69.5 ps. release-run-5 read 287.7 ps
(the lane registers, behind the lanes gate and its two delay buffers) and trial route-bank-6 270.1 ps.

Top, base revision (route-top-20)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - build-fae_top
     - PASS
     - 8,680
     - global placement 866 s, tree stage 334 s, global route 492 s, detailed
       route 1,847 s (1 of 21 clock nets rerouted at a marker); the routed
       repair with the kept clock wires stopped after 1,583 s with DRT-0206
       (connectivity breaks on 11 kept clock nets, among them
       ``clock_trunk__2_net`` to ``__4_net`` and H-tree nets), its rerun with
       every clock net rerouted (1,886 s, 1,262 hold buffers) left 2 markers,
       which one marker reroute (789 s) cleared; 13 of 21 clock nets differ
       from their own route. Flow: setup +16.6 ps at SS, hold +6.1 ps at FF
   * - figures-fae_top
     - PASS
     - 73
     - 37,989 cells (logic 22,293, tree 1,762, repair 10,703, hold 3,231),
       SLVT 8.93%, hold buffers 3.79%
   * - floorplan-fae_top, handoff-base-fae_top, flat-timing-fault,
       clock-transition-fault
     - PASS
     - 542, 476, 345, 22
     -
   * - flat-timing
     - PASS
     - 1,462
     - setup +12.4 ps at SS, hold +5.2 ps at FF (+19.1 ps at SS), insertion
       delay 589.8 ps at SS at ``u_bank7/g_cam[0].u_cam.entry[519]`` (424.7 ps
       at FF), skew 58.6 ps at SS (53.8 ps at FF), 57,972 registers; partition
       pins 356.8 to 367.6 ps, the partition's registers 194.8 ps (mean) and
       222.2 ps (latest) behind them, model latency 208.3 ps
   * - clock-transition
     - PASS
     - 1,210
     - 18 sessions; partition 69.5 ps at SS, top 62.4 ps at SS
       (``wire32393/A``), flat 69.5 ps at SS
   * - signoff-fae_top
     - SIGNOFF FAIL
     - 4,077
     - 28 passed, among them slack (30 of 30 items; setup +15.3 ps at SS,
       hold +6.1 ps at FF), DRC, LVS, routing, IR and levels; ``rtl``
       fails: 2 of 8,552 registers, ``u_merge1.u_up_buffer.entry[183]`` and
       ``[367]``, unmatched, their partners ``u_merge0.u_up_buffer.entry[183]``
       and ``[367]`` only in the RTL. The synthesized netlist is identical,
       byte for byte, to release-run-5's, whose top passed ``rtl``; ``equiv``
       (final netlist against the synthesized one) passes. Merge stage 0's
       upstream input is the read responses, whose beat type is the constant
       BEAT_READ (3'd4), so its up buffer bits 183 and 367 only load a 1 and
       synthesis replaced those reset-less registers by the constant; the
       check left them free and so found no partner for the registers of merge
       stage 1 that load them. With both listed under ``[[retimed]]`` (commit
       4584223), ``signoff run signoff/fae_top.toml --only rtl`` in a clone of
       that commit, on this run's build folder, passed 7 of 7 items in 236 s
       (9 of 28,406 compare points on random cycles, the crossbar queue bits
       that were undecided before as well)

At 11:53, while the top's ECO revision was being built, ``signoff/fae_top.toml``
and ``signoff/fae_top_eco.toml`` of commit 4584223 (the ``[[retimed]]`` entry
above) were checked out into the clone; no flow, script, constraint or RTL
file differs between 0631257 and that commit, so the builds are unaffected.
The top base revision's sign-off had started before, with the configuration
of 0631257. The top ECO revision's sign-off, which read the new
configuration, was stopped unfinished at the end of that session (all its
checks but DRC had passed).

Top base revision with the configuration of 4584223
---------------------------------------------------

``signoff run signoff/fae_top.toml --out ...`` in a clone of the project at
the configuration of commit 4584223, whose ``build`` folder is a link to this
run's, outside ``make signoff``, from 12:42: SIGNOFF PASS, 30 checks passed
(rtl 7 of 7 items, slack 30 of 30 items with setup +15.3 ps at SS and hold
+6.1 ps at FF, DRC, LVS, routing, IR, crossings and levels among them).

Top, ECO revision
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - build-eco-fae_top
     - PASS
     - 7,980
     -
   * - eco-count-fae_top
     - PASS
     - 78
     - 656 of 51,747 instances touched (1.27%: 336 added, 320 resized), 0 of
       1,106 clock nets and 0 of 9,889 clock cells and sinks changed
   * - figures-eco-fae_top
     - PASS
     - 72
     - 38,325 cells (logic 22,293, tree 1,762, repair 10,939, hold 3,331), SLVT
       9.72%, hold buffers 3.88%
   * - flat-timing-eco
     - PASS
     - 1,214
     - setup +13.2 ps at SS, hold +5.0 ps at FF, insertion delay 587.7 ps at
       SS (422.9 ps at FF), skew 58.3 ps at SS, both modes
   * - scan-shift, scan-shift-eco, handoff-eco-fae_top
     - PASS
     - 416, 388, 777
     -
   * - clock-transition-eco
     - PASS
     - 1,061
     - 18 sessions; at most 69.6 ps at SS (partition and flat), 62.3 ps at the
       top
   * - eco-floorplan-fae_top
     - PASS
     - 565
     -
   * - signoff-fae_top-eco
     - SIGNOFF PASS
     - 5,304
     - second pass (below): 30 passed; setup +17.0 ps at SS, hold +5.2 ps
       at FF, IR drop 1.19%, 0 DRC violations

Second pass: the two top sign-off steps
---------------------------------------

In the next session, in the same clone and build folder, with the
configuration of commit 4584223 checked out as above, the result lines of
``signoff-fae_top`` (FAIL) and of the unfinished ``signoff-fae_top-eco`` were
taken out of ``build/make-signoff/results`` (the first pass's logs are kept
beside the run), and both steps were run again by their make targets with
``SIGNOFF_RECORD=--record``, side by side (the ECO step with the base step's
stamp marked old, ``make -o``, so that both started at once):

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - signoff-fae_top
     - SIGNOFF PASS
     - 5,171
     - 29 passed (rtl 7 of 7 items); setup +15.3 ps at SS, hold +6.1 ps at
       FF, clock latency 516.7 ps and skew 39.0 ps on the top's own
       registers, IR drop 1.19%, 0 DRC violations
   * - signoff-fae_top-eco
     - SIGNOFF PASS
     - 5,304
     - 30 passed (frozen 4 of 4 items); setup +17.0 ps at SS, hold +5.2 ps
       at FF, clock latency 514.4 ps, IR drop 1.19%, 0 DRC violations

``checks/ci_summary.sh build/make-signoff/results``: 37 passed, 0 failed.
Both revisions sign off at both levels on this run's layouts, and every own
check passes on them. The run is not a clean pass of ``make signoff``: two
sign-off configuration files changed during it, and its two top sign-off
steps ran a second time.
