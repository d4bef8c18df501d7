Top power grid, slews and hold margins
======================================

Three routed tops on the views of the signed-off partition, each ``make
fae_top-gds`` at 12 threads from the power grid on:

* route-top-4: route-top-3 with one 1.8 um M8 and M9 strap a rail every 16 um,
  the kit's hold delay cells freed for hold repair, a 30% slew margin in the
  routed repair, and a 22 ps hold uncertainty at the registers of the record
  and ``exp_ready`` inputs. Its flow was an intermediate state and was not
  committed.
* route-top-5, on the flow of commit 99525f7: route-top-4 with the delay cells
  barred again, the 30% slew margin moved to the global-route repair, and
  BUFx2 and BUFx3 barred from the routed slew repair.
* route-top-6, on the flow of commit 6191f12: route-top-5 with M7 straps every
  5.344 um on the partitions' middle lines, a mesh of one 1.9 um M8 and M9
  strap a rail every 9.6 um, and the ``exp_ready`` registers out of the wider
  hold margin.

IR drop
-------

Sign-off ir on route-top-4 (``signoff run --only power,ir``) read 2.05% on
VDD and 2.11% on VSS against 1.3%, from 3.30% and 3.59% on route-top-3. The
drop map showed the cells in the channels at 2 to 10 mV, and the worst points
at the middle of the partitions. Sign-off draws each partition's current at
the middle of each of its M6 supply pins (the current map of the EM report
shows each pin's current flowing along the pin towards the partition's middle
line), so each partition's 41 mA enters the grid on that one line, and the
drop followed the distance from that line to the nearest bump column: 8.2 mV
at ``u_bank4`` (1 um from a VDD bump column), 12.3 mV at ``u_bank5`` (20 um).

To compare grids without a new run, the grid of route-top-4's routed
database was rebuilt with other straps (``pdngen -ripup`` and the grid
definition of ``flow/pdn.tcl``, signal wires kept, not a layout to sign off)
and sign-off ir was run on each copy:

.. list-table::
   :header-rows: 1

   * - M7 straps a rail
     - M8 and M9 straps a rail
     - VDD
     - VSS
   * - 0.544 um every 10.8 um (route-top-4)
     - 1.8 um every 16 um
     - 2.05%
     - 2.11%
   * - 0.544 um every 10.688 um, on the middle lines
     - 1.8 um every 16 um
     - 1.76%
     - 1.78%
   * - 0.544 um every 5.344 um, on the middle lines
     - 1.8 um every 16 um
     - 1.64%
     - 1.66%
   * - 0.544 um every 10.688 um, on the middle lines
     - 1.9 um every 9.6 um
     - 1.27%
     - 1.26%
   * - 0.544 um every 5.344 um, on the middle lines
     - 1.9 um every 9.6 um
     - 1.17%
     - 1.18%

The first row repeats route-top-4's own figure, so the rebuilt copies match
the flow's grid. route-top-6 takes the last row. The M8 and M9 straps stay
under the kit's 2 um maximum width (M8.W.5 and M9.W.5).

Slews and setup
---------------

route-top-4's 30% margin in the routed repair inserted 677 buffers in 522
nets, mostly BUFx2. The nets that the repair splits carry no parasitics until
the whole reroute, so the repair and the setup repair after it judged them
with none; after the reroute the flow's report read -51.0 ps at SS (lanes into
``u_bank3``, two BUFx2 repeaters of 60 ps each on one lane) and 35 slew pins.
route-top-5 moved the wider margin to the global-route repair, whose new nets
are estimated from their global routes, and barred BUFx2 and BUFx3 from the
routed slew repair: 0 slew pins at SS in the flow's report, lanes at -8.7 ps.
Its worst setup, -32.2 ps, was on ``exp_ready`` into the export registers,
where two hold buffers from the wider hold margin sat on a 550 ps budget
through a fan-out of 256; route-top-6 takes ``exp_ready`` out of that margin.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (``checks/design_figures.sh``)
     - Share of cell area
   * - route-top-2
     - 8,581 BUFx2
     - 9.52%
   * - route-top-3
     - 9,415 BUFx2
     - 10.51%
   * - route-top-4 (delay cells freed, wider port margin)
     - 7,408, mostly HB4xp67
     - 11.25%
   * - route-top-5 (wider port margin, 30% slew margin at global route)
     - 11,756 BUFx2
     - 12.60%

