Runs
====

One row per run that decided something. Timing is at SS unless stated, in ps,
with 30 ps setup uncertainty and 5% derate; hold is the worse of SS and FF.
Area is cells and taps without SRAMs, in um2. Records are linked by name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-cam-sweep
     - fae_bank
     - c3bf1b7
     - synthesis
     -
     -
     -
     -
     -
     - 3,807 to 4,537
     - bank_first_synthesis
   * - place-150x126-cam12
     - fae_bank
     - c3bf1b7
     - detailed placement
     - -1.3
     - -2.2
     - +1.9
     - not run
     - not run
     - 5,277
     - bank_first_placement
   * - place-150x126-cam8
     - fae_bank
     - c3bf1b7
     - detailed placement
     - -0.4
     - -0.6
     - +0.6
     - not run
     - not run
     - 4,725
     - bank_first_placement
   * - place-156x132-cam8
     - fae_bank
     - 3f9b09e
     - detailed placement
     - +2.2
     - 0
     - +1.6
     - not run
     - not run
     - 4,774
     - bank_place_cam8
   * - place-top-scan500
     - fae_top
     - c3bf1b7
     - detailed placement
     - -134.1
     - -1148.6
     - +6.1
     - not run
     - not run
     - 5,805
     - top_first_placement
   * - place-top
     - fae_top
     - 3f9b09e
     - detailed placement
     - +23.6
     - 0
     - +3.0
     - 4,600 (M7, estimate)
     - not run
     - 5,757
     - top_first_placement
   * - cts-first
     - fae_bank
     - 75d39b8
     - clock tree (stopped)
     - -21.5
     -
     - -51 (before repair)
     - not run
     - not run
     -
     - bank_first_clock_tree
   * - cts
     - fae_bank
     - a40af9f
     - clock tree and repair
     - +4.1
     - 0
     - +0.3
     - not run
     - not run
     - 5,233
     - bank_clock_tree
   * - cts-top
     - fae_top
     - c84a424
     - clock tree and repair
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     -
     - top_clock_tree
   * - route-bank
     - fae_bank
     - 2bf481b
     - sign-off (whole run)
     - -4.7
     - not recorded
     - +2.9
     - not recorded
     - 0
     - not recorded
     - bank_route
   * - route-top
     - fae_top
     - 2bf481b
     - sign-off (whole run)
     - -30.4
     - not recorded
     - +6.6 (flow report)
     - 0
     - 55,934 (deck)
     - not recorded
     - top_route
   * - route-bank-2
     - fae_bank
     - df20ca8
     - sign-off (whole run, PASS)
     - +3.4
     - 0
     - +2.3
     - 0
     - 0
     - 5,292.5
     - bank_signoff
   * - route-top-2
     - fae_top
     - 1c4766f
     - sign-off (whole run)
     - -11.3
     - -18.0
     - +6.8
     - 0
     - 0 judged (deck pass)
     - 6,573.6
     - top_route_2
   * - route-top-3
     - fae_top
     - 8e60cc7
     - sign-off (whole run)
     - +3.4
     - 0
     - +3.4
     - 0
     - 0 judged (deck pass)
     - 6,532.1
     - top_route_2
   * - route-top-4
     - fae_top
     - intermediate, not committed
     - GDS; flow report, sign-off ir
     - -51.0
     - -574.6
     - +0.1
     - 0
     - 0 router markers
     - 6,643.6
     - top_route_3
   * - route-top-5
     - fae_top
     - 99525f7
     - GDS; flow report
     - -32.2
     - -465.8
     - +6.0
     - 0
     - 0 router markers
     - 6,802.5
     - top_route_3
   * - route-top-6
     - fae_top
     - 6191f12
     - sign-off (whole run)
     - -11.9
     - -30.7
     - +2.6
     - 0
     - 0 judged (deck pass)
     - 6,821.9
     - top_route_3
   * - route-top-7
     - fae_top
     - 05efe89
     - GDS; sign-off timing groups
     - +21.1
     - 0
     - +5.1
     - 0
     - 0 router markers
     - 6,657.5
     - top_route_4
   * - route-top-8
     - fae_top
     - c6688cf
     - sign-off (whole run, make signoff): SIGNOFF PASS
     - +22.9
     - 0
     - +7.2
     - 0
     - 0 judged (deck pass)
     - 6,316.9
     - top_route_4

   * - route-bank-3
     - fae_bank
     - 362e773
     - GDS, sign-off FAIL (electrical)
     - +16.4
     - 0.0
     - +5.2
     - 0
     - 0
     - 5,297.9
     - top_route_5
   * - place-top-9a to 9d
     - fae_top
     - uncommitted trials
     - global placement (regions)
     -
     -
     -
     -
     -
     -
     - top_route_5
   * - route-top-9
     - fae_top
     - 362e773
     - GDS, flat timing at SS
     - +20.9
     - 0.0
     - +7.1
     - 0
     - 0
     - 6,314.5
     - top_route_5

   * - route-bank-4
     - fae_bank
     - 510942c
     - GDS, SIGNOFF PASS
     - +6.5
     - 0.0
     - +4.6
     - 0
     - 0
     - 5,281.1
     - top_route_6

   * - route-top-10
     - fae_top
     - b37a1ef
     - GDS, flat timing pass (SS, FF, both modes)
     - +25.4
     - 0.0
     - +8.1
     - 0
     - 0
     - not kept (rerun as route-top-11)
     - top_route_6

   * - route-top-11
     - fae_top
     - 6bfa56b
     - GDS from route-top-10's route, sign-off FAIL (electrical, record)
     - +22.9
     - 0.0
     - +8.1
     - 0
     - 0
     - 6,088.1
     - top_route_6

   * - eco-bank-trial
     - fae_bank
     - eee4b90
     - ECO on route-bank-3, sign-off FAIL (slack, electrical)
     - -11.9
     -
     - +5.0
     -
     - 0
     -
     - top_route_6
   * - route-bank-5
     - fae_bank
     - 74c7471
     - GDS, SIGNOFF PASS (make signoff from a fresh clone)
     - +6.5
     - 0.0
     - +4.6
     - 0
     - 0
     - 5,281.1
     - release_run_1

   * - route-top-12
     - fae_top
     - 74c7471
     - GDS, SIGNOFF FAIL (electrical open, one pin at 132.8 ps; stale pending row)
     - +24.6
     - 0.0
     - +3.1
     - 0
     - 0
     - 6,098.0
     - release_run_1

   * - eco-bank-1
     - fae_bank
     - 74c7471
     - ECO on route-bank-5, SIGNOFF PASS, utilization 53.19%
     - +18.0
     - 0.0
     - +5.1
     - 0
     - 0
     - 5,376.5
     - release_run_1

   * - eco-top-1
     - fae_top
     - 74c7471
     - ECO on route-top-12, SIGNOFF FAIL (one pin at 92.2 ps, one port hold path at -1.0 ps, 12 M6 spacings)
     - +6.7
     - 0.0
     - -1.0
     - 0
     - 12
     - 6,163.9
     - release_run_1

   * - eco-bank-2
     - fae_bank
     - 68bbb5b
     - ECO trial on route-bank-5 with SLVT drivers first, utilization 53.05%
     - +20.8
     - 0.0
     - +5.1
     - 0
     - 0
     - 5,347.2
     - release_run_1

   * - eco-bank-3
     - fae_bank
     - f772da8
     - ECO trial on route-bank-5, 5% slew margin, utilization 52.92% (flow reports, not signed off)
     - +19.7
     - 0.0
     - +5.0
     - 0
     - 0
     - 5,319.7
     - release_run_1

   * - route-top-13
     - fae_top
     - 2ed72d7
     - route-top-12 with the closing stage, trial in the main build; sign-off 29 passed, electrical failed only on a stale pending row
     - +24.6
     - 0.0
     - +2.7
     - 0
     - 0
     - 6,098.0
     - closure_trial_1

   * - eco-bank-4
     - fae_bank
     - 2ed72d7
     - ECO trial on route-bank-5 (eco-bank-3 settings, new route script), SIGNOFF PASS, utilization 52.92%
     - +18.0
     - 0.0
     - +5.1
     - 0
     - 0
     - 5,319.7
     - closure_trial_1

   * - eco-top-2
     - fae_top
     - 2ed72d7
     - ECO trial on route-top-13, two rounds routed, closing stage stopped (fixed c4a7e9e), not signed off
     -
     -
     -
     - 0
     -
     -
     - closure_trial_1

   * - release-run-2
     - both
     - d45c0a9
     - make signoff from a fresh clone: partition and its ECO SIGNOFF PASS; the top's detailed route killed out of memory beside a trial's, run stopped
     - +6.5 (partition)
     - 0.0
     - +4.6 (partition)
     - 0
     - 0
     - 5,281.1 (partition)
     - release_run_2

   * - eco-top-2 (sign-off)
     - fae_top
     - d45c0a9
     - eco-top-2 finished (reroute, fill) and signed off: 28 passed, electrical and slack failed only on stale rows, routing open with one M6 spacing
     - +13.2
     - 0.0
     - +5.8
     - 0
     - 0
     - 6,135.7
     - closure_trial_2

   * - route-top-14
     - fae_top
     - 6d8a30a
     - base top with the early partition models (trial); flat timing misses insertion delay 600.2 ps and skew 111.4 ps at SS; sign-off 28 passed, failed only levels and record (no partition run in the trial folder)
     - +23.0
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,152.7
     - closure_trial_2

   * - eco-top-3
     - fae_top
     - d282986
     - ECO trial on route-top-13 with the early models and the trunk clearance rule; round 1 routed (0 markers, 0 trunk spacings), round 2 routing at session end
     -
     -
     -
     - 0
     -
     -
     - closure_trial_2

   * - route-top-15 (release-run-3)
     - fae_top
     - 4598e22
     - base top from a fresh clone with the clock-first route of the trunk and H-tree: SIGNOFF PASS (29 passed); flat timing clean, insertion delay 579.6 ps and skew 81.7 ps at SS
     - +23.0
     - 0.0
     - +6.3
     - 0
     - 0
     - 6,224.7
     - release_run_3

   * - eco-top-4 (release-run-3)
     - fae_top
     - 4598e22
     - top ECO on route-top-15 from a fresh clone: every check passes (routing 0 violations, 0 trunk spacings); SIGNOFF FAIL only on the stale pending row fae_top-eco:routing, removed at 958b635
     - +5.9
     - 0.0
     - +5.2
     - 0
     - 0
     - 6,295.2
     - release_run_3

   * - release-run-3
     - both
     - 4598e22
     - make signoff from a fresh clone: 35 passed, 1 failed (signoff-fae_top-eco, on the stale pending row only)
     - +6.5 (partition), +23.0 (top)
     - 0.0
     - +4.6, +6.3
     - 0
     - 0
     -
     - release_run_3

   * - release-run-4
     - both
     - ca243b9
     - make signoff from a fresh clone with the release bars: 18 passed, 18 failed; the partition in both revisions SIGNOFF PASS with every recorded figure equal to release-run-3's; the top's detailed route left 1 marker (M3 spacing) after its tree stage's mirroring pass flipped two repeaters, and every top step failed with it
     - +6.5 (partition)
     - 0.0
     - +4.6
     - 0
     - 1 (top)
     -
     - release_run_4

   * - route-top-16
     - fae_top
     - 11e21ec
     - top without the tree stage's mirroring pass: repeats (six tree databases equal, two global routes equal), 0 markers, SIGNOFF PASS (29 passed); flat timing clean, insertion delay 594.5 ps; clock transition fails at clock_trunk__3/A (83.3 ps at SS)
     - +20.0
     - 0.0
     - +7.3
     - 0
     - 0
     - 6,222.0
     - top_route_16

   * - route-top-17 (trial)
     - fae_top
     - c0117f6
     - top with the tree's own cells mirrored by a repeatable rule: detailed route 0 markers; routed repair stopped on 1 M3 spacing marker (VSS against a scan-enable net at the clock band's north edge, as in release-run-4)
     - -34.1 (global route, estimated)
     -
     - +3.0 (global route)
     - 0
     - 1
     -
     - top_route_16

   * - release-run-5
     - both
     - 9b9e2cd, 5ae9304
     - make signoff from a fresh clone on the RTL of b9fa67a, carried on after two mends of the top's routed repair and finished in a fourth pass: 37 steps, 29 passed; partition base SIGNOFF FAIL (setup only), ECO SIGNOFF PASS, hold buffers 8.09% in both; top base SIGNOFF FAIL on levels alone (route-top-18), top ECO SIGNOFF PASS (1.82% touched); flat setup and hold clean in both, insertion delay 620.5 / 621.1 ps and clock transition 82.1 ps over their limits
     - -4.6 (partition), +1.6 (partition ECO), +12.4 (top, flat)
     -
     - +4.9 (partition), +3.5 (top, flat)
     - 0
     - 0
     -
     - release_run_5

   * - route-bank-6 (trial)
     - fae_bank
     - 5ae9304, trial settings in the record
     - release-run-5's partition from its detailed route, routed repair delay buffers only at gates under 5 ps of enable slack: latest register 270.1 ps (was 287.7 ps), hold buffers 7.52% (was 8.09%)
     - +5.6 (flow)
     -
     - +4.9 (flow)
     - 0
     - 0
     - 5,344.6
     - clock_latency_trials

   * - route-bank-7 (trial)
     - fae_bank
     - 5ae9304, trial settings in the record
     - route-bank-6 with a 210 ps branch target from the tree stage: every group but the lane registers at 256 ps or less, the lanes gate delayed again (291.2 ps), hold buffers 7.68%
     - +1.9 (flow)
     -
     - +3.3 (flow)
     - 0
     - 0
     - 5,354.0
     - clock_latency_trials

   * - route-bank-8 (trial)
     - fae_bank
     - 5ae9304, trial settings in the record
     - route-bank-7 with the lanes gate's enable port nets kept from repair: lane registers 260.7 ps, input queue entries delayed instead (268.2 ps), hold buffers 7.48%
     - +14.6 (flow)
     -
     - +1.9 (flow)
     - 0
     - 0
     - 5,342.4
     - clock_latency_trials

   * - route-top-19 (trial)
     - fae_top
     - 5ae9304, trial settings in the record
     - route-top-18's placement, tree stage with a five-step core trunk and a repeater on the time-sync tap's copy: trunk slews 40.4 to 41.5 ps (were 55.2 to 56.6 ps) on the tree stage's estimate; detailed route 0 markers, trunk slews 15.4 to 52.1 ps and partition pins 343.6 to 348.0 ps on its extraction (route-top-18 there: up to 90.4 ps and 379.4 ps); routed repair with the kept clock wires stopped on DRT-0206 at clock_trunk__4_net, and its rerun with every clock net rerouted left 0 markers, trunk pins 37.4 to 58.5 ps and partition pins 363.3 to 370.1 ps; closing and final stages not finished in the session
     - -60.7 (global route, estimated)
     -
     - +4.1 (global route)
     - 0
     -
     -
     - clock_latency_trials

   * - tree-bank-1 to tree-bank-10 (trials)
     - fae_bank
     - 2fa2291, trial settings in the record
     - tree stage from the placement of the flow of 2fa2291 with other driver, cluster, region, balance, gate and subtree root settings: latest register 244.5 to 276.8 ps at SS on the stage's estimate, against 262.1 ps for the flow of 2fa2291; tree-bank-9 (SLVT ICGx5 gates, subtree roots of up to 8 loads taken out) taken into commit 0631257
     -
     -
     -
     -
     -
     -
     - clock_latency_trials

   * - route-bank-9 (trial)
     - fae_bank
     - 2fa2291, trial settings in the record
     - placement to 6_final with the balance's overshoot rule, SLVT ICGx2 gates and the routed repair's gate delays after its setup repair: no gate delayed, latest register 253.0 ps (route-bank-6: 270.1 ps), hold buffers 6.99%
     - +7.0 (flow)
     -
     - +7.1 (flow)
     - 0
     - 0
     - 5,226.5
     - clock_latency_trials

   * - release-run-6
     - both
     - 0631257
     - make signoff from a fresh clone: partition base and ECO SIGNOFF PASS (route-bank-10, hold buffers 6.87%, latest register 253.4 ps from the partition port); top base route-top-20 built, flat timing functional mode clean with 589.8 ps of insertion delay and 58.6 ps of skew, clock transition at most 69.5 ps; top base sign-off failed rtl alone on 2 registers, and with the [[retimed]] entry of 4584223 both top sign-off steps, run again in the same clone, are SIGNOFF PASS (base +15.3 / +6.1 ps, ECO +17.0 / +5.2 ps); top ECO 1.27% touched, flat timing clean with 587.7 ps; 37 of 37 steps pass
     - +8.2 (partition), +18.6 (partition ECO), +15.3 (top), +17.0 (top ECO), +12.4 (top, flat)
     -
     - +5.2 (partition), +6.1 (top), +5.2 (top ECO), +5.2 (top, flat)
     - 0
     - 0
     - 5,215.2 (partition)
     - release_run_6

   * - release-run-7
     - both
     - 7bda920
     - make signoff from a fresh clone, no file changed: all 37 steps pass, both revisions SIGNOFF PASS at both levels; every database equals release-run-6's byte for byte; resumed in its clone after the session's end and after a full disk had failed six top ECO steps, which passed on the same inputs; signoff run --release on its databases: SIGNOFF PASS for all four configurations
     - +8.2 (partition), +18.6 (partition ECO), +15.3 (top), +17.0 (top ECO), +12.4 (top, flat), +13.2 (top ECO, flat)
     -
     - +5.2 (partition), +6.1 (top), +5.2 (top ECO), +5.2 (top, flat), +5.0 (top ECO, flat)
     - 0
     - 0
     - 5,215.2 (partition)
     - release_run_7
