Closure trial 2: top ECO sign-off, early partition models, trunk clearance
==========================================================================

Trial runs beside release-run-2, not a fresh clone: in the main build folder
(route-bank-5, route-top-13, eco-bank-4 and eco-top-2 of closure trial 1) and
in a second build folder that starts from copies of them. They are no
sign-off of the design: only a ``make signoff`` from a fresh clone with an
empty build folder is.

eco-top-2, finished
-------------------

eco-top-2 (scripts of commit d45c0a9) had stopped after its closing stage had
resized one driver and added two repeaters. Its reroute of six nets, fill,
outputs and reports were run on from there in a worktree of commit d45c0a9
on the main build folder, by the commands of ``eco.mk``.

- Reroute of the closing stage: 0 markers. The flow's reports: setup +9.5 ps
  at SS, hold +5.8 ps at FF, worst data slew 85.4 ps
  (``channel_repeater_5730918/A``), worst clock slew 69.0 ps, 0 clock pins
  over 80 ps.
- ``signoff run signoff/fae_top_eco.toml``: 28 passed, SIGNOFF FAIL.
  electrical and slack failed only because their pending rows had nothing
  left under them: worst data slew 85.4 ps at SS against 90 ps, setup
  +13.2 ps at SS and hold +5.8 ps at FF with the 10 ps uncertainty (the
  ``exp_ready`` path that failed eco-top-1 at -1.0 ps now passes). routing
  stayed open under its row with one M6 spacing of 0.032 um between
  ``clock_spine_100_1_net`` and ``net35465`` at 265.5 160.7 um (eco-top-1:
  12). DRC, LVS, IR (1.20%), frozen and the rest pass. 37,065 cells placed,
  283 added, 367 resized, 968 nets routed again.
- ``net35465`` comes from round 1 (``load_slew35466``). Its global route was
  moved to M4, but the detailed router took a 2.4 um jog on M6 over the
  spine's stack, outside the guide, 0.032 um from a 0.160 um trunk wire
  where the kit's table asks 0.072 um.

Early partition models (commit 486543a)
---------------------------------------

``flow/views.tcl`` now reads each output's early and late arrival before it
writes the model, shifts each clock-to-output table so that the top's 5%
derates give those arrivals at the views' load, and writes an early library
``*_min.lib`` beside the late one. The top's flow reads them as ``-min`` and
``-max``.

- ``checks/model_inputs.sh`` on route-bank-5's database with the new views:
  PASS at SS and FF; all 732 setup, 732 hold, 396 late and 396 early output
  arcs within 0.001 ps (before: early up to 15.5 ps late at SS, 7.1 ps at
  FF; late up to 2.0 ps early). A first try read the arrivals after
  ``write_timing_model`` and was up to 9.5 ps early (``scan_out[3]``); they
  are now read before it.
- The same on eco-bank-4's database and its new views (the new step
  model-inputs-eco): PASS, every arc within 0.001 ps.
- route-top-13's database read with the new views, func mode: the worst
  hold at FF through a partition's export outputs is +5.7 ps
  (``u_merge0.u_north_buffer.entry[211]``), against +11.5 ps on the late
  arc alone.

Trunk clearance (commit 6d8a30a)
--------------------------------

``scripts/trunk_clearance.tcl`` measures the wires of every net without the
clock rule on M6 and M7 against the trunk wires. On eco-top-2's final
database it finds one wire, ``net35465`` at 0.032 um from
``clock_spine_100_1_net`` at 265.5 160.7 um, the one spacing of sign-off's
routing check; on route-top-13's it finds none.

