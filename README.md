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

That run was made once, as release-run-1: a fresh clone of commit 74c7471 with
an empty build folder, about 5 h (run record `runs/release_run_1.rst`). It
built route-bank-5, route-top-12, eco-bank-1 and eco-top-1 and failed 5
steps. The fixes since then ran as trials in the main build folder (run record
`runs/closure_trial_1.rst`), not yet from a fresh clone. Figures name their
run: release-run-1's runs, or the trials route-top-13, eco-bank-4 and
eco-top-2.

- Closed in release-run-1: the partition is SIGNOFF PASS in the base
  (route-bank-5). Flat timing passes at SS and FF in both modes for both
  revisions, with the insertion delay at 586.2 ps and skew 86.7 ps at SS
  (limits 600 ps and 100 ps), and the clock transition check passes every
  clock pin of both levels and flat (69.3 ps at SS). Design figures, floorplan
  and scan rules, the ECO instance count and the ECO floorplan comparison,
  four-state reset, commit latency and the hand-off of both revisions pass.
- Closed on a trial, open until a fresh-clone run: the top's data transition
  in the base. A new closing stage (`flow/close.tcl`, after the Vt swaps)
  resizes the drivers of data pins over a target on the extracted wires, or
  adds a repeater, and routes only their nets again
  (`flow/route_incremental.tcl`). On route-top-13 it resized three BUFx4f wire
  repeaters, and `place28320/A` fell from 132.8 ps to 108.1 ps (limit 120 ps),
  the fourth attempt after routed slew margins of 10% and 20% and the SLVT
  twin. Sign-off of route-top-13 passes 29 checks and failed electrical only
  on the pending row that had nothing left under it, now removed; setup
  +24.6 ps, hold +2.7 ps. Flat timing, clock transition, design figures,
  scan shift (12 and 107 chains) and floorplan rules pass on it.
- Closed on a trial, open until a fresh-clone run: the partition ECO's
  utilization. eco-bank-4 (5% slew margin, SLVT drivers first, the third
  attempt) is SIGNOFF PASS at 52.92% against 53%, setup +18.0 ps, hold +5.1
  ps with the 10 ps uncertainty; eco-bank-1 of release-run-1 was 53.19%.
