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
spine (route-top-20, built by release-run-7 from a fresh clone of commit
7bda920; run record `runs/release_run_7.rst`).*

## Status

The design is **signed off**: release-run-7, one `make signoff` from a fresh
clone of commit 7bda920 with an empty build folder, passed all 37 steps for
both revisions at both levels, with no file of the clone changed (run record
`runs/release_run_7.rst`). The run went on in its clone in three parts:
once after a session ended during the top's ECO build, and once after the
disk filled, when six top ECO steps failed writing their files and passed on
the same inputs when they ran again. Its partition and top databases, base
and ECO, equal release-run-6's byte for byte. The RTL is that of commit
b9fa67a, the flow that of 0631257, and the top's sign-off configuration that
of 4584223. Figures below are release-run-7's.

The partition's clock gates are SLVT ICGx5 cells that drive their subtree's
first level, its branch balance takes out a delay buffer that takes its
branch more than 5 ps past the target, and the routed repair delays a gate
only where its enable is left within 5 ps of missing (run record
`runs/clock_latency_trials.rst`). The top's core trunk takes five steps,
with repeaters on a tap that the tree builder copies.

- Partition, base revision (route-bank-10): SIGNOFF PASS (28 checks; setup
  +8.2 ps at SS, hold +5.2 ps at FF); hold buffers 6.87% of the cell area,
  latest register 253.4 ps at SS from the partition clock port.
- Partition, ECO revision: SIGNOFF PASS (29 checks; setup +18.6 ps, hold
  +5.0 ps; 457 of 37,627 instances touched, 1.21%); hold buffers 6.87%.
- Top, base revision (route-top-20): 0 markers after routing; flow setup
  +16.6 ps at SS, hold +6.1 ps at FF. Sign-off: SIGNOFF PASS (29 checks;
  setup +15.3 ps at SS, hold +6.1 ps at FF, IR drop 1.19%, 0 DRC
  violations). Flat timing passes in both modes at every corner: setup
  +12.4 ps at SS, hold +5.2 ps at FF, insertion delay 589.8 ps at SS (limit
  600 ps), skew 58.6 ps; the partition pins are reached at 356.8 to
  367.6 ps and the partition's latest registers 222.2 ps behind them. The
  clock transition check passes at every corner: at most 62.4 ps at SS at
  the top and 69.5 ps flat. Hold buffers 3.79%, SLVT 8.93%. The sign-off
  configuration lists under `[[retimed]]` merge stage 0's up buffer
  registers `u_merge0.u_up_buffer.entry[183]` and `[367]`, which only ever
  load the constant top bit of the read responses' beat type and which
  synthesis replaces by that constant.
- Top, ECO revision: 656 of 51,747 instances touched (1.27%: 336 added, 320
  resized), clock network unchanged; hold buffers 3.88%, SLVT 9.72%.
  Sign-off: SIGNOFF PASS (30 checks; setup +17.0 ps at SS, hold +5.2 ps at
  FF, IR drop 1.19%, 0 DRC violations). Flat timing passes in both modes at
  every corner: setup +13.2 ps at SS, hold +5.0 ps at FF, insertion delay
  587.7 ps, skew 58.3 ps at SS; the clock transition check passes in all 18
  sessions (at most 69.6 ps at SS).

Two items stay open:

- The top's routed repair stage keeps the wires of the clock nets routed
  first, as the specification's Clock band section asks, but its router
  stops with them kept (DRT-0206 on 11 kept clock nets in release-run-6 and
  release-run-7), and the stage then runs again with every clock net
  rerouted with the signal nets and names the clock nets that differ from
  their own route. The kept clock route is therefore not met at the top
  (pending row `clock_first_wires`).
- Tool item: sign-off reads one Liberty a corner for a partition, the late
  one, so its early reading of paths from partition outputs stays optimistic
  by up to 17.2 ps at SS. The flow reads early and late models, and flat
  timing stands in for sign-off there (pending row `partition_model_outputs`).

Open items are in `signoff/pending`. Figures in the table name their run.

