Release run 1: make signoff from a fresh clone
==============================================

``make signoff SIGNOFF_RECORD=--record`` was run once in a fresh clone of commit
74c7471 with an empty build folder, at the pinned thread counts (8 per level,
4 for the ECO rounds), with at most four steps side by side. It built
route-bank-5 and route-top-12 (base), eco-bank-1 and eco-top-1 (ECO) and ran
every step of the target, from 01:18 to 06:36 (5 h 18 min). Its summary line:
``28 passed, 5 failed``.

The run differs from the stage-by-stage runs before it in one flow change:
the Vt swap stage now swaps the drivers of data pins still above a slew target
(110 ps at the top) to their SLVT twins. route-bank-5 came out equal to
route-bank-4 in every figure read (setup +6.5 ps, hold +4.6 ps, 34,939 cells,
52.73%). route-top-12 is a new database: route-top-11 was routed in steps
in one build folder.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - build-fae_bank, build-fae_top
     - PASS
     - 3,369, 6,217
     -
   * - signoff-fae_bank
     - SIGNOFF PASS
     - 851
     - record N/A (figures written)
   * - signoff-fae_top
     - SIGNOFF FAIL
     - 4,164
     - electrical open (one pin), record failed on a stale pending row
   * - signoff-fae_bank-eco
     - SIGNOFF PASS
     - 955
     -
   * - signoff-fae_top-eco
     - SIGNOFF FAIL
     - 4,788
     - electrical (one pin at 92.2 ps), slack (one port hold path at -1.0 ps)
       and routing (12 M6 spacings to two clock spine nets)
   * - flat-timing, flat-timing-fault
     - PASS, PASS
     - 1,366, 343
     -
   * - clock-transition
     - PASS
     - 1,096
     -
   * - clock-transition-fault
     - FAIL
     - 0
     - the planted fault did not apply (see below)
   * - scan-shift
     - FAIL
     - 386
     - the top's simulation build hit its 300 s time-out (see below)
   * - figures-fae_bank, figures-fae_top
     - PASS, PASS
     - 68, 84
     -
   * - figures-eco-fae_bank
     - FAIL
     - 73
     - utilization 53.19% against 53.0%
   * - figures-eco-fae_top
     - PASS
     - 94
     -
   * - floorplan-fae_bank, floorplan-fae_top
     - PASS, PASS
     - 100, 565
     - 35 and 37 rules
   * - eco-count (both levels, fault), eco-floorplan (both levels, fault)
     - PASS
     -
     - 2.37% and 0.92% of the instances touched
   * - four-state, commit-latency
     - PASS, PASS
     - 8, 19
     -
   * - handoff (base and ECO, both levels)
     - PASS
     - 558 to 724
     -
   * - flat-timing-eco, clock-transition-eco
     - PASS, PASS
     - 1,407, 1,151
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-bank-5, route-top-12)
     - ECO (eco-bank-1, eco-top-1)
   * - Partition sign-off setup at SS, hold at FF
     - +6.5 ps, +4.6 ps
     - +20.1 ps, +5.0 ps (10 ps uncertainty)
   * - Top flow setup at SS, hold at FF
     - +24.6 ps, +7.9 ps
     - +6.7 ps, +5.8 ps
   * - Top sign-off setup, hold
     - +24.6 ps, +3.1 ps
     - hold -1.0 ps at FF (``exp_ready`` to ``end_sent``)
   * - Flat setup at SS, hold at FF (func)
     - +15.4 ps, +4.6 ps
     - +6.7 ps, +2.7 ps (10 ps uncertainty)
   * - Flat insertion delay, skew at SS
     - 586.2 ps, 86.7 ps
     - 585.3 ps, 87.1 ps
   * - Flat insertion delay, skew at FF
     - 412.0 ps, 65.1 ps
     - 411.4 ps, 65.3 ps
   * - Spine against partition registers, flat, SS / FF
     - -12.7 ps / -18.1 ps
     - -13.3 ps / -18.5 ps
   * - Worst clock transition, all pins (SS)
     - 66.9 ps partition, 69.3 ps top and flat
     - 67.0 ps partition, 68.9 ps top and flat
   * - Worst data transition (flow, SS)
     - partition under 120 ps, top 132.75 ps at ``place28320/A``
     - 81.0 ps partition, 92.2 ps top at ``place22999/A``
   * - Cells as placed
     - partition 34,939, top 36,782
     - partition 35,721, top 37,233
   * - Utilization of the partition
     - 52.73%
     - 53.19% (miss)
   * - SLVT share
     - 8.59% partition, 8.46% top
     - 8.46% partition, 8.48% top
   * - Hold buffers (cell area)
     - 6.40% partition, 1.98% top
     - 6.43% partition, 1.96% top
   * - Instances touched
     -
     - 899 of 37,888 (2.37%), 465 of 50,540 (0.92%)

Top data transition
-------------------

The third attempt on the top's one slow data pin missed. The routed repair
left ``place28320/A`` at 141.0 ps on the flow's extraction, driven by
``wire35084``, a ``BUFx4f_ASAP7_75t_L`` wire repeater that the repair placed
before its new wire had parasitics. The new slew swaps in the Vt swap stage
gave it its SLVT twin, which brought the pin to 132.8 ps. Sign-off reads the
same 0.1328 ns at SS in both modes, against 120 ps. From the stage's report:

