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
spine (route-top-18, built by release-run-5 from a fresh clone of commit
9b9e2cd, carried on at 5ae9304; run record `runs/release_run_5.rst`).*

## Status

The design is **not signed off**, and release 1.0 is not declared. The design
is signed off only when one `make signoff` from a clean checkout with an empty
build folder passes every step for both revisions at both levels.

The RTL changed at commit b9fa67a: a register read of `BANK_MARK_WAITS` ahead
of a mark no longer counts that mark, and the top's read responses are one
slot of merge stage 0's round robin, so a steady stream of top register reads
no longer starves banks 0 and 4 (tests `mark_wait_order` and `read_starve`,
which fail on the RTL before it). Both levels were laid out again in both
revisions in release-run-5 (run record `runs/release_run_5.rst`), a `make
signoff` from a fresh clone of commit 9b9e2cd that went on at commit 5ae9304
after two mends of the top's routed repair stage, and whose last pass, in the
same clone, built the top's ECO revision and ran the sign-off steps that were
left. Figures below are release-run-5's unless a cell names another run.

- Partition, base revision: SIGNOFF FAIL on one check, setup at SS by
  -4.6 ps on 2 of 13,077 endpoints (a port path through six hold buffers);
  hold +4.9 ps. The project's figures check fails on hold buffers, 8.09% of
  the cell area against under 8% (release-run-3: 6.40%). Pending rows
  `partition_base_setup` and `partition_hold_buffers`.
- Partition, ECO revision: SIGNOFF PASS (setup +1.6 ps, hold +5.1 ps, 463 of
  38,636 instances touched, 1.20%); hold buffers 8.09%, the same miss.
- Top, base revision (route-top-18): sign-off passes 28 checks, DRC, LVS,
  routing, IR (1.20%) and slack (30 of 30 items; setup +21.7 ps, hold
  +5.1 ps) among them, and fails only `levels`, which reads the partition
  base revision's FAIL. Flat timing: setup +12.4 ps at SS, hold +3.5 ps at
  FF, skew 87.1 ps, but insertion delay 620.5 ps at SS against 600 ps, and
  the clock transition check fails with 82.1 ps at `clock_trunk__4/A` and
  81.5 ps at `clone_1_clock_ts_trunk__5/A` at SS against 80 ps. Pending rows
  `top_insertion_delay` and `top_clock_transition`.
- Top, ECO revision: SIGNOFF PASS (30 checks, setup +17.3 ps, hold +5.1 ps,
  `frozen` and `levels` among them, the latter on the partition's ECO
  revision); 943 of 51,846 instances touched (1.82%), clock
  network unchanged. Flat timing: setup +10.5 ps at SS, hold +4.5 ps at FF,
  skew 88.2 ps, insertion delay 621.1 ps; clock transition 82.1 ps (the ECO
  keeps the clock tree as it is): the project's own checks miss the same two
  targets as in the base revision, so this revision is not signed off at its
  targets either.
- Top: the routed repair stage keeps the wires of the clock nets routed
  first, as the specification's Clock band section asks, but in release-run-5
  the router stopped twice where it came to repair kept clock nets at the
  clock band's north edge (DRT-0255). The stage then runs again with every
  clock net rerouted with the signal nets, and names the clock nets that
  differ from their own route (14 of 20 in route-top-18). So the kept clock
  route is not met at the top (pending row `clock_first_wires`).
- Flow after release-run-5 (commit 6ad3e38), not yet laid out through both
  levels: the partition's routed repair puts its delay buffer only ahead of
  clock gates within 5 ps of missing their enable, and the top's core trunk
  takes five steps, with repeaters on a tap that the tree builder copies.
  From release-run-5's databases (run record `runs/clock_latency_trials.rst`):
  the partition's hold buffers fell to 7.52% and its latest register came
  17.6 ps earlier (route-bank-6, a trial from its detailed route), and the
  trunk's slews fell from 55 to 41 ps on the tree stage's estimate, with the
  partition pins 8.7 ps later (route-top-19, a trial). Routed, before its
  routed repair, route-top-19's trunk pins read at most 52.1 ps and its
  partition pins 343.6 to 348.0 ps; its routed repair stopped with the kept
  clock wires (DRT-0206 on `clock_trunk__4_net`), and its rerun with every
  clock net rerouted read at most 64.2 ps on the trunk and time-sync taps and
  363.3 to 370.1 ps at the partition pins on its extraction (the clock
  transition check and flat timing did not run on it). The
  same record shows why the insertion delay is still about 9 to 12 ps over by
  these estimates: sign-off's extraction gives the wide trunk the resistance
  of a minimum-width wire, so the top's share is near its least at about
  360 ps, and the partition's latest registers sit behind clock gates that
  take delay buffers for their enables.

- Tool item: sign-off reads one Liberty a corner for a partition, the late
  one, so its early reading of paths from partition outputs stays optimistic
  by up to 17.2 ps at SS; the flow reads early and late models, and flat
  timing stands in for sign-off there (pending row `partition_model_outputs`).
  Tried again with signoff 1.6d in the session of release-run-5's last pass:
  a list of two files for a corner under `[[macro]]` validates, but sign-off's
  timing script reads each file of it with a plain `read_liberty`, with no
  early or late role.