| Target | Specification | Base revision | Run | ECO revision (run in each cell) |
|---|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench, release-run-7 | same RTL |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench, release-run-7 | same RTL |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh`, release-run-7 | same RTL |
| Cells as placed | about 200,000 | 315,413: eight partitions of 34,678 (logic 23,407, clock tree 1,390, repair 4,969, hold 4,912) and the top 37,989 (logic 22,293, clock tree 1,762, repair 10,703, hold 3,231). The plan counted synthesized cells only | `checks/design_figures.sh`, release-run-7 | partition 34,892, top 38,325 (release-run-7) |
| Partition cells | about 23,000 | 25,311 synthesized with scan ports | signoff size, release-run-7 | frozen |
| Partition setup at SS, hold at FF | clean | SIGNOFF PASS: +8.2 ps, +5.2 ps | release-run-7 | SIGNOFF PASS: +18.6 ps, +5.0 ps (release-run-7) |
| Top setup at SS, hold at FF | clean | SIGNOFF PASS: +15.3 ps, +6.1 ps (with the configuration of 4584223; see Status) | release-run-7 | SIGNOFF PASS: +17.0 ps, +5.2 ps (release-run-7) |
| Flat timing, SS and FF, both modes | clean | setup +12.4 ps (SS), hold +5.2 ps (FF), both modes | `checks/flat_timing.sh`, release-run-7 | setup +13.2 ps, hold +5.0 ps (release-run-7) |
| Max transition, clock | 80 ps | 69.5 ps at SS (partition and flat), 62.4 ps at the top | `checks/clock_transition.sh`, release-run-7 | 69.6 ps at SS (partition and flat), 62.3 ps at the top (release-run-7) |
| Insertion delay, skew | at most 600 ps, 100 ps | 589.8 ps, 58.6 ps at SS (424.7 ps, 53.8 ps at FF) | `checks/flat_timing.sh`, release-run-7 | 587.7 ps, 58.3 ps at SS (release-run-7) |
| Partition utilization | 53% routed | 52.42% on 159 x 135 um | `checks/design_figures.sh`, release-run-7 | 52.55%, SIGNOFF PASS (release-run-7) |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | floorplan rules, release-run-7 | partition and top frozen, equal to the base's (release-run-7) |
| SLVT share | at most 28% per level | 8.15% partition, 8.93% top | `checks/design_figures.sh`, release-run-7 | 8.73% partition, 9.72% top (release-run-7) |
| Hold buffers | under 8% of cell area | 6.87% partition, 3.79% top | `checks/design_figures.sh`, release-run-7 | 6.87% partition, 3.88% top (release-run-7) |
| Static IR drop | 2% per rail in all | partition and top pass (sign-off ir; top 1.19%) | sign-off ir, release-run-7 | partition and top pass (top 1.19%, release-run-7) |
| Routing, DRC, LVS | clean | pass in sign-off at both levels | release-run-7 | pass at both levels (release-run-7) |
| Floorplan and scan rules | all rules | partition and top pass | `checks/floorplan_rules.tcl`, release-run-7 | partition and top pass (release-run-7) |
| Mutants | 26 of 30, 14 of 20 in control | pass at both levels | signoff mutants, release-run-7 | same RTL |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage, release-run-7 | same RTL |
| ECO instances touched | at most 4% per level | | | 457 of 37,627 (1.21%) partition, 656 of 51,747 (1.27%) top (release-run-7) |

## Release

Release 1.0 is declared on the layouts of release-run-7 (commit 7bda920),
which signs off both revisions at both levels (see Status); `make
handoff-all` there collects GDS, LEF, Liberty, netlist, SPEF and SDC of
both. Sign-off's release bars (`signoff run --release` on each of the four
configurations, in its own output folder, on release-run-7's databases,
against the figures in `runs/signoff.csv`) are SIGNOFF PASS for all four:
29 and 30 checks for the partition, base and ECO, and 30 and 31 for the top.
The two open items of the Status section go with the release.

A release run takes about 7.5 h along its longest chain (partition build 60
to 90 min, top build about 160 min, the top's ECO about 130 min and its
sign-off about 80 min), so it must be started first in a session. It needs
the machine to itself: a top detailed route takes about 22 GB of the 47 GB
of memory, a top sign-off about 17 GB, and the run's build folder takes
about 35 GB of disk.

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
  `make LEVEL-report-final` writes the final reports; a routed stage that
  leaves markers routes the nets of its markers again in new sessions
  (`scripts/route_attempts.sh`); `make times` lists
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
