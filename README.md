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
spine (route-top-15, built by release-run-3 from a fresh clone of commit
4598e22; run record `runs/release_run_3.rst`).*

## Status

The design is **not signed off**, and release 1.0 is not declared. The design
is signed off only when one `make signoff` from a clean checkout with an empty
build folder passes every step for both revisions at both levels.

- release-run-3 (a fresh clone of commit 4598e22, run record
  `runs/release_run_3.rst`) passed 35 of 36 steps and failed only the top
  ECO's sign-off, on a pending row that it had emptied; on its databases,
  at commit 958b635, `signoff run --release` gives SIGNOFF PASS for all four
  configurations. The table's figures are that run's unless a cell names
  another.
- release-run-4 (a fresh clone of commit ca243b9 with the release bars, run
  record `runs/release_run_4.rst`) passed 18 steps and failed 18. The
  partition repeated byte for byte and signed off in both revisions with
  every recorded figure equal to release-run-3's. The top did not repeat:
  its tree repair stage's mirroring pass breaks ties in an order that
  changes from one process to the next, flipped two time-sync trunk
  repeaters the other way, and the detailed route then left one M3 spacing
  marker, so every step that reads the top failed.
- route-top-16 (commit 11e21ec, the top's tree stage without the mirroring
  pass; run record `runs/top_route_16.rst`) repeats, routes with 0 markers
  and gives SIGNOFF PASS (setup +20.0 ps, hold +7.3 ps), flat timing clean
  with 594.5 ps of insertion delay, but misses the specification's clock
  transition at one pin: 83.3 ps at SS at `clock_trunk__3/A` against 80 ps
  (`checks/clock_transition.sh` fails), since the trunk's and H-tree's
  repeaters are no longer mirrored to face their nets.