- Open: the top ECO. eco-top-1 (release-run-1) fails sign-off on one data
  pin at 92.2 ps against 90 ps, one hold path from `exp_ready` at -1.0 ps at
  FF, and 12 M6 spacings between the clock spine and two rerouted data nets.
  The causes found: the repair's buffering plans on estimated wires, which
  read long M4 wires faster than extraction; sign-off counts the port
  budgets from a reference register that it picks with one corner loaded
  (6.8 ps later at FF than the flow's); and the router does not keep the
  kit's 0.072 um wide-wire spacing to the 0.160 um trunk wires when it routes
  next to them on a routed database, nor does its own check see it. The
  second attempt, eco-top-2, has the closing stage after the last round, a
  20 ps hold uncertainty at the 199 `exp_ready` registers and new routes
  kept off M6 and M7. Its two rounds routed with 0 markers, and its closing
  stage resized one driver and added two repeaters for the three pins over
  85.5 ps (worst 97.3 ps); its reroute, fill and sign-off did not finish in
  the session, so it has no sign-off figure.
- Open: `checks/model_inputs.sh` times the partition's models against its
  routed netlist. The setup and hold arcs of all 366 inputs match within
  0.001 ps, but the clock-to-output arcs carry the late arrival only, so hold
  from a partition output reads up to 15.5 ps (SS) and 7.1 ps (FF)
  optimistic on the model. Flat timing, which passes, holds the true figures.

Open items are in `signoff/pending`. Figures in the table name their run.

| Target | Specification | Base revision | Run | ECO revision (eco-bank-1, eco-top-1) |
|---|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench, route-bank-5 | same RTL |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench, route-bank-5 | same RTL |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh`, release-run-1 | same RTL |
| Cells as placed | about 200,000 | 316,294: eight partitions of 34,939 (logic 23,323, clock tree 1,416, repair 5,561, hold 4,639) and the top 36,782 (logic 22,355, clock tree 1,824, repair 10,946, hold 1,657). The plan counted synthesized cells only, and repair and hold buffers add 44% in the partition | `checks/design_figures.sh`, route-bank-5, route-top-12 | 323,001: partition 35,721, top 37,233 |
| Partition cells | about 23,000 | 25,167 synthesized with scan ports | signoff size, route-bank-5 | frozen |
| Partition setup at SS, hold at FF | clean | SIGNOFF PASS (+6.5 ps, +4.6 ps) | route-bank-5 | SIGNOFF PASS (+18.0 ps, +5.1 ps with 10 ps uncertainty) |
| Top setup at SS, hold at FF | clean | +24.6 ps, +3.1 ps (sign-off slack passes); route-top-13 +24.6 ps, +2.7 ps | route-top-12, route-top-13 | sign-off setup +6.7 ps, hold -1.0 ps at FF on one port path (`exp_ready` to `end_sent`), eco-top-1 |
| Flat timing, SS and FF, both modes | clean | setup +15.4 ps (SS), hold +4.6 ps (FF), shift clean | `checks/flat_timing.sh`, route-top-12 | setup +6.7 ps, hold +2.7 ps with 10 ps uncertainty, shift clean |
| Max transition, data | 120 ps (ECO 90 ps) | partition clean (SIGNOFF PASS); top one pin at 132.8 ps (route-top-12), 108.1 ps worst after the closing stage (route-top-13, sign-off electrical clean) | route-bank-5, route-top-12, route-top-13 | partition 81.0 ps (eco-bank-1), 85.5 ps (eco-bank-4), SIGNOFF PASS; top one pin at 92.2 ps (sign-off FAIL, eco-top-1) |
| Max transition, clock | 80 ps | 66.9 ps partition, 69.3 ps top and flat (SS) | `checks/clock_transition.sh`, route-bank-5, route-top-12 | 67.0 ps partition, 68.9 ps top and flat |
| Insertion delay, skew | at most 600 ps, 100 ps | 586.2 ps, 86.7 ps at SS (412.0 ps, 65.1 ps at FF) | `checks/flat_timing.sh`, route-top-12 | 585.3 ps, 87.1 ps at SS (411.4 ps, 65.3 ps at FF) |
| Partition utilization | 53% routed | 52.73% on 159 x 135 um | `checks/design_figures.sh`, route-bank-5 | 53.19% (miss, eco-bank-1); 52.92% SIGNOFF PASS on trial eco-bank-4 |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | floorplan rules, release-run-1 | frozen, equal to the base's |
| SLVT share | at most 28% per level | 8.59% partition, 8.46% top | `checks/design_figures.sh`, route-bank-5, route-top-12 | 8.46% partition, 8.48% top |
| Hold buffers | under 8% of cell area | 6.40% partition, 1.98% top | `checks/design_figures.sh`, route-bank-5, route-top-12 | 6.43% partition, 1.96% top |
| Static IR drop | 2% per rail in all | partition 0.37% VDD, 0.36% VSS (its share 0.7%); top 1.19% VDD, 1.20% VSS (its share 1.3%) | route-bank-5, route-top-12 (sign-off ir passes) | partition 0.37%, 0.36%; top 1.19% VDD, 1.20% VSS (sign-off ir passes) |
| Routing, DRC, LVS | clean | partition and top: routing, DRC and LVS pass in sign-off | route-bank-5, route-top-12 | partition passes; top DRC and LVS pass, routing fails (12 M6 spacings at the clock spine) |
| Floorplan and scan rules | all rules | 35 of 35 partition, 37 of 37 top | `checks/floorplan_rules.tcl`, route-bank-5, route-top-12 | 38 of 38 partition (SRAMs, outline, pins equal the base's), top passes |
| Scan shift through every chain | all chains | 12 partition chains, 107 top chains pass (rerun at commit 609992c, since the run's own step timed out) | `checks/scan_shift.sh`, route-bank-5, route-top-12 | not run |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30, 18 of 20 in control; top 29 of 30, 20 of 20; three survivors argued equivalent in doc/verification.rst | signoff mutants | same RTL |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage, release-run-1 | same RTL |
| ECO instances touched | at most 4% per level | | | 899 of 37,888 (2.37%) partition, 465 of 50,540 (0.92%) top |

## Release

Release 1.0 is not declared. release-run-1 (commit 74c7471) is the only
`make signoff` from a fresh clone with an empty build folder so far. It did
not pass every step, so `signoff run --release` was not run on it. Before a
second such run (about 5 h 20 min, to be started first in a session): the top
ECO's second attempt (eco-top-2) must reach sign-off, and the partition
models' clock-to-output arcs stay open.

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