With the delay cells freed the repair took HB4xp67 (about 36 ps at FF, 116
ps at SS) in place of two or three BUFx2, so the count fell and the area did
not. The hold repair mends paths between neighbouring flops under different
clock gates: in route-top-3 a typical scan path from ``u_crossbar.g_queue[2]``
to ``g_queue[3]`` had 100 ps of clock tree below the common spine buffer on
each side (delay chain, clock gate, three buffer levels), and the 5% early
and late derates on those two branches leave 10 to 15 ps to mend on each of
some 6,500 endpoints. A tree that shares the delay chains of the gates under
one spine tap would shorten the uncommon branches; that is not tried yet.

route-top-6
-----------

The whole sign-off run of route-top-6 (``signoff run signoff/fae_top.toml -j
12 --record``, 2,724 s) passed 27 checks, ir, DRC, LVS and levels among them,
and failed slack and electrical:

.. code-block:: text

   PASS  ir           drop 1.17% on VDD (8.18 mV), 1.18% on VSS (8.25 mV), at most 1.3%
   PASS  drc          3 of 3 items passed, 2724 s
   FAIL  electrical   slew/func/SS: 1 pins over; worst clock_spine_1_1/A 0.1352 ns (at most 0.12)
   FAIL  slack        setup/func/SS: -0.01189 ns, u_crossbar.upd_valid[1]$_SDFF_PP0_/QN to u_bank7/upd_valid[2]; 4 of 19035 endpoints miss
   figures: ... setup_slack_ns=-0.01189 hold_slack_ns=0.002571 ... power_mw=244.17
   SIGNOFF FAIL fae_top (not signed off): 27 passed; failed: slack, electrical

The run wrote its figures to ``runs/signoff.csv``; they are not kept there,
since the file holds signed-off figures only.

The one slew pin is the input of the spine root's east branch (131 um,
40 fF): 106 ps in route-top-5 and 135 ps here, where the M7 straps every
5.344 um leave the 0.160 um clock rule fewer M7 tracks. The same branch makes
the top registers late on flat timing (``checks/flat_timing.sh``):

.. code-block:: text

   FAIL  setup func slow  WNS -22.8 ps TNS -107.8 ps, 12 endpoints failing
   FAIL  hold func slow  WNS -7.7 ps TNS -7.7 ps, 1 endpoints failing
   FAIL  insertion_delay func slow  764.5 ps at u_merge0.u_up_buffer.entry[156]$_DFF_P_/CLK, limit 600.0 ps
   FAIL  skew func slow  113.9 ps, limit 100.0 ps
   FAIL  hold func fast  WNS -16.9 ps TNS -43.8 ps, 4 endpoints failing

The record inputs, under the wider hold margin, now meet hold on flat timing
(+0.4 ps at the worst skid register); the four FF misses are on the export
registers that ``exp_ready`` feeds. Hold buffers are 12.79% of cell area
(11,967 buffers).

A probe on route-top-6's database (no layout written) swapped 46 cells on the
paths under 5 ps of setup to their SLVT twins, which keep the footprint and
the pins: setup at SS read +8.6 ps and hold at FF stayed at +2.6 ps. An SLVT
spine root took the slew pin only from 135 to 132 ps. So the setup misses can
close by a Vt-swap ECO stage on the routed database, while the slew pin needs
a repeater on the spine root's east branch or the 10.688 um M7 pitch, whose
rebuilt grid read 1.27% of drop.
