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
spine (run route-top-11, flow of commit 6bfa56b, see the run table).*

## Status

The design is **not signed off**, and release 1.0 is not declared. The
design is signed off only when one `make signoff` from a clean checkout with
an empty build folder passes every step for both revisions at both levels,
and that run has not been made yet.

Base revision, closure runs of commit 6bfa56b (run record top_route_6):

- Closed: route-bank-4 is SIGNOFF PASS (whole run). On route-top-11, the
  top of route-bank-4, flat timing passes at SS and FF in both modes, with the
  insertion delay at 596.0 ps (limit 600) and skew 94.2 ps (limit 100), and
  the scan shift check passes every chain of both levels. The clock transition
  check passes every clock pin of both levels and flat (worst 78.3 ps at SS,
  route-bank-4 and route-top-10, whose clock tree route-top-11 keeps).
- Open: the top's data transition. The routed repair works on wires that
  its own reroute then changes. With a 10% slew margin one channel repeater
  input came out at 121.4 ps (route-top-10). With 20% (route-top-11) the
  repair split more nets, and one of its own BUFx4f wire repeaters
  (`wire35037`), which had no parasitics on its new wire until the reroute,
  drives 132.5 ps into `place28320/A`. route-top-11's whole sign-off run is
  SIGNOFF FAIL on that pin (electrical) and on its record check, since its
  figures are not yet in `runs/signoff.csv`; its 28 other checks pass,
  setup +22.9 ps and hold +6.4 ps among them.
- Open: the ECO revision. On route-bank-4 the partition ECO (three rounds,
  `make eco eco-views LEVEL=fae_bank`, commit 5bf0bc4) ends with setup
  +20.1 ps at SS, hold +9.9 ps (SS) and +5.0 ps (FF) with 10 ps uncertainty,
  data transition 81.0 ps (limit 90) and clock 67.0 ps. It touched 899 of
  37,888 instances (2.37%). Its sign-off run passes all 29 checks, frozen and
  equivalence included, and fails only record, since `runs/signoff.csv` has
  no row for it yet; its utilization is 53.2% against the 53% target. The
  top ECO has not run on route-top-11.

Open items are in `signoff/pending`. Figures in the table name their run.

| Target | Specification | Base revision | Run | ECO revision |
|---|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench | same RTL |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench | same RTL |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh` | same RTL |
| Cells as placed | about 200,000 | 316,185: eight partitions of 34,939 (logic 23,323, clock tree 1,416, repair 5,561, hold 4,639) and the top 36,673 (logic 22,355, clock tree 1,824, repair 10,926, hold 1,568); the plan counted synthesized cells only, and repair and hold buffers add 44% in the partition | `checks/design_figures.sh`, route-bank-4, route-top-11 | not run |
| Partition cells | about 23,000 | 25,167 synthesized with scan ports | signoff size | frozen |
| Partition setup at SS, hold at FF | clean | SIGNOFF PASS (flow +6.5 ps, +4.6 ps) | route-bank-4 | +20.1 ps, +5.0 ps (sign-off slack passes), route-bank-4 ECO |
| Top setup at SS, hold at FF | clean | +22.9 ps, +6.4 ps (sign-off slack passes) | route-top-11 | not run |
| Flat timing, SS and FF, both modes | clean | setup +15.4 ps (SS), hold +4.6 ps (FF), shift clean | `checks/flat_timing.sh`, route-top-11 | not run |
| Max transition, data | 120 ps (ECO 90 ps) | partition clean (SIGNOFF PASS); top one pin at 132.5 ps (sign-off FAIL) | route-bank-4, route-top-11 | partition 81.0 ps (sign-off electrical passes) |
| Max transition, clock | 80 ps | 66.9 ps partition, 78.3 ps top and flat (SS) | `checks/clock_transition.sh`, route-bank-4, route-top-10 | frozen tree |
| Insertion delay, skew | at most 600 ps, 100 ps | 596.0 ps, 94.2 ps at SS (422.1 ps, 73.5 ps at FF) | `checks/flat_timing.sh`, route-top-11 | frozen tree |
| Partition utilization | 53% routed | 52.7% on 159 x 135 um | `checks/design_figures.sh`, route-bank-4 | 53.2% (miss) |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | floorplan rules | frozen |
| SLVT share | at most 28% per level | 8.6% partition, 8.6% top | `checks/design_figures.sh`, route-bank-4, route-top-11 | partition 8.5% |
| Hold buffers | under 8% of cell area | 6.4% partition, 1.9% top | `checks/design_figures.sh`, route-bank-4, route-top-11 | partition 6.4% |
| Static IR drop | 2% per rail in all | partition 0.37% VDD, 0.36% VSS (its share 0.7%); top 1.19% VDD, 1.20% VSS (its share 1.3%) | route-bank-4, route-top-11 (sign-off ir passes) | not run |
| Routing, DRC, LVS | clean | partition and top: routing, DRC and LVS pass in sign-off | route-bank-4, route-top-11 | partition routing, DRC and LVS pass |
| Floorplan and scan rules | all rules | 35 of 35 partition, 37 of 37 top | `checks/floorplan_rules.tcl`, route-bank-4, route-top-9 | partition 38 of 38 (SRAMs, outline, pins equal the base's) |
| Scan shift through every chain | all chains | 12 partition chains, 107 top chains pass | `checks/scan_shift.sh`, route-bank-4, route-top-11 | not run |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30, 18 of 20 in control; top 29 of 30, 20 of 20; three survivors argued equivalent in doc/verification.rst | signoff mutants | same RTL |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage | same RTL |
| ECO instances touched | at most 4% per level | | | partition 2.37%; top not run |

## Release

Release 1.0 is not declared. It needs one `make signoff` from a fresh clone
with an empty build folder in which both levels of both revisions give
SIGNOFF PASS, `signoff run --release` passes on each configuration and every
own check passes. Open before that run: the top's data transition after the
routed repair, and the ECO revision on the closed base.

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
  the closure stage of Vt swaps on the routed database (`vt_swap`) before fill;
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
- Pictures: `make clock-image LEVEL=...` draws a level's routed clock tree to
  `build/LEVEL/reports/6_final.clock.png`.
- Sign-off: `make signoff` rebuilds both levels, runs `signoff run` on each,
  the partition first, and the project's own checks (flat timing with its
  planted fault, clock transition, design figures, scan shift, four-state
  reset, commit latency, floorplan and scan rules), then builds and signs off
  the ECO revision of both levels with the same checks on it. The steps run
  side by side where none reads another's results, at most four at a time
  (`SIGNOFF_PARALLEL`), each at its pinned thread count; the summary in
  `build/make-signoff/results` lists every step with its verdict and time.
  It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record` the
  sign-off runs write their figures to `runs/signoff.csv`, after a change that
  moves them.
- Models: `make model` (outside CI, needs `rumur`).
