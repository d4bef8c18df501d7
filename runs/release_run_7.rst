Release run 7: an untouched make signoff of the signed-off configuration
========================================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit 7bda920
with an empty build folder, at the pinned thread counts, from 14:25. Commit
7bda920 carries the flow of 0631257 and the top's sign-off configuration of
4584223, so this run repeats release-run-6 with nothing changed while it runs.
Its purpose is the clean pass that release-run-6 could not give, since the
top's sign-off configuration changed during that run.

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

The GDS files differ only in their time stamps. The top's routed repair took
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
   * - build-eco-fae_top and the steps after it
     - running
     -
     - in its second ECO round at 19:50

At 19:50, 28 of 37 steps had passed and none had failed. The top ECO build,
its sign-off and the top ECO checks had not finished when this record was
written. By release-run-6's times the top ECO sign-off ends about 3.5 h after
the top base build, so the run must go on in its clone in a later session
(``make signoff-steps`` there starts the interrupted step again, and its
stages rerun only where their stamps are missing).