- The flow since then mirrors the tree's own cells by a rule that repeats
  (`mirror_clock_cells` in `flow/cts_repair.tcl`: 97 of 104 tree cells in
  release-run-3's orientation). Its trial, route-top-17 (same record),
  repeated through the detailed route (0 markers) but its routed repair
  stage stopped on one M3 spacing marker between VSS and a scan-enable net
  at the clock band's north edge, the same marker as in release-run-4. So
  the top's route is not yet robust: the routed stages need a repair of
  the nets at a marker before they stop, which is next, before another
  fresh-clone run.

Closed, as far as release-run-3 and release-run-4 reach: the partition in
both revisions (SIGNOFF PASS twice with equal figures: setup +6.5 ps and
hold +4.6 ps; ECO setup +18.0 ps, hold +5.1 ps with the 10 ps uncertainty,
utilization 52.92% against 53%, 1.46% of the instances touched); the base
top and its ECO on route-top-15 (SIGNOFF PASS for both with `--release`;
flat timing clean for both revisions; insertion delay 579.6 ps and skew
81.7 ps at SS; every clock pin at most 73.9 ps). Open: a fresh-clone run
that passes every step (pending row `clean_signoff`), the top's
repeatability (design review R5-6), and the tool item below.

- Tool item: sign-off reads one Liberty a corner for a partition, the late
  one, so its early reading of paths from partition outputs stays optimistic
  by up to 17.2 ps at SS; the flow reads early and late models, and flat
  timing stands in for sign-off there (pending row `partition_model_outputs`).
  The row was tried again with signoff 1.6d: `[[macro]]` still takes one
  Liberty file a corner, and a corner's `extra_lib` loads no early library.

Open items are in `signoff/pending`. Figures in the table name their run.

| Target | Specification | Base revision | Run | ECO revision (run in each cell) |
|---|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench, release-run-3 | same RTL |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench, release-run-3 | same RTL |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh`, release-run-3 | same RTL |
| Cells as placed | about 200,000 | 318,188: eight partitions of 34,939 (logic 23,323, clock tree 1,416, repair 5,561, hold 4,639) and the top 38,676 (logic 22,355, clock tree 1,828, repair 10,882, hold 3,611). The plan counted synthesized cells only, and repair and hold buffers add 44% in the partition | `checks/design_figures.sh`, route-bank-5, route-top-15 (release-run-3) | 321,455: partition 35,261 (eco-bank-4), top 39,367 (eco-top-4), release-run-3 |
| Partition cells | about 23,000 | 25,167 synthesized with scan ports | signoff size, release-run-3 | frozen |
| Partition setup at SS, hold at FF | clean | SIGNOFF PASS (+6.5 ps, +4.6 ps) | route-bank-5, release-run-3 | SIGNOFF PASS (+18.0 ps, +5.1 ps with 10 ps uncertainty), release-run-3 |
| Top setup at SS, hold at FF | clean | SIGNOFF PASS (+23.0 ps, +6.3 ps) | route-top-15, release-run-3 | +5.9 ps, +5.2 ps with 10 ps uncertainty, all sign-off checks pass (eco-top-4, release-run-3; its run failed on a stale pending row, see Status) |
| Flat timing, SS and FF, both modes | clean | setup +15.2 ps (SS), hold +3.5 ps (FF), shift clean | `checks/flat_timing.sh`, release-run-3 | setup +15.4 ps (SS), hold +3.2 ps (FF) with 10 ps uncertainty, shift clean (release-run-3) |
| Max transition, data | 120 ps (ECO 90 ps) | partition and top clean (SIGNOFF PASS); top worst 107.8 ps | release-run-3 | partition 85.5 ps, SIGNOFF PASS; top 85.4 ps (release-run-3) |
| Max transition, clock | 80 ps | 66.9 ps partition, 73.9 ps top and flat (SS) | `checks/clock_transition.sh`, release-run-3 | 67.0 ps partition, 73.9 ps top and flat (release-run-3) |
| Insertion delay, skew | at most 600 ps, 100 ps | 579.6 ps, 81.7 ps at SS (404.8 ps, 52.2 ps at FF) | `checks/flat_timing.sh`, release-run-3 | 579.3 ps, 81.5 ps at SS (404.4 ps, 51.7 ps at FF), release-run-3 |
| Partition utilization | 53% routed | 52.73% on 159 x 135 um | `checks/design_figures.sh`, release-run-3 | 52.92%, SIGNOFF PASS (release-run-3) |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | floorplan rules, release-run-3 | frozen, equal to the base's |
| SLVT share | at most 28% per level | 8.59% partition, 8.06% top | `checks/design_figures.sh`, release-run-3 | 9.05% partition, 8.96% top (release-run-3) |
| Hold buffers | under 8% of cell area | 6.40% partition, 4.23% top | `checks/design_figures.sh`, release-run-3 | 6.47% partition, 4.69% top (release-run-3) |
| Static IR drop | 2% per rail in all | partition 0.37% (its share 0.7%); top 1.23% (its share 1.3%) | sign-off ir, release-run-3 | partition 0.37%, top 1.21% (release-run-3) |
| Routing, DRC, LVS | clean | partition and top: routing, DRC and LVS pass in sign-off | release-run-3 | partition and top: routing (0 violations), DRC and LVS pass (release-run-3) |
| Floorplan and scan rules | all rules | 35 of 35 partition, 37 of 37 top | `checks/floorplan_rules.tcl`, release-run-3 | 38 of 38 partition, 40 of 40 top (SRAMs, outline, pins equal the base's, release-run-3) |
| Scan shift through every chain | all chains | 12 partition chains, 107 top chains | `checks/scan_shift.sh`, release-run-3 | 12 partition and 107 top chains on release-run-3's ECO databases (`checks/scan_shift.sh --revision eco`, commit 6565df6); `make signoff` runs it since that commit |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30, 18 of 20 in control; top 29 of 30, 20 of 20; three survivors argued equivalent in doc/verification.rst | signoff mutants | same RTL |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage, release-run-3 | same RTL |
| ECO instances touched | at most 4% per level | | | 555 of 37,888 (1.46%) partition, 1,067 of 52,434 (2.03%) top (release-run-3) |

## Release

Release 1.0 is not declared. No fresh-clone run has yet passed every step:
release-run-1 (74c7471) failed 5 steps, release-run-2 (d45c0a9) lost the
top's detailed route to the out-of-memory killer, release-run-3 (4598e22)
failed one step on a pending row that it had emptied, and release-run-4
(ca243b9) lost the top's detailed route to one marker after a mirroring
pass that does not repeat. Open items: a marker repair in the top's routed
stages (route-top-17, with the tree's own mirroring rule, stopped on the
same marker as release-run-4), then a fresh-clone run; the top's
repeatability (design review R5-6); and the tool row
`partition_model_outputs`. `runs/signoff.csv` holds release-run-3's
figures, so the next run takes `SIGNOFF_RECORD=--record` and
`signoff run --release` on its databases afterwards. A run takes about 4 h
15 min (release-run-3: 22:18 to 02:31), must be started first in a
session, and must have the machine to itself: a top detailed route takes
about 22 GB of the 47 GB, and a top sign-off about 17 GB.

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
  ECO models against its ECO netlist, and the scan shift on the ECO
  databases, too). The steps run
  side by side where none reads another's results, at most four at a time
  (`SIGNOFF_PARALLEL`), each at its pinned thread count; the summary in
  `build/make-signoff/results` lists every step with its verdict and time.
  It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record` the
  sign-off runs write their figures to `runs/signoff.csv`, after a change that
  moves them; with `SIGNOFF_RECORD=--release` each sign-off run applies the
  release bars and compares its figures with `runs/signoff.csv`.
- Models: `make model` (outside CI, needs `rumur`).
