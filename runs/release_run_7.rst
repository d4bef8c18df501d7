Release run 7: an untouched make signoff of the signed-off configuration
========================================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit 7bda920
with an empty build folder, at the pinned thread counts. Commit 7bda920
carries the flow of 0631257 and the top's sign-off configuration of 4584223,
so this run repeats release-run-6 with nothing changed. No file of the clone
changed during the run, apart from ``runs/signoff.csv``, which the sign-off
steps rewrite with their figures. All 37 steps pass, and
``checks/ci_summary.sh`` closes with ``37 passed, 0 failed``.

The run went on in three parts, each started with ``make signoff-steps`` in
the same clone, which runs only the steps that have no result yet:

* From 14:25, until the session ended during the top's ECO build (second ECO
  round). 28 steps had passed and none had failed.
* In the next session, from 20:31, the top's ECO build resumed at its first
  stage without a stamp (the second round's route). While the top ECO
  sign-off and the top ECO hand-off ran, beside a release-bar sign-off of the
  top's base revision in its own output folder (below), the disk filled
  (``No space left on device``). Six steps failed on it: signoff-fae_top-eco
  (after 324 s), handoff-eco-fae_top (its typical and fast views), and
  flat-timing-eco, clock-transition-eco, figures-eco-fae_top and
  scan-shift-eco, which could not write their logs. Build folders of earlier
  runs were removed, which freed 86 GB.
* From 22:11, the six failed steps ran again, with their results and stamps
  removed and no other change. All six passed.

The run shared the machine with the second pass of release-run-6 (two top
sign-off runs) for its first 100 minutes, so its partition build took 5,256 s
against 3,588 s in release-run-6.

Reproduction
------------

Every layout that the run has built equals release-run-6's byte for byte
(``md5sum`` of the databases):

.. list-table::
   :header-rows: 1

   * - Database
     - release-run-6 and release-run-7
   * - ``fae_bank/6_final.odb`` (route-bank-10)
     - equal
   * - ``eco/fae_bank/6_final.odb``
     - equal
   * - ``fae_top/5_2_route.odb``, ``5_3_repair.odb``, ``6_final.odb``
       (route-top-20)
     - equal
   * - ``eco/fae_top/6_final.odb``
     - equal

The GDS files, and the SPEF files in their ``*DATE`` line, differ only in
their time stamps. The top's routed repair took
the same path as in release-run-6: the stage with the kept clock wires stopped
with DRT-0206 after 1,679 s, its rerun with every clock net rerouted took
2,199 s, and one marker reroute 930 s.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - four-state, commit-latency
     - PASS
     - 5, 15
     -
   * - build-fae_bank
     - PASS
     - 5,256
     -
   * - signoff-fae_bank
     - SIGNOFF PASS
     - 889
     - 28 passed; setup +8.2 ps at SS, hold +5.2 ps at FF
   * - figures-fae_bank, floorplan-fae_bank, handoff-base-fae_bank,
       model-inputs, model-inputs-fault
     - PASS
     - 73, 101, 539, 265, 125
     -
   * - build-eco-fae_bank
     - PASS
     - 4,336
     -
   * - signoff-fae_bank-eco
     - SIGNOFF PASS
     - 942
     - 29 passed; setup +18.6 ps at SS, hold +5.0 ps at FF
   * - model-inputs-eco, eco-count-fae_bank, eco-count-fault,
       handoff-eco-fae_bank, eco-floorplan-fae_bank, eco-floorplan-fault,
       figures-eco-fae_bank
     - PASS
     - 321, 29, 26, 510, 100, 117, 71
     -
   * - build-fae_top
     - PASS
     - 9,482
     - detailed route 1,894 s, routed repair as above
   * - figures-fae_top
     - PASS
     - 88
     - 37,989 cells, SLVT 8.93%, hold buffers 3.79%
   * - floorplan-fae_top, handoff-base-fae_top
     - PASS
     - 624, 831
     -
   * - clock-transition
     - PASS
     - 1,351
     - partition 69.5 ps at SS
   * - flat-timing, flat-timing-fault
     - PASS
     - 1,566, 394
     - setup +12.4 ps at SS, hold +5.2 ps at FF, insertion delay 589.8 ps
       and skew 58.6 ps at SS, both modes
   * - clock-transition-fault, scan-shift
     - PASS
     - 26, 501
     -
   * - signoff-fae_top
     - SIGNOFF PASS
     - 4,731
     - 29 passed; setup +15.3 ps at SS, hold +6.1 ps at FF; the figures
       that it wrote to ``runs/signoff.csv`` equal release-run-6's
   * - build-eco-fae_top
     - PASS
     - 3,787
     - resumed part only: second round route 1,878 s, closing route 1,600 s;
       the first part (first round route 4,444 s) ended with the session
   * - eco-count-fae_top, eco-floorplan-fae_top
     - PASS
     - 53, 610
     - 656 of 51,747 instances touched (1.27%: 336 added, 320 resized), 0 of
       1,106 clock nets with other wires
   * - handoff-eco-fae_top
     - PASS
     - 500
     - failed once on the full disk (549 s)
   * - figures-eco-fae_top, scan-shift-eco
     - PASS
     - 72, 469
     - hold buffers 3.88%, SLVT 9.72%; 107 chains; each failed once on the
       full disk (0 s)
   * - clock-transition-eco
     - PASS
     - 1,111
     - 18 sessions, at most 69.6 ps at SS (flat), 62.3 ps at the top; failed
       once on the full disk (0 s)
   * - flat-timing-eco
     - PASS
     - 1,271
     - setup +13.2 ps at SS, hold +5.0 ps at FF, insertion delay 587.7 ps
       and skew 58.3 ps at SS, both modes; failed once on the full disk
       (0 s)
   * - signoff-fae_top-eco
     - SIGNOFF PASS
     - 4,513
     - 30 passed (frozen 4 of 4); setup +17.0 ps at SS, hold +5.2 ps at FF,
       IR drop 1.19%; failed once on the full disk (324 s); the figures that
       it wrote to ``runs/signoff.csv`` equal release-run-6's

Every figure above equals release-run-6's. The failures on the full disk say
nothing of the design: each step failed where it wrote a file, and passed
when it ran again on the same inputs. The disk held the build folders of
earlier runs beside this one, and a top sign-off writes about 8 GB.

Release bars
------------

After the make chain, ``signoff run --release`` ran on each configuration in
the same clone, in its own output folder (``build/signoff-release/NAME``),
on the run's databases. With ``--release`` a run applies the release bars,
fails on any open item, and compares its figures with ``runs/signoff.csv``,
which the run's own sign-off steps had just written. These runs change no
file that a step reads. The top's base run first died on the full disk
(after 1,924 s) and ran again from the start.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time (s)
     - Note
   * - fae_bank
     - SIGNOFF PASS
     - 1,630
     - 29 passed; record 16 of 16
   * - fae_bank_eco
     - SIGNOFF PASS
     - 1,666
     - 30 passed; record 16 of 16
   * - fae_top
     - SIGNOFF PASS
     - 8,470
     - 30 passed; record 17 of 17; at 4 jobs beside the chain's top ECO
       sign-off
   * - fae_top_eco
     - SIGNOFF PASS
     - 5,374
     - 31 passed (frozen 4 of 4); record 17 of 17; at 8 jobs

All four configurations pass the release bars on release-run-7's databases.
