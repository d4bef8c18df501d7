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
spine (run route-top-6, flow of commit 6191f12, see the run table).*

## Status

The partition `fae_bank` is **signed off**: its whole `signoff run` ends with
SIGNOFF PASS (run route-bank-2, flow of commit df20ca8, figures recorded in
`runs/signoff.csv`). The top `fae_top` is **not signed off**. It is routed
with no router marker and streamed to GDS on the partition's signed-off
views, and its whole `signoff run` of route-top-6 passes 27 checks, IR drop,
DRC, LVS and levels among them, and fails slack (-11.9 ps at SS on 4 lane
endpoints) and electrical (one clock spine pin at 135 ps). Open are those
two, the insertion delay and skew, the hold-buffer share and flat timing,
each in `signoff/pending`. Top figures are from run route-top-6 (flow of
commit 6191f12) unless a row names another run. `make signoff` was not run as
one command for these figures; its steps were run one by one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh` |
| Partition cells | about 23,000 | 25,167 synthesized with scan ports | signoff size |
| Partition setup at SS, hold at FF | clean | +3.4 ps, +2.3 ps (SIGNOFF PASS) | route-bank-2 |
| Top setup at SS | clean | -11.9 ps, 4 lane endpoints into `u_bank7` and `u_bank3` (miss; +3.4 ps in route-top-3) | route-top-6 |
| Top hold at FF | clean | +2.6 ps | route-top-6 |
| Max transition 120 ps data, 80 ps clock | clean | partition clean; top 1 pin over (`clock_spine_1_1/A`, 135 ps at SS) (miss; 0 in route-top-5's flow report) | route-top-6 |
| Partition utilization | 53% routed | 52.8% on 159 x 135 um | `checks/design_figures.sh`, route-bank-2 |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | route-top-6 |
| SLVT share | at most 28% per level | 4.7% partition, 4.3% top | `checks/design_figures.sh` |
| Hold buffers | under 8% of cell area | 6.8% partition, 12.8% top (miss; best 9.5% in route-top-2) | `checks/design_figures.sh` |
| Insertion delay, skew | at most 600 ps, 100 ps | flat timing at SS: 764.5 ps, skew 113.9 ps (miss; best 667.6 ps and 88.3 ps in route-top-2) | `checks/flat_timing.sh`, route-top-6 |
| Flat timing across the hierarchy | clean | setup -22.8 ps at SS (12 endpoints in `u_bank3` and `u_bank7`), hold -16.9 ps at FF (4 export endpoints fed by `exp_ready`) | `checks/flat_timing.sh`, route-top-6 |
| Static IR drop | 0.7% partition, 1.3% top | partition 0.37%; top 1.17% VDD, 1.18% VSS | route-bank-2, route-top-6 |
| Routing, DRC, LVS | clean | partition and top: 0 router markers, DRC and LVS pass | route-bank-2, route-top-6 |
| Scan shift through every chain | all chains | 12 partition chains, 107 top chains pass | `checks/scan_shift.sh --stage 6_final`, route-top-2 |
| Mutants | 26 of 30, 14 of 20 in control | pass at both levels | signoff mutants |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage |
| ECO figures (90 ps slew, 10 ps hold) | at most 4% of instances touched | 0.56% partition, 0.34% top miss them today | `checks/design_figures.sh` |

The top's IR drop now passes on a denser grid: M7 straps on the partitions'
middle lines every 5.344 um and an M8 and M9 mesh of 1.9 um straps every
9.6 um (run record top_route_3). That M7 grid left the clock trunk's spine
root branch slower, which brought the one slew pin and the later top
registers on flat timing. The setup misses closed in a probe by swapping 46
cells to their SLVT twins on the routed database, which has not yet been
made a flow stage. Next: a repeater on the spine root's east branch (or the
10.688 um M7 pitch, 1.27% of drop in a probe), the Vt-swap ECO stage, and a
clock tree that shares the clock gates' delay chains so that hold repair
needs fewer buffers.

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
| `checks/` | the project's own checks (floorplan and scan rules, four-state reset, commit latency, scan shift, flat timing, design figures) and CI steps |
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
  to GDS (the top after the partition's views, `make fae_bank-views`);
  `make LEVEL-report-final` writes the final reports; `make times` lists
  stage times. `make handoff LEVEL=...` collects GDS, LEF, Liberty, netlist,
  SPEF and SDC under `build/handoff/`.
- Sign-off: `make signoff` rebuilds both levels, runs `signoff run` on each,
  the partition first, and the project's own checks (flat timing with its
  planted fault, design figures, scan shift, four-state reset, commit latency).
  It takes hours and runs outside CI.
- Models: `make model` (outside CI, needs `rumur`).