.. code-block:: text

   slew: 4 data pins over 110 ps before the slew swaps
     no faster twin for wire35083 (BUFx4f_ASAP7_75t_SL), load place28307/A at 110.4 ps
     no faster twin for wire35082 (BUFx4f_ASAP7_75t_SL), load place25433/A at 117.5 ps
     swap wire35084 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL, place28320/A 141.0 -> 132.8 ps
     swap wire8465 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, channel_repeater_12730988/A 113.5 -> 109.6 ps
   slew: 2 drivers to SLVT, 0 taken back for hold; 3 data pins over 110 ps after, worst 132.8 ps at place28320/A

The wire is too long for a BUFx4f of any Vt. A swap can't change the wire, so
only a larger driver or one more repeater closes it, and both move cells and
need the net routed again. Three attempts have now missed (routed slew margin
10%, 20%, and the SLVT driver). The ECO revision's rounds do that kind of
repair, and eco-top-1 has no pin near ``place28320/A`` above 90 ps.

Failed own steps
----------------

* clock-transition-fault. The planted fault swaps the second trunk repeater
  for a BUFx2, and it looked for a ``BUFx16f_ASAP7_75t_L``. The trunk became
  SLVT in commit b37a1ef, so the fault found no instance and the step failed.
  The fault now takes the repeater in any Vt.
* scan-shift. The partition's 12 chains passed. The top's simulation build
  stopped at its 300 s time-out, since four steps ran beside it. The build
  time-out is now 1,200 s.
* figures-eco-fae_bank. The partition ECO adds 782 cells and 95.4 um2, and
  utilization rises from 52.73% to 53.19%. See the ECO trial below.

The first two were rerun at commit 609992c on the run's databases. The fault
run now fails as it should (``worst 113.2 ps at clock_trunk__3/A``, 2 pins
over), and the scan shift passes all 12 partition chains and all 107 top
chains, with the top's build at 316 s.

The layout pictures ``runs/fae_bank_route.png`` and ``runs/fae_top_route.png``
and the clock tree pictures ``runs/fae_bank_clock.png`` and
``runs/fae_top_clock.png`` (``make clock-image``) are from route-bank-5 and
route-top-12.

ECO revision
------------

eco-bank-1 repeated the partition ECO of route-bank-4 exactly: three rounds,
899 instances touched (2.37%), SIGNOFF PASS, and utilization 53.19%. The top
ECO ran for the first time. Its first round added 430 cells for 104 data pins
over 90 ps and took setup from -8.5 ps (the partition's ECO views) to +5.4 ps
on the start's wires. Two pins of the merge buffers' scan enable had no access
point after the repair, so their nets were unrouted and the route ran a
second time, as the round's script provides. After two rounds one pin is left
at 92.2 ps (``place22999/A``), and sign-off times one hold path from the input
``exp_ready`` to ``end_sent`` at -1.0 ps at FF. Flat timing passes that path,
since its port budgets count from the mean arrival of the flat design, which
the partition registers make later. Sign-off's routing check finds 12 M6
spacing violations between two clock spine nets (``clock_spine_10_2_net``,
``clock_spine_100_1_net``) and two data nets that the ECO routed again
(``net35443``, ``net35615``), near x = 285 to 318 um, y = 153 to 163 um. The
ECO's router reported no marker there. The spine nets carry a non-default
rule, and sign-off holds them to the LEF's spacing; why the router left the
data wires that close has not been found yet.

ECO trials on route-bank-5
--------------------------

The partition ECO's 782 cells are 103 hold buffers and 679 slew and setup
repeaters. Before adding repeaters, the ECO rounds now give the driver of
each data pin above the slew repair's target (81 ps) its SLVT twin, which
has the same footprint. In trial eco-bank-2 (commit 68bbb5b, main build
folder), 167 of the 344 drivers could swap, and slew violations fell from
551 to 366 before any buffer was added:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-bank-1
     - eco-bank-2
   * - Cells added, resized
     - 782, 117
     - 549, 260
   * - Instances touched
     - 2.37%
     - 2.14%
   * - Utilization
     - 53.19%
     - 53.05%
   * - Setup at SS, hold at FF (flow)
     - +20.1 ps, +5.0 ps
     - +20.8 ps, +5.1 ps
   * - Worst data transition
     - 81.0 ps
     - 81.0 ps
   * - SLVT share
     - 8.46%
     - 8.99%

The utilization is still 0.05% over, a second miss. eco-bank-2 ended at
81.0 ps worst, the slew repair's own target, so the reroute moved no pin over
it. Trial eco-bank-3 (commit f772da8) therefore buffers only above 85.5 ps
(5% margin) and keeps the SLVT swaps at 81 ps. It added 322 cells and resized
233 (1.46% touched), and ended at 52.92% utilization, setup +19.7 ps at SS,
hold +5.0 ps at FF, data transition 85.5 ps, on the flow's reports. Not run on
it: sign-off, its views and the top ECO on them.

Not run here: ``signoff run --release`` on any configuration, since the run
has failed steps.
