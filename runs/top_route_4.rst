Top closure: spine tree steps, Vt swaps and scan blocks by clock gate
=====================================================================

Two routed tops on the views of the signed-off partition, both from an empty
build folder (the partition rebuilt first, then ``make handoff report-final
LEVEL=fae_top``):

* route-top-7, on the flow of commit 05efe89 at 12 threads: route-top-6 with
  the spine tree in steps of at most 80 um and the new closure stage of Vt
  swaps on the routed database (``flow/vt_swap.tcl``, stage ``5_4_vt_swap``,
  setup margin 20 ps).
* route-top-8, on the flow of commit c6688cf at 8 threads: route-top-7 with
  the top's scan chains cut into blocks of 40 flops under one clock gate each.

Spine tree
----------

In route-top-6 the spine root drove both halves of the spine tree in one step
each, and the 131 um east branch ended at 135 ps of slew at SS
(``clock_spine_1_1/A``), the one pin over the limit. With 80 um steps the root
drives two repeaters 66 um and 71 um away. Sign-off's worst slew pin of
route-top-7 is then ``clock_trunk__4/A`` at 115.9 ps at SS (limit 120 ps),
at the end of the trunk's last 127 um step, which is 4 ps from the limit. The
tree stage of route-top-7 reads the partition pins at 334.2 to 338.2 ps at
SS, and the top registers from -13.6 to +18.7 ps of their target (flat skew
on the stage's estimate 32.3 ps at SS, 22.0 ps at FF).

Vt-swap stage
-------------

``flow/vt_swap.tcl`` reads the routed database, takes the parasitics of its
wires, and swaps every cell of the paths under the setup margin to its SLVT
twin where the twin has the same footprint and pin shapes, so that no wire
moves. A swap that leaves a hold path through the cell under the 5 ps hold
margin, and worse than before, is taken back. It writes ``5_4_vt_swap.odb``,
which the fill stage reads.

The first version extracted the wires in the stage's own session. Sign-off's
routing check then failed on the partition (15,008 min-area markers on M2,
1,238 on M3, 1,276 on M4, 618 on M5): ``extract_parasitics`` drops the
router's patches from the database in memory, and the stage wrote that
database. The extraction now runs in a session of its own
(``flow/extract_spef.tcl``); the partition's DEF has its 61,428 patches back,
its views came out byte-identical, and its whole sign-off run passes again.

On the partition the stage swaps nothing: it reads +3.4 ps of setup and
+2.3 ps of hold, the figures of the partition's sign-off run. On the top:

.. list-table::
   :header-rows: 1

   * - Run
     - Paths under 20 ps
     - Cells swapped
     - Taken back
     - Setup at SS after
     - Hold at FF after
   * - route-top-7
     - 46
     - 127
     - 3
     - +21.1 ps (sign-off)
     - +5.1 ps (sign-off)
   * - route-top-8
     - 10 (worst -21.1 ps)
     - 69
     - 0
     - +22.9 ps (flow)
     - +7.2 ps (flow)

Sign-off's timing groups on route-top-7 (``signoff run --only timing``) read
the same +21.1 ps of setup and +5.1 ps of hold as the flow's final report,
and passed slack and electrical; the only items that failed there were the
two pending rows, which nothing failed under any more.

Hold buffers and scan
---------------------

At the tree stage's hold repair of route-top-7, 3,822 of the 6,708 hold
buffers went to scan inputs, on links between flops under different clock
gates, whose clocks share only the spine taps. route-top-8 cuts each clock
net's flops into blocks of 40 in west-to-east order and deals the blocks to
the chains in the order of their centres, so that a chain changes gate only
between blocks (217 blocks on 35 clock nets, chains of 727 to 880 flops):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage repair
     - of them on scan inputs
     - Global-route repair
     - Routed repair
     - Hold buffers, share of cell area
   * - route-top-7
     - 6,708
     - 3,822
     -
     -
     - 9,721, 10.64% of 6,657.5 um2
   * - route-top-8
     - 2,974
     - 347
     - 858
     - 1,539
     - 5,371, 6.20% of 6,316.9 um2

Both from ``checks/design_figures.sh fae_top``. route-top-8 also needed
340 um2 less cell area, with global routing at 15.25% (15.65% in route-top-7)
and no overflow. SLVT share 4.55%, ECO figures 141 instances (0.35%).

Flat timing of route-top-7
--------------------------

``checks/flat_timing.sh`` on route-top-7:

.. code-block:: text

   FAIL  setup func slow  WNS -3.6 ps TNS -3.6 ps, 1 endpoints failing
   PASS  hold func slow  WNS 15.6 ps TNS 0.0 ps, 0 endpoints failing
   FAIL  insertion_delay func slow  749.2 ps at u_merge0.u_up_buffer.entry[156]$_DFF_P_/CLK, limit 600.0 ps, 57972 registers
   PASS  skew func slow  84.9 ps from u_bank3/head_key[11]$_DFF_P_/CLK to u_merge0.u_up_buffer.entry[156]$_DFF_P_/CLK, limit 100.0 ps
   info  clock_balance func slow  top registers 715.9 ps (8028), partition registers 691.6 ps (49944)
   PASS  hold func fast  WNS 2.3 ps TNS 0.0 ps, 0 endpoints failing

The export registers that ``exp_ready`` feeds now meet hold flat (-16.9 ps in
route-top-6), and skew is back under 100 ps. The partition registers' own
mean lies at 691.6 ps, above the 600 ps limit, so the insertion delay can't be
met by balancing the top registers to them.

Flat timing of route-top-8
--------------------------

``checks/flat_timing.sh`` on route-top-8, mode func; mode shift reads the
same insertion delay, skew and hold, and setup +183.3 ps at SS:

.. code-block:: text

   FAIL  setup func slow  WNS -0.2 ps TNS -0.2 ps, 1 endpoints failing
   PASS  hold func slow  WNS 15.3 ps TNS 0.0 ps, 0 endpoints failing
   FAIL  insertion_delay func slow  739.2 ps at u_merge1.u_north_buffer.entry[105]$_DFF_P_/CLK, limit 600.0 ps, 57972 registers
   PASS  skew func slow  86.4 ps from u_bank1/head_key[11]$_DFF_P_/CLK to u_merge1.u_north_buffer.entry[105]$_DFF_P_/CLK, limit 100.0 ps
   info  clock_balance func slow  top registers 716.6 ps (8028), partition registers 682.5 ps (49944)
   PASS  setup func fast  WNS 235.4 ps TNS 0.0 ps, 0 endpoints failing
   PASS  hold func fast  WNS 1.8 ps TNS 0.0 ps, 0 endpoints failing

The one setup miss is the lane from ``u_crossbar.upd_bytes[7]`` into
``u_bank3/bytes_q[7]``. On the partition's timing model the top reads its
lanes at +22.9 ps or more (the flow's final report), so flat timing reads
this lane at least 23 ps lower, more than the Vt-swap stage's 20 ps margin
covers. A wider margin for the lanes, or a swap judged on flat timing, would
take it; neither was run.

Sign-off of route-top-8
-----------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=12`` on route-top-8's
build: the partition passed again (SIGNOFF PASS, 28 checks, the figures of
route-bank-2), and the top's whole run (3,620 s) passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2194 s
   PASS  slack        30 of 30 items passed, 2196 s
   PASS  power        4 of 4 items passed, 2419 s
   PASS  drc          3 of 3 items passed, 3072 s
   PASS  ir           2 of 2 items passed, 3430 s
   PASS  routing      6 of 6 items passed, 3620 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=6316.9 wire_length_um=6.1516e+05 power_mw=243.97 period_ns=1 setup_slack_ns=0.022918 hold_slack_ns=0.007236 ...
   SIGNOFF PASS fae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items from its report: setup 22.9 ps at SS from ``u_crossbar.key_q[157]`` to
``u_bank3/upd_key[157]``; IR drop 1.17% on VDD (8.18 mV at ``u_bank5``) and
1.18% on VSS (8.24 mV at ``u_bank0``); worst slew 113.6 ps at SS at a channel
repeater input, and 106.2 ps at TT at ``clock_ts_trunk__3/A``; register clock
pins at most 24.6 ps at TT; port-register skew at most 12.2 ps at SS. The
run wrote the top's figures to ``runs/signoff.csv``.

The clock trunk's buffer inputs (106.2 ps at TT here, 115.9 ps at SS at
``clock_trunk__4/A`` in route-top-7) lie above the specification's 80 ps
clock transition, which no sign-off check judges on those pins; the item is
listed in ``signoff/pending``.

The run's summary (``build/make-signoff/results``):

.. code-block:: text

   PASS  build-fae_bank  (299 s)
   PASS  build-fae_top  (427 s)
   PASS  signoff-fae_bank  (724 s)
   PASS  signoff-fae_top  (3629 s)
   FAIL  flat-timing  (1283 s)
   PASS  flat-timing-fault  (325 s)
   PASS  figures-fae_bank  (51 s)
   PASS  figures-fae_top  (65 s)
   PASS  scan-shift  (279 s)
   PASS  four-state  (7 s)
   PASS  commit-latency  (12 s)
   10 passed, 1 failed

The build steps found both levels built by ``make handoff report-final`` of
the same flow earlier on that build folder, which was empty at the start, and
reran only the Vt-swap, fill, GDS and view stages, whose script had changed.
