Closure trial 1: closing stage and second ECO attempt
=====================================================

Trial runs in the main build folder, not a fresh clone, on the databases of
release-run-1 (route-bank-5 and route-top-12), with the scripts of commits
2ed72d7 and c4a7e9e. They are no sign-off of the design: only a ``make
signoff`` from a fresh clone with an empty build folder is.

route-top-13
------------

route-top-12 with the new closing stage (``flow/close.tcl``, checkpoint
``5_5_close``) after the Vt swaps. Three data pins were over the 110 ps
target on the extracted wires; their BUFx4f wire repeaters were resized and
six nets routed again (``flow/route_incremental.tcl``; the first attempt
stopped on two scan enable pins without an access point, DRT-1231, and the
second, with that net unrouted too, ended with 0 markers after 663 s).

=================  ============  ==========  ==========================
Pin                Driver        Before, ps  After the reroute, ps (SS)
=================  ============  ==========  ==========================
place28320/A       BUFx4f to 10  132.8       108.1
place25433/A       BUFx4f to 5   117.5       108.3
place28307/A       BUFx4f to 5   110.4       104.8
=================  ============  ==========  ==========================

- ``signoff run signoff/fae_top.toml``: 29 passed, failed electrical only
  because the pending row fae_top:electrical had nothing left under it
  ("nothing fails under the pending row ... remove the row"); the row was
  removed at commit 993cc56. Sign-off setup +24.6 ps, hold +2.7 ps.
- ``checks/flat_timing.sh``: PASS in both modes at SS and FF, setup +15.4 ps,
  hold +4.6 ps at FF, insertion delay 586.2 ps and skew 86.7 ps at SS.
- ``checks/clock_transition.sh``: PASS, 18 sessions, worst 69.3 ps (SS).
- ``checks/design_figures.sh fae_top``: PASS, 36,782 cells, SLVT 8.46%,
  hold buffers 1.98%.
- ``checks/scan_shift.sh``: 12 partition and 107 top chains shift.
- ``checks/floorplan_rules.tcl`` on the top: 37 checked, 0 failed.

Partition
---------

- route-bank-5 signed off again in this build folder: SIGNOFF PASS (29
  passed), setup +6.5 ps, hold +4.6 ps. Its closing stage passes the database
  through (worst data slew 100.7 ps against 120 ps).
- eco-bank-4: the ECO of eco-bank-3's settings rebuilt with the new route
  script. Its rounds reproduce eco-bank-3 (setup +19.7 ps, hold +5.0 ps,
  worst data slew 85.5 ps on the flow's extraction). SIGNOFF PASS (30
  passed), setup +18.0 ps, hold +5.1 ps with 10 ps uncertainty, utilization
  52.92% against 53% (``checks/design_figures.sh --revision eco``, PASS).

eco-top-2 (not finished)
------------------------

The top ECO on route-top-13 with eco-bank-4's views, the 20 ps hold
uncertainty at the 199 registers that ``exp_ready`` reaches, and the new
routes kept off the trunk layers M6 and M7 (122 global routes moved in round
1, 9 in round 2; both rounds routed with 0 markers). Round 1 added 253 cells
and resized 336, round 2 added 28 and resized 30; one data pin stayed over
the repair's slew target after each round. The closing stage stopped on its
first repeater (insert_buffer appends a number to the name it is given),
fixed at commit c4a7e9e. Run again with that fix (by hand, the same
commands as eco.mk), it found three data pins over 85.5 ps on round 2's
extracted wires (setup +9.5 ps, hold +5.8 ps at that point): it added a
BUFx12f repeater at the midpoint of the 83.0 um wire to ``place22999/A``
(92.8 ps) and of the 83.8 um wire to ``output30782/A`` (97.3 ps), and resized
``wire8174`` from BUFx6f to BUFx12 (``channel_repeater_5730918/A`` 93.2 to
85.4 ps). Its reroute, fill, reports and sign-off did not finish in the
session, so the top ECO's three sign-off misses of eco-top-1 have no new
figure.
