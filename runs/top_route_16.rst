Top routes 16 and 17: the tree stage's mirroring, repeatable
=============================================================

Both runs are the top alone, in the working build folder, from the partition
that release-run-4 built (byte for byte release-run-3's route-bank-5), at
8 threads, after release-run-4 lost the top (run record release_run_4).

route-top-16 (commit 11e21ec: the top's tree stage without the mirroring pass)
--------------------------------------------------------------------------------

The tree repair stage gave one database in six runs (three side by side,
one with 3 kB more of environment, one with an empty environment, and the
make run); the global route gave one database in two runs with different
environments. Detailed route: 0 markers, 0 of 20 clock nets rerouted.

- ``signoff run signoff/fae_top.toml``: SIGNOFF PASS, 29 passed (setup
  +20.0 ps at SS, hold +7.3 ps at FF, cell area 6,222.0 um2, wire
  616,498 um, IR and DRC pass). Its ``--record`` figures were not kept,
  since the flow changed again after it.
- ``checks/design_figures.sh fae_top``: 38,633 cells (logic 22,356, tree
  1,828, repair 10,880, hold 3,569), SLVT 8.20%, hold buffers 4.18%.
- Floorplan and scan rules 37 of 37; scan shift through 107 chains.
- ``checks/flat_timing.sh``: clean in both modes at SS and FF (setup +15.4
  ps, hold +4.6 ps at FF), insertion delay 594.5 ps and skew 80.6 ps at SS
  (418.7 ps and 52.1 ps at FF). The partition pins read 345.9 to 364.5 ps
  at SS, 12 to 16 ps later than release-run-3's 333.7 to 349.6 ps.
- ``checks/clock_transition.sh``: **fails** at the top and flat: 83.3 ps at
  SS (81.7 ps TT, 82.4 ps FF) at ``clock_trunk__3/A``, against 80 ps; every
  other clock pin passes, and the partition is unchanged (66.9 ps).

The mirroring pass had flipped the trunk's and H-tree's repeaters
(``clock_trunk__1``, ``clock_htree_00_1``, ``clock_htree_0_2`` and others)
so that their pins face their nets; without it the first trunk step and
the H-tree are longer, which costs the trunk's slew and 12 to 16 ps at the
partition pins. So the stage needs the mirroring of the tree's own cells,
by a rule that repeats.

route-top-17 (trial): the tree's own cells mirrored by a rule of the flow
-------------------------------------------------------------------------

``flow/cts_repair.tcl`` ``mirror_clock_cells``: each ``clock_*`` cell, in
name order, takes the mirror about its vertical axis where that shortens
the half-perimeter of its nets, and keeps its orientation on a tie. It
mirrors 61 of the 104 tree cells, and 97 of the 104 end in the orientation
that the mirroring pass gave them in release-run-3 (the trunk's, the
time-sync trunk's and the H-tree's roots among them; the four H-tree leaf
buffers and two others differ). Three runs in different environments gave
one tree database.

Result: the tree stage repeated (the make run gave the same database as
the two trials), the global route had 0 overflow (setup -34.1 ps and hold
+3.0 ps after its repair, on estimated parasitics), and the detailed route
0 markers with 0 of 20 clock nets rerouted. The routed repair stage, which
destroys every signal wire and routes again, then **failed** after 1,375 s
with one marker: an M3 spacing between VSS and ``net29571`` at (84.78,
172.82) um, the same marker, net and place as in release-run-4's detailed
route. ``net29571`` is a scan-enable buffer's net (``place29571``,
BUFx10) to four scan flops on both sides of the clock band, and the marker
lies just north of the band's edge (169.38 to 172.62 um), beside the
H-tree's first leaf buffer ``clock_htree_00_1``. release-run-3 and
route-top-16 routed the same net clean. No database past the detailed
route was written, so no sign-off or own check ran on route-top-17; the
run stopped there at the end of the session.

Next: a stage that stops on one marker at a place that two routes of
different databases share needs a repair of its own, not another try at
the tree: the routed stages should take the nets of a marker out, route
them again incrementally (as the ECO's route does) before they give up,
and the clock band's edge should keep scan-enable wires off the M3 track
beside the VSS rail there.
