Top route 5: clock band, SLVT trunk and derated partition models
================================================================

Runs route-bank-3 and route-top-9 (flow of commit 362e773, views script of
commit a28f3b2, 8 threads each). route-top-9 reads route-bank-3's views.

Causes found on route-top-8
---------------------------

* Insertion delay. Flat timing put the partition pins at 474 ps at SS where
  the tree stage had read 334 to 338 ps on the global route. The routed
  trunk ran east on M6 in short pieces and dropped to M4 under nearly every
  M7 strap pair (the DEF shows M4 jogs of 2.05 um, one strap pair, about every
  5.3 to 16 um), because each strap reaches the M2 rails through a via stack
  with an M6 pad at every rail, and the 0.160 um rule with double spacing
  found no straight track past them. Its two east steps took 69 and 80 ps
  against 43 ps on the clean north step, with 94 and 116 ps of transition at
  the next inputs.
* Flat timing of the lanes. ``write_timing_model`` leaves the derates out of
  the input setup and hold arcs. For ``upd_bytes[7]`` the model's setup arc
  was -58.5 ps against -39.3 ps from the derated check (flat), and its hold
  arc at FF 78.4 ps against 89.2 ps, so the top read its lanes 19 ps too good
  for setup and 11 ps too good for hold.
* Partition clock transition. ``checks/clock_transition.sh`` found
  ``clock_tap_1_2/A`` at 93.6 ps at SS, at the end of a 98 um root wire with
  no repeater.

Fixes
-----

* A band of 12 rows (3.24 um) without rows on the die's centre line, so that
  the band has no rails and no via stacks, and SLVT root, trunk, H-tree and
  spine repeaters (``flow/fae_top.tcl``, ``flow/floorplan.tcl``).
* The view script rewrites every input's setup and hold arcs of ``clk`` from
  the derated checks of its session (``flow/views.tcl``).
* Partition root wires take a repeater every 60 um, with SLVT root, repeater
  and tap buffers (``flow/cts.tcl``, ``flow/fae_bank.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-8
     - route-top-9
   * - Partition pins at SS, tree stage
     - 334 to 338 ps
     - 281 to 285 ps
   * - Top setup at SS (flow, on the models)
     - +22.9 ps
     - +20.9 ps
   * - Flat setup at SS
     - -0.2 ps
     - +20.0 ps
   * - Top hold at FF (flow)
     - +7.2 ps
     - +7.1 ps
   * - Insertion delay at SS, flat
     - 739.2 ps
     - 619.3 ps (limit 600)
   * - Mean of top / partition registers at SS, flat
     - 716.6 / 682.5 ps
     - 596.7 / 562.0 ps
   * - Skew at SS, flat
     - 86.4 ps
     - 83.6 ps
   * - Worst clock pin of the top (clock transition check, SS)
     - 108.5 ps, ``clock_ts_trunk__3/A``
     - 100.6 ps, ``clock_ts_trunk__3/A`` (the one pin over 80 ps)

Flat setup and the top's own reading now agree within 1 ps. The insertion
delay still misses by 19 ps: the latest register is a spine register
(``u_merge1.u_up_buffer.entry[64]``), and the spine registers lie 35 ps after
the partition registers at SS, because the spine balance sizes each branch
on its gap summed over SS and FF. The one top clock pin over 80 ps is on the
time-sync trunk, which is not in the band and keeps 160 um steps.

route-bank-3 met setup (+16.4 ps at SS) and hold (+5.2 ps at FF) in the flow,
and its root wires pass the clock transition check, but sign-off failed its
electrical check: 17 data pins at 123.2 ps at SS against 120 ps
(``_32515_/C``), which route-bank-2 did not have, and the clock transition
check still reads 80.6 ps at SS on seven subtree buffer inputs
(``clkbuf_4_2_0_u_write_buffer.g_entry[0].gated_clk/A``).

Spine placement by regions
--------------------------

The specification places the crossbar at the spine centre, and route-top-8
has it at the west end (register centroid x = 72 um). Four attempts to hold
the spine units to their stretches with INCLUSIVE regions all failed in
OpenROAD's placers:

* Overlapping regions: global placement converged, detailed placement
  stopped with DPL-0017 (``u_ingress.tokens_q[0]``), since a site belongs to
  one region.
* Non-overlapping regions on the site and row grid, the key builder and the
  hashers as five groups of one region: GPL-0305 (divergence) in the first
  pass.
* One region a unit, with 10 um regions for the hashers: GPL-0305 again.
* One region a unit off the grid, hashers left free: the first pass
  converged, the timing-driven pass ran 9,470 iterations with its overflow
  stuck at 0.61 and was stopped.

route-top-9 was therefore placed without regions, as route-top-8 was. Not
run: flat timing at FF and in shift mode, sign-off of either level's new
database beyond route-bank-3's, the scan shift and design figures of
route-top-9.
