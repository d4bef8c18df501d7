# Geretsried-FAE

Geretsried-FAE is the flow aggregation engine of a telemetry collector chip. It
takes flow records on a 256-bit valid/ready stream, builds four keys per record
(source prefix, destination prefix, destination port with protocol, and the
/16 pair), hashes them into eight banks, and keeps byte and packet counts per
key in two-way tables of 256x128 SRAMs backed by a small CAM. At every
interval end from the time-sync domain the closing table is drained onto a
256-bit export stream while the other copy accumulates. The design is
SystemVerilog, built with our own Yosys and OpenROAD flow for ASAP7 at 1.0 GHz
at SS (0.63 V, 100 C): a top level `fae_top` holding eight placements of one
hardened partition `fae_bank`.

<img src="runs/fae_top_route.png" width="500" alt="fae_top routed">

*`fae_top` routed: eight `fae_bank` partitions in two rows around the 60 um
spine (run route-top-13, a trial in the main build with the scripts of commit
2ed72d7; run record `runs/closure_trial_1.rst`).*

## Status

The design is **not signed off**, and release 1.0 is not declared. The design
is signed off only when one `make signoff` from a clean checkout with an empty
build folder passes every step for both revisions at both levels.

Two such runs have been made, both failed. release-run-1 (commit 74c7471, run
record `runs/release_run_1.rst`) built both levels and both revisions and
failed 5 steps. release-run-2 (commit d45c0a9, `runs/release_run_2.rst`)
signed off the partition in both revisions again, but the top's detailed
route was killed by the out-of-memory killer while a trial's top route ran
beside it, and the run was stopped: it judged nothing of the top. The fixes
since release-run-1 ran as trials (run records `runs/closure_trial_1.rst` and
`runs/closure_trial_2.rst`), in build folders that are not a fresh clone.
Figures name their run.

- Closed in a fresh-clone run: the partition in both revisions. release-run-2
  gives SIGNOFF PASS for route-bank-5 (setup +6.5 ps, hold +4.6 ps) and for
  its ECO (setup +18.0 ps, hold +5.1 ps with the 10 ps uncertainty,
  utilization 52.92% against 53%, 1.46% of the instances touched).
- Closed in release-run-1, at commit 74c7471: flat timing at SS and FF in
  both modes for both revisions, with the insertion delay at 586.2 ps and
  skew 86.7 ps at SS (limits 600 ps and 100 ps); the clock transition check
  on every clock pin of both levels and flat (69.3 ps at SS); design
  figures, floorplan and scan rules, the ECO instance count and the ECO
  floorplan comparison, four-state reset, commit latency and the hand-off of
  both revisions.
- Closed on a trial, open until a fresh-clone run: the top's base sign-off.
  route-top-13 (route-top-12 with the closing stage, which resized three
  BUFx4f wire repeaters; `place28320/A` fell from 132.8 ps to 108.1 ps
  against 120 ps) passes 29 checks of sign-off and failed electrical only on
  a pending row that had nothing left under it, since removed; setup
  +24.6 ps, hold +2.7 ps. Flat timing, clock transition, design figures,
  scan shift and floorplan rules pass on it.
- Closed on a trial for electrical and slack, open for routing: the top ECO.
  eco-top-2 (on route-top-13, with the closing stage after its two rounds and
  a 20 ps hold uncertainty at the 199 `exp_ready` registers) gives in
  sign-off a worst data slew of 85.4 ps against 90 ps, setup +13.2 ps and
  hold +5.8 ps at FF with the 10 ps uncertainty; electrical and slack failed
  only on their pending rows, now removed. Routing keeps one M6 spacing of
  0.032 um, where the kit asks 0.072 um, between a clock spine wire and a
  data net that the router jogged onto M6 outside its M4 global route
  (eco-top-1: 12). Since commit 6d8a30a the incremental routes give their
  new nets a rule that asks that spacing on M6 and M7, and measure their
  wires against the trunk after the route
  (`flow/trunk_clearance.tcl`, and since d282986 the rule comes off the nets
  after the route, since the next round's repair stopped on it). The third
  attempt, eco-top-3, routed its first round with 0 markers and 0 wires short
  of that spacing; its second round, closing stage and sign-off did not end
  in the session (closure trial 2).
- Closed on a trial, open until a fresh-clone run: the partition models'
  clock-to-output arcs. Since commit 486543a each corner has a late library
  and an early one (`*_min.lib`), with the arcs shifted so that the top's
  derates give the partition's own arrivals, and the top's flow reads them
  as `-max` and `-min`. `checks/model_inputs.sh` then passes every input
  and output arc within 0.001 ps at SS and FF, on route-bank-5's database
  and on its ECO's (before: hold from a partition output up to 15.5 ps
  optimistic at SS). Sign-off reads one Liberty a corner for a macro, the
  late one, so its own early reading of those paths stays optimistic by up
  to 17.2 ps at SS; flat timing stands in for it there (pending row
  `partition_model_outputs`, a tool row).