On a routed database the new rule is not enough alone: it has to come off
the nets again after the route. eco-top-3's first try (commit 6d8a30a)
routed round 1 with it (1,310 new nets, 0 markers, 0 wires short of the
table's spacing), and round 2's hold repair then stopped on the undo journal,
which has no support for a net's rule (ODB-0445). Since commit d282986 the
route takes the rule off its nets once they are routed; the wires stay as
routed.

Flat timing of eco-top-2
------------------------

``checks/flat_timing.sh --revision eco`` on eco-top-2 (worktree of d45c0a9,
main build): func at SS setup +8.9 ps, hold +18.3 ps; at FF hold +2.2 ps
with the 10 ps uncertainty; latest register 586.8 ps and skew 87.0 ps at SS,
412.4 ps and 65.3 ps at FF.

route-top-14
------------

The base top with the early partition models, in a second build folder from
copies of route-bank-5 and route-top-13, the partition's views written by
hand with the views script of commit 486543a (equal to the make stage's),
and the top rebuilt from synthesis with the scripts of commit 486543a, and
of 6d8a30a from its closing stage on (the two differ only in the incremental
route). It ran beside release-run-2 at a low priority, and its detailed
route (4,203 s) is the one that ran beside release-run-2's when that was
killed out of memory.

- Closing stage: before it setup +23.0 ps and hold +7.4 ps on the flow's
  extraction, one data pin over 110 ps (``place23011/A``, 111.4 ps), given a
  repeater. The incremental route stopped twice on a scan enable pin without
  an access point (DRT-1231) and routed on the third attempt with 0 markers
  and 0 wires short of the trunk spacing. The closing route of that commit
  left the trunk clearance rule on its nets; d282986 takes it off.
- The top's views then stopped: an output with arrivals had no clock-to-
  output arc from ``clk`` (``scan_out[106]``, whose arc comes from
  ``ts_clk``). Fixed at commit ed6cf9c; with it the top's views of this
  database write 586 shifted tables on 293 outputs at SS and FF.
- ``scripts/trunk_clearance.tcl`` on the final database: 0 of 38,982 nets.
- ``checks/flat_timing.sh`` (scripts of 6d8a30a): FAIL. Setup +15.4 ps at SS,
  hold +4.6 ps at FF, shift clean, but the latest register reads 600.2 ps at
  SS (``u_bank6/bank_q[0]``, limit 600 ps) and the skew 111.4 ps (from
  ``u_crossbar.g_queue[3].stored[193]``, limit 100 ps); at FF 425.6 ps and
  82.3 ps pass. route-top-13 read 586.2 ps and 86.7 ps.
- ``scripts/clock_trunks.tcl`` gives the cause: the partition clock pins of
  the four east partitions read 363.9 to 369.2 ps at SS (route-top-13: 351.4
  to 355.2 ps), the four west ones 331.7 to 333.9 ps as before. The H-tree's
  nets took 45.9 um of M5 and 261.4 um of M7 (route-top-13: 26.5 and 239.1
  um). The placement differs from route-top-13 from global placement on,
  since the timing views differ by up to 2 ps, and the router took another
  path for the H-tree's east branches. The trees' figures sat 13.8 ps under
  the 600 ps limit on route-top-13, and the partition pins were already up
  to 25.2 ps over the top's 330 ps share (design review R4-1), so a detour
  of the H-tree's wires is enough to miss.

eco-top-3 (not finished)
------------------------

The top ECO with the early partition models and the trunk clearance rule
(scripts of d282986; later commits change nothing that the top ECO runs), on
route-top-13 and eco-bank-4 with its views written again by the new views
script, in a third build folder. Round 1 (hold seen with the early models):
394 cells added and 336 resized (eco-top-2: 253 and 336), 1,310 nets routed
again with 0 markers and 0 wires short of the trunk spacing, the rule then
taken off all 1,310. Round 2: before it setup +11.8 ps, hold +3.9 ps at FF,
12 slew misses; it added 52 cells, resized 28 and left one slew miss, and its
148 nets were routing when the session ended. Its closing stage, fill and
sign-off did not run.

route-top-14 sign-off
---------------------

``signoff run signoff/fae_top.toml`` on route-top-14 (worktree of 6d8a30a):
28 passed, SIGNOFF FAIL on levels and record only. Setup +23.0 ps at SS,
hold +9.0 ps at FF, electrical, routing (0 violations), DRC, LVS and IR
(1.07%) pass; 37,688 cells placed, utilization 76.98%. levels failed because
no sign-off run of the partition had been made in that build folder ("no run
of its own has judged this GDS"), and record because the top's power then
left out the partitions' own (15.3 mW against 248.5 mW recorded). Both come
from the trial's folder, not from the design; a fresh-clone run signs off the
partition first.
