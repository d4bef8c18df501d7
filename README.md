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

<img src="runs/fae_bank_place_150x126_cam12.png" width="300" alt="fae_bank placed">

*`fae_bank` after detailed placement on its first 150 x 126 um outline (run
place-150x126-cam12).*

## Status

The design is **not signed off**. The RTL of both levels, the testbench, the
reference model and the protocol models are complete; the partition is placed
at 1.0 GHz; the top is being floorplanned. Clock trees, routing, GDS and the
whole sign-off run are not done yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | bench `workload`, c3bf1b7 |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | bench `repeat`, c3bf1b7 |
| Partition cells | about 23,000 | 23,228 at CAM_DEPTH 8 (25,225 at 12) | synth-cam-sweep, c3bf1b7 |
| Top cells | about 15,000 | 23,580 | top synthesis, c3bf1b7 |
| Partition setup at SS, placed | within 50 ps of 1.0 ns | -1.3 ps (CAM_DEPTH 12) | place-150x126-cam12, c3bf1b7 |
| Partition utilization | 53% routed | 59.6% placed on 150 x 126 um; outline now 156 x 132 um | place-150x126-cam12 |
| SLVT share | at most 28% per level | 4.7% placed (partition) | place-150x126-cam12 |
| Top setup at SS | 1.0 GHz | not run | |
| Hold uncertainty 6 ps, slew 120 ps data, 80 ps clock | clean | not run after the clock tree | |
| Insertion delay, skew | at most 600 ps, 100 ps | not run | |
| Static IR drop | 0.7% partition, 1.3% top | not run | |
| Hold buffers | under 8% of cell area | not run | |
| ECO revision (10 ps hold, 90 ps slew) | clean | not started | |

Open items are listed in `signoff/pending` once the first whole sign-off run
has been made, and the run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` (package and wrappers), `bank/` (partition), `top/` |
| `tb/`, `tests/cases/` | self-checking testbench and its generated inputs |
| `model/` | Python reference model, Murphi models (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `checks/` | the project's own checks (floorplan and scan rules) and CI steps |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and Debian's `rumur` for
`make model`.

## Commands

- Test (CI): `make ci`. It runs `signoff run --only lock,design,bench,mutants`
  at both levels, the partition flow through global placement, `signoff run
  --early` at both levels and the floorplan rules check with a planted fault,
  and closes with a line `N passed, N failed`.
- Flow: `make fae_bank-place`, `make fae_bank-report`, `make fae_top-synth`;
  `make times` lists stage times.
- Models: `make model` (outside CI, needs `rumur`).