- Open: the base top rebuilt with those models, route-top-14 (trial, scripts
  of 6d8a30a), misses on flat timing at SS: the latest register reads
  600.2 ps against 600 ps and the skew 111.4 ps against 100 ps (route-top-13:
  586.2 ps and 86.7 ps). Its placement differs from global placement on, and
  the H-tree's east branches routed partly on M5, so the four east partition
  pins read 363.9 to 369.2 ps (route-top-13: 351.4 to 355.2 ps). The tree
  has too little margin for a detour of its own wires; the trunk's share
  (design review R4-1) or the H-tree's layers must be held before the next
  fresh-clone run. Its closing stage and final database pass the trunk
  clearance measure (0 nets), and its sign-off passes 28 checks (setup
  +23.0 ps, hold +9.0 ps, routing and DRC clean), failing only levels and
  record, because the trial's folder held no sign-off run of the partition.

Open items are in `signoff/pending`. Figures in the table name their run.

| Target | Specification | Base revision | Run | ECO revision (run in each cell) |
|---|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench, route-bank-5 | same RTL |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench, route-bank-5 | same RTL |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh`, release-run-1 | same RTL |
| Cells as placed | about 200,000 | 316,294: eight partitions of 34,939 (logic 23,323, clock tree 1,416, repair 5,561, hold 4,639) and the top 36,782 (logic 22,355, clock tree 1,824, repair 10,946, hold 1,657). The plan counted synthesized cells only, and repair and hold buffers add 44% in the partition | `checks/design_figures.sh`, route-bank-5, route-top-12 | 319,153: partition 35,261 (release-run-2), top 37,065 (eco-top-2) |
| Partition cells | about 23,000 | 25,167 synthesized with scan ports | signoff size, route-bank-5 | frozen |
| Partition setup at SS, hold at FF | clean | SIGNOFF PASS (+6.5 ps, +4.6 ps) | route-bank-5 | SIGNOFF PASS (+18.0 ps, +5.1 ps with 10 ps uncertainty), eco-bank-4 and release-run-2 |
| Top setup at SS, hold at FF | clean | +24.6 ps, +3.1 ps (sign-off slack passes); route-top-13 +24.6 ps, +2.7 ps | route-top-12, route-top-13 | sign-off setup +13.2 ps, hold +5.8 ps at FF with 10 ps uncertainty (eco-top-2); eco-top-1 missed hold by 1.0 ps at FF on `exp_ready` to `end_sent` |
| Flat timing, SS and FF, both modes | clean | setup +15.4 ps (SS), hold +4.6 ps (FF), shift clean | `checks/flat_timing.sh`, route-top-12 | setup +6.7 ps, hold +2.7 ps with 10 ps uncertainty, shift clean (eco-top-1) |
| Max transition, data | 120 ps (ECO 90 ps) | partition clean (SIGNOFF PASS); top one pin at 132.8 ps (route-top-12), 108.1 ps worst after the closing stage (route-top-13, sign-off electrical clean) | route-bank-5, route-top-12, route-top-13 | partition 85.5 ps, SIGNOFF PASS (eco-bank-4, release-run-2); top 85.4 ps, sign-off electrical clean (eco-top-2; eco-top-1 had one pin at 92.2 ps) |
| Max transition, clock | 80 ps | 66.9 ps partition, 69.3 ps top and flat (SS) | `checks/clock_transition.sh`, route-bank-5, route-top-12 | 67.0 ps partition, 68.9 ps top and flat (eco-bank-1, eco-top-1) |
| Insertion delay, skew | at most 600 ps, 100 ps | 586.2 ps, 86.7 ps at SS (412.0 ps, 65.1 ps at FF) | `checks/flat_timing.sh`, route-top-12 | 585.3 ps, 87.1 ps at SS (411.4 ps, 65.3 ps at FF), eco-top-1 |
| Partition utilization | 53% routed | 52.73% on 159 x 135 um | `checks/design_figures.sh`, route-bank-5 | 52.92%, SIGNOFF PASS (eco-bank-4, release-run-2); eco-bank-1 missed at 53.19% |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | floorplan rules, release-run-1 | frozen, equal to the base's |
| SLVT share | at most 28% per level | 8.59% partition, 8.46% top | `checks/design_figures.sh`, route-bank-5, route-top-12 | 9.05% partition (release-run-2), 9.44% top (eco-top-2) |
| Hold buffers | under 8% of cell area | 6.40% partition, 1.98% top | `checks/design_figures.sh`, route-bank-5, route-top-12 | 6.47% partition (release-run-2), 2.04% top (eco-top-2) |
| Static IR drop | 2% per rail in all | partition 0.37% VDD, 0.36% VSS (its share 0.7%); top 1.19% VDD, 1.20% VSS (its share 1.3%) | route-bank-5, route-top-12 (sign-off ir passes) | partition 0.37%, 0.36%; top 1.20% (eco-top-2, sign-off ir passes) |
| Routing, DRC, LVS | clean | partition and top: routing, DRC and LVS pass in sign-off | route-bank-5, route-top-12 | partition passes (release-run-2); top DRC and LVS pass, routing keeps one M6 spacing at the clock spine (eco-top-2; eco-top-1 had 12) |
| Floorplan and scan rules | all rules | 35 of 35 partition, 37 of 37 top | `checks/floorplan_rules.tcl`, route-bank-5, route-top-12 | 38 of 38 partition (SRAMs, outline, pins equal the base's), top passes |
| Scan shift through every chain | all chains | 12 partition chains, 107 top chains pass (rerun at commit 609992c, since the run's own step timed out) | `checks/scan_shift.sh`, route-bank-5, route-top-12 | not run |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30, 18 of 20 in control; top 29 of 30, 20 of 20; three survivors argued equivalent in doc/verification.rst | signoff mutants | same RTL |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage, release-run-1 | same RTL |
| ECO instances touched | at most 4% per level | | | 555 of 37,888 (1.46%) partition (release-run-2), 650 of 50,540 (1.29%) top (eco-top-2) |

## Release

Release 1.0 is not declared. Neither fresh-clone run (release-run-1 at
74c7471, release-run-2 at d45c0a9) passed every step, so `signoff run
--release` was not run on either. Open items are the top ECO's routing (one
M6 spacing, third attempt on trial), the insertion delay and skew of the
base top rebuilt with the early partition models (route-top-14: 600.2 ps and
111.4 ps at SS on flat timing), and a fresh-clone run of the top at a commit
with the early partition models and the trunk clearance rule. The
next run takes about 5 h 20 min, must be started first in a session, and
must have the machine to itself: a top detailed route takes about 22 GB of
the 47 GB.

## RTL freeze

The RTL is frozen from this commit. Any later RTL change needs a reason from
a report, a review or a failing test. Outlines, from the routed partition at
52.8% utilization:

| Level | Die (um) | Core (um) |
|---|---|---|
| `fae_bank` | 159.0 x 135.0 | 1.08 to 157.92 x 1.08 to 133.92 |
| `fae_top` | 684.0 x 342.0 | 1.08 to 682.88 x 1.08 to 340.74 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` (package and wrappers), `bank/` (partition), `top/` |
| `tb/`, `tests/cases/` | self-checking testbench and its generated inputs |
| `model/` | Python reference model, Murphi models (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `checks/` | the project's own checks (floorplan and scan rules, four-state reset, commit latency, scan shift, flat timing, clock transition, design figures, ECO instance count) and CI steps |
| `eco/` | the ECO revision's scripts on the routed base databases |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and Debian's `rumur` for
`make model`.

## Commands

- Test (CI): `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`
  at both levels, the partition flow through detailed placement, `signoff run
  --early` at both levels, the floorplan rules check, the four-state reset
  simulation, the commit latency check, the scan shift simulation and the
  design figures of the placed partition, each also on a planted fault, and
  closes with a line `N passed, N failed`.
- Flow: `make fae_bank-gds` and `make fae_top-gds` run a level from synthesis
  to GDS (the top after the partition's views, `make fae_bank-views`), with
  the closure stages of Vt swaps (`vt_swap`) and of driver resizing or
  repeaters with an incremental route (`close`) on the routed database before
  fill;
  `make LEVEL-report-final` writes the final reports; `make times` lists
  stage times. `make handoff REVISION=base LEVEL=...` collects GDS, LEF,
  Liberty, netlist, SPEF and SDC of a routed level under
  `build/handoff/REVISION/LEVEL/` (`REVISION=eco` from `build/eco/`, and
  `make handoff-all` for both revisions and levels), without running the flow.
- ECO revision: `make eco LEVEL=fae_bank` and `make eco-views LEVEL=fae_bank`,
  then `make eco LEVEL=fae_top`, repair the routed base databases into
  `build/eco/LEVEL/` (scripts in `eco/`, constraints `constraints/*.eco.*.sdc`);
  `make eco-count LEVEL=...` counts the instances touched against the base, and
  `make eco-floorplan LEVEL=...` compares SRAMs, outline and pins with it.
- Reports: `scripts/sram_inputs.tcl` (hold buffers and slack at the
  partition's SRAM inputs), `scripts/clock_trunks.tcl` (layers of the
  top's clock trunks, clock latency at SS and at each partition pin) and
  `scripts/trunk_clearance.tcl` (wires on M6 and M7 closer to a clock trunk
  wire than the kit's spacing table asks) run in `openroad` on a routed
  database named by their environment variables.
- Pictures: `make clock-image LEVEL=...` draws a level's routed clock tree to
  `build/LEVEL/reports/6_final.clock.png`.
- Sign-off: `make signoff` rebuilds both levels, runs `signoff run` on each,
  the partition first, and the project's own checks (flat timing with its
  planted fault, clock transition, design figures, scan shift, four-state
  reset, commit latency, floorplan and scan rules, and the partition models
  against the routed partition with `checks/model_inputs.sh`), then builds and signs off
  the ECO revision of both levels with the same checks on it (the partition's
  ECO models against its ECO netlist too). The steps run
  side by side where none reads another's results, at most four at a time
  (`SIGNOFF_PARALLEL`), each at its pinned thread count; the summary in
  `build/make-signoff/results` lists every step with its verdict and time.
  It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record` the
  sign-off runs write their figures to `runs/signoff.csv`, after a change that
  moves them.
- Models: `make model` (outside CI, needs `rumur`).
