Release run 2: second ``make signoff`` from a fresh clone (failed, stopped)
==========================================================================

A fresh clone of commit d45c0a9 with an empty build folder, ``make signoff
SIGNOFF_RECORD=--record``, started at 14:42. It failed: the top's detailed
route (``5_2_route``) was killed by the kernel's out-of-memory killer at
22.3 GB after 1,412 s, while a trial's top detailed route (route-top-14 of
closure trial 2) ran beside it on the same 47 GB machine. Every step that
reads the base top then failed on its missing files, and the run was stopped
by hand at 18:10, during the top ECO's build, which had started to build the
base top again. Its ECO sign-off could not have ended within the session,
and its inputs and scripts equal eco-top-2's, whose sign-off is in closure
trial 2. Nothing of the top is judged by this run.

A top detailed route takes about 22 GB. ``make signoff`` never runs two at
once (the top ECO's incremental routes take about 7 GB), but a trial beside
it must not run a third.

Steps that ran
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Note
   * - build-fae_bank
     - PASS
     - 3,942
     - route-bank-5 again
   * - signoff-fae_bank
     - SIGNOFF PASS
     - 1,170
     - 28 passed; setup +6.5 ps, hold +4.6 ps; figures equal
       ``runs/signoff.csv``
   * - build-eco-fae_bank, signoff-fae_bank-eco
     - PASS, SIGNOFF PASS
     - 3,890, 982
     - 29 passed; setup +18.0 ps, hold +5.1 ps with 10 ps uncertainty;
       cell area 5,319.7 um2, as eco-bank-4
   * - figures-fae_bank, figures-eco-fae_bank
     - PASS, PASS
     - 91, 54
     - ECO utilization 52.92% (limit 53%), SLVT 9.05%, hold buffers 6.47%
   * - eco-count-fae_bank, eco-count-fault
     - PASS, PASS
     - 22, 28
     - 555 of 37,888 instances touched (1.46%): 322 added, 233 resized
   * - floorplan-fae_bank, eco-floorplan-fae_bank, eco-floorplan-fault
     - PASS
     - 150, 109, 85
     -
   * - handoff-base-fae_bank, handoff-eco-fae_bank
     - PASS, PASS
     - 716, 442
     -
   * - four-state, commit-latency
     - PASS, PASS
     - 7, 21
     -
   * - model-inputs, model-inputs-fault
     - FAIL, PASS
     - 348, 155
     - the models' clock-to-output arcs (output_early +15.5 ps at SS,
       output_late -2.0 ps): the views of commit d45c0a9, mended at 486543a
   * - build-fae_top
     - FAIL
     - 3,988
     - detailed route killed (out of memory, see above)
   * - handoff-base-fae_top, figures-fae_top, floorplan-fae_top,
       flat-timing, flat-timing-fault, clock-transition,
       clock-transition-fault, scan-shift, signoff-fae_top
     - FAIL
     - 0 to 512
     - no top database
   * - build-eco-fae_top and the steps after it
     - not run to an end
     -
     - stopped by hand

The partition's sign-off figures are as committed; its ECO's replace
eco-bank-1's in ``runs/signoff.csv``. The run's own copy of that file also
lost the top's figures to the failed top sign-off, and is not taken.
