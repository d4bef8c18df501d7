Release run 4: make signoff from a fresh clone with the release bars, lost on the top's route
=============================================================================================

``make signoff SIGNOFF_RECORD=--release`` in a fresh clone of commit ca243b9
with an empty build folder, at the pinned thread counts (8 per level, 4 for
the ECO rounds), at most four steps side by side, from 04:50 to 07:02. With
``--release`` each sign-off run applies the release bars and compares its
figures with ``runs/signoff.csv``, which holds release-run-3's. Its summary
line: ``18 passed, 18 failed``. Every partition step passed; the top's
detailed route left one marker, and every step that reads the top failed
with it.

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
     - 2,770
     - ``6_final.odb``, ``5_1_grt.odb`` and the timing views byte for byte
       equal to release-run-3's (route-bank-5 again)
   * - signoff-fae_bank (``--release``)
     - SIGNOFF PASS
     - 616
     - 29 passed; record 16 of 16 figures equal to release-run-3's (setup
       +6.5 ps, hold +4.6 ps)
   * - figures-fae_bank, floorplan-fae_bank, handoff-base-fae_bank
     - PASS
     - 38, 59, 409
     -
   * - model-inputs, model-inputs-fault, model-inputs-eco
     - PASS
     - 172, 80, 255
     -
   * - four-state, commit-latency
     - PASS
     - 6, 13
     - commit latency at most 12 cycles
   * - build-eco-fae_bank
     - PASS
     - 2,297
     - eco-bank-4 again
   * - signoff-fae_bank-eco (``--release``)
     - SIGNOFF PASS
     - 650
     - 30 passed; record 16 of 16 equal to release-run-3's (setup +18.0 ps,
       hold +5.1 ps with the 10 ps uncertainty)
   * - eco-count-fae_bank, eco-count-fault, eco-floorplan-fae_bank,
       eco-floorplan-fault, figures-eco-fae_bank, handoff-eco-fae_bank
     - PASS
     - 16, 20, 65, 66, 45, 390
     -

Top, both revisions
-------------------

build-fae_top failed after 3,345 s in its detailed route: ``detailed route
left 1 markers``, an M3 metal spacing between VSS and ``net29571`` at
(84.78, 172.82) um, and one of the 20 clock nets (``clock_htree_00_1_net``)
rerouted by the route of the other nets (0 of 20 in release-run-3). The
stage stops on any marker, so no top database was written, and the 16 steps
that read one failed with it: figures-fae_top, floorplan-fae_top,
handoff-base-fae_top, flat-timing, flat-timing-fault, clock-transition,
clock-transition-fault, scan-shift, signoff-fae_top (6 passed, the rest
without ``files.odb``), build-eco-fae_top, eco-count-fae_top,
handoff-eco-fae_top, flat-timing-eco, clock-transition-eco,
figures-eco-fae_top, eco-floorplan-fae_top and signoff-fae_top-eco.
build-eco-fae_top ran the base's detailed route again from the same global
route database and left the same marker on the same net, so the detailed
route repeats from one global route.

Where the two runs parted, read from the stage databases of release-run-3
and release-run-4:

- ``3_place.odb`` and ``4_1_cts_tree.odb``: equal byte for byte.
- ``4_cts.odb``: 6 bytes differ. A dump of every instance (master,
  location, orientation, status) and net shows only orientations:
  ``clock_ts_trunk__1`` MY in release-run-3 and R0 in release-run-4,
  ``clock_ts_trunk__2`` the other way round. The tree repair stage ends
  with the mirroring pass (``optimize_mirroring``, 7,673 instances
  mirrored), and two more runs of that stage from the same tree database
  (a trial at the same thread count, with other environments) gave two
  further results, one of them with the hold buffer ``hold33703`` left
  unmirrored (MY in both release runs). The pass breaks ties in an order that changes from one process to
  the next; the placement stage's pass, run five times, gave one database.
- ``5_1_grt`` from the two tree databases: M6 7.80% and 7.69% used, total
  wire 682,300 um and 682,256 um, 794 and 788 repair buffers; both with 0
  overflow.

Fix, commit 11e21ec: the top's tree stage leaves out the mirroring pass
(``cts_mirroring 0`` in its settings), and six runs of the stage, in
different environments, gave one database. The partition keeps the pass,
whose databases have been equal in release-run-2, -3 and -4. The top's
route from that database is route-top-16 (runs table).