Open items are in `signoff/pending`. Figures in the table name their run.

| Target | Specification | Base revision | Run | ECO revision (run in each cell) |
|---|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench, release-run-5 | same RTL |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench, release-run-5 | same RTL |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh`, release-run-5 | same RTL |
| Cells as placed | about 200,000 | 323,584: eight partitions of 35,687 (logic 23,407, clock tree 1,442, repair 4,967, hold 5,871) and the top 38,088 (logic 22,294, clock tree 1,814, repair 11,058, hold 2,922). The plan counted synthesized cells only | `checks/design_figures.sh`, release-run-5 | partition 35,902, top 38,693 (release-run-5) |
| Partition cells | about 23,000 | 25,311 synthesized with scan ports | signoff size, release-run-5 | frozen |
| Partition setup at SS, hold at FF | clean | **SIGNOFF FAIL**: setup -4.6 ps (2 endpoints), hold +4.9 ps | release-run-5 | SIGNOFF PASS (+1.6 ps, +5.1 ps with 10 ps uncertainty), release-run-5 |
| Top setup at SS, hold at FF | clean | +21.7 ps, +5.1 ps (sign-off slack, 30 of 30 items); the top's verdict is FAIL on `levels` alone, from the partition's base | release-run-5 | SIGNOFF PASS: +17.3 ps, +5.1 ps (release-run-5) |
| Flat timing, SS and FF, both modes | clean | setup +12.4 ps (SS), hold +3.5 ps (FF) | `checks/flat_timing.sh`, release-run-5 | setup +10.5 ps, hold +4.5 ps (release-run-5) |
| Max transition, clock | 80 ps | **82.1 ps** at SS at `clock_trunk__4/A` and 81.5 ps at `clone_1_clock_ts_trunk__5/A` (top and flat); 79.5 ps TT, 79.2 ps FF | `checks/clock_transition.sh`, release-run-5 | **82.1 ps**, the tree unchanged (release-run-5) |
| Insertion delay, skew | at most 600 ps, 100 ps | **620.5 ps**, 87.1 ps at SS (436.0 ps, 46.0 ps at FF) | `checks/flat_timing.sh`, release-run-5 | **621.1 ps**, 88.2 ps at SS (release-run-5) |
| Partition utilization | 53% routed | 52.79% on 159 x 135 um | `checks/design_figures.sh`, release-run-5 | 52.92%, SIGNOFF PASS (release-run-5) |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | floorplan rules, release-run-5 | frozen, equal to the base's |
| SLVT share | at most 28% per level | 8.13% partition, 11.43% top | `checks/design_figures.sh`, release-run-5 | 8.68% partition, 12.20% top (release-run-5) |
| Hold buffers | under 8% of cell area | **8.09%** partition, 3.40% top | `checks/design_figures.sh`, release-run-5 | **8.09%** partition, 3.77% top (release-run-5) |
| Static IR drop | 2% per rail in all | partition 0.37% (its share 0.7%), top 1.20% | sign-off ir, release-run-5 | partition 0.37%, top 1.20% (release-run-5) |
| Routing, DRC, LVS | clean | pass in sign-off at both levels | release-run-5 | pass in sign-off at both levels (release-run-5) |
| Floorplan and scan rules | all rules | 35 of 35 partition, 37 of 37 top | `checks/floorplan_rules.tcl`, release-run-5 | 38 of 38 partition, 40 of 40 top (release-run-5) |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30, 18 of 20 in control; top 29 of 30, 20 of 20; three survivors argued equivalent in doc/verification.rst | signoff mutants, commit 9b9e2cd | same RTL |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage, commit 9b9e2cd | same RTL |
| ECO instances touched | at most 4% per level | | | 463 of 38,636 (1.20%) partition, 943 of 51,846 (1.82%) top (release-run-5) |

## Release

Release 1.0 is not declared. No fresh-clone run has yet passed every step:
release-run-1 (74c7471) failed 5 steps, release-run-2 (d45c0a9) lost the
top's detailed route to the out-of-memory killer, release-run-3 (4598e22)
failed one step on a pending row that it had emptied, release-run-4
(ca243b9) lost the top's detailed route to one marker, and release-run-5
(9b9e2cd, carried on at 5ae9304) ran all 37 steps on the present RTL in four
passes: 29 passed and 8 failed, each on a pending row (the partition's base
setup and its hold buffer share in both revisions, the top's insertion delay
and clock transition in both revisions, and the top base's `levels`, which
reads the partition base's FAIL). Both ECO revisions are SIGNOFF PASS. The
flow has changed since (commit 6ad3e38) against four of those misses and has
not been laid out through both levels yet. Open items: the misses above, the
kept clock-first wires in the top's routed repair, and the tool row
`partition_model_outputs`. By release-run-5's step times a run takes about
6 h 30 min along its longest chain (partition build 74 min, top build about
90 min, top ECO 137 min, top ECO sign-off 76 min), so it must be started
first in a session and must have the machine to itself: a top
detailed route takes about 22 GB of the 47 GB, and a top sign-off about
17 GB.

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
