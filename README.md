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

<img src="runs/fae_top_place.png" width="500" alt="fae_top placed">

*`fae_top` after detailed placement: eight `fae_bank` partitions in two rows
around the 60 um spine (run place-top, commit 3f9b09e).*

## Status

The design is **not signed off**. Both levels are placed at 1.0 GHz on the
designed floorplan with the full RTL at `CAM_DEPTH` 8, the testbench passes
all twelve runs, and mutants and coverage pass. The partition has a clock
tree with repair; the top's tree, routing, GDS, the hand-off views and the
whole `signoff run` at either level are not done yet, so no figure below is a
sign-off figure. Figures come from commit 3f9b09e
unless the row says otherwise; placement figures are estimates from placement
with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | bench `workload` (signoff bench) |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | bench `repeat` (signoff bench) |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh`, ffc8c5a |
| Partition cells | about 23,000 | 23,228 without buffers and ties | synth-cam-sweep |
| Top cells | about 15,000 | 23,580 (the plan left out the merge buffers) | top synthesis |
| Partition setup at SS, placed | within 50 ps of 1.0 ns | +2.2 ps | place-156x132-cam8 |
| Top setup at SS, placed | within 50 ps of 1.0 ns | +23.6 ps | place-top |
| Hold, 6 ps uncertainty, placed | clean | +1.6 ps partition, +3.0 ps top (FF) | place-156x132-cam8, place-top |
| Max transition 120 ps data | clean | 0 in the partition, 38 misses at the top | place-top |
| Partition utilization | 53% routed | 52.1% placed on 156 x 132 um | place-156x132-cam8 |
| Outline | 2:1 top, 12 um channels | 672 x 336 um, partitions 156 x 132 um | place-top |
| SLVT share | at most 28% per level | 4.4% partition, 4.2% top | placed runs |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 20, partition 30 and 18 | `signoff --only mutants`, 327b754 |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | `signoff --only coverage`, 327b754 |
| Four-state reset | no control output unknown | pass | `checks/four_state_reset.sh`, ffc8c5a |
| Insertion delay, skew | at most 600 ps, 100 ps (partition share 230 ps) | partition only: 225 ps mean, 33 ps skew at SS; top tree not built | cts (partition) |
| Clock transition 80 ps | clean | not run | |
| Static IR drop | 0.7% partition, 1.3% top | not run | |
| Hold buffers | under 8% of cell area | 4.7% in the partition after the tree; top not run | cts (partition) |
| Routing, DRC, LVS, antennas | clean | not run | |
| ECO revision (10 ps hold, 90 ps data slew) | clean | not started | |

Known open points: the partition's tree raises its utilization to 54.9%,
above the 53% the routed partition must hold (run record bank_clock_tree);
the export chain (+23.6 ps) and the credit loop
(+95.7 ps) are the thinnest top paths; the crossbar sits at the west end of
the spine rather than at its centre; global routing shows overflow on M7 over
the south partitions; the input queue adds a cycle, so only one cycle is left
under the 13-cycle commit limit. The run records in `runs/` give the details.
Sign-off previews on the placed databases (not a sign-off) passed size,
structure and crossings at both levels; gate simulation failed only from the
all-ones start, which commit 327b754 addresses and which has not been run
again. No `signoff/pending` list exists yet, because no whole sign-off run has been
made; it comes with the first routed databases.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` (package and wrappers), `bank/` (partition), `top/` |
| `tb/`, `tests/cases/` | self-checking testbench and its generated inputs |
| `model/` | Python reference model, Murphi models (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `checks/` | the project's own checks (floorplan and scan rules, four-state reset, commit latency) and CI steps |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and Debian's `rumur` for
`make model`.

## Commands

- Test (CI): `make ci`. It runs `signoff run --only lock,design,bench,mutants`
  at both levels, the partition flow through detailed placement, `signoff run
  --early` at both levels, the floorplan rules check, the four-state reset
  simulation and the commit latency check, each of the last three also on a
  planted fault, and closes with a line `N passed, N failed`.
- Flow: `make fae_bank-place`, `make fae_bank-report`, `make fae_top-synth`;
  `make times` lists stage times.
- Models: `make model` (outside CI, needs `rumur`).
