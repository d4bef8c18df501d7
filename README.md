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
spine (run route-top-8, flow of commit c6688cf, see the run table).*

## Status

The design is **not signed off**. It is signed off only when one `make
signoff` from a clean checkout with an empty build folder passes every step
at both levels, and that run has not been made yet.

The last whole sign-off runs are route-bank-2 (flow of commit df20ca8) and
route-top-8 (flow of commit c6688cf), each SIGNOFF PASS (figures in
`runs/signoff.csv`). Their project checks then missed the insertion delay
(739.2 ps), flat setup (-0.2 ps) and the 80 ps clock transition (top trunk
108.5 ps, partition tap 93.6 ps). The causes and fixes are in run record
top_route_5: the top's trunk dropped to M4 under the supply via stacks (now a
12-row clock band and SLVT repeaters), the partition's timing model left the
derates out of its input arcs (now rewritten from derated checks), and a
partition root wire had no repeater (now one every 60 um).

With those fixes (commit 362e773), route-top-9 on route-bank-3 reads flat
setup +20.0 ps and hold +16.9 ps at SS and an insertion delay of 619.3 ps,
still 19 ps over, and route-bank-3's sign-off fails its electrical check on
17 data pins at 123.2 ps. Neither new database has had a whole sign-off run.
Open items are in `signoff/pending` and below. Figures in the table are from
route-bank-2 and route-top-8 unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Uniform throughput | at least 0.8 records/cycle | 0.924 | signoff bench |
| Repeated-record throughput | 1.0 records/cycle | 1.000 | signoff bench |
| Commit latency | at most 13 cycles | 12 (four keys in one bank), 9 (one key) | `checks/commit_latency.sh` |
| Cells as placed | about 200,000 | 321,047: eight partitions of 35,123 (logic 23,322, clock tree 1,405, repair 5,471, hold 4,925) and the top 40,063; the plan counted synthesized cells only, and repair and hold buffers add 40% in the partition | `checks/design_figures.sh`, route-bank-2, route-top-8 |
| Partition cells | about 23,000 | 25,167 synthesized with scan ports | signoff size |
| Partition setup at SS, hold at FF | clean | +3.4 ps, +2.3 ps (SIGNOFF PASS) | route-bank-2 |
| Top setup at SS | clean | +22.9 ps (SIGNOFF PASS), worst at a lane into `u_bank3` | route-top-8 |
| Top hold at FF | clean | +7.2 ps (SIGNOFF PASS) | route-top-8 |
| Max transition 120 ps data, 80 ps clock | clean | route-top-8 and route-bank-2 pass sign-off; clock transition check: top 100.6 ps at SS on one time-sync trunk pin (route-top-9, 108.5 ps in route-top-8), partition 80.6 ps on 7 subtree pins (route-bank-3, 93.6 ps in route-bank-2); route-bank-3 misses 120 ps on 17 data pins (123.2 ps) | `checks/clock_transition.sh`, signoff electrical |
| Partition utilization | 53% routed | 52.8% on 159 x 135 um | `checks/design_figures.sh`, route-bank-2 |
| Outline | 2:1 top, 12 um channels | 684 x 342 um, partitions 159 x 135 um | route-top-8 |
| SLVT share | at most 28% per level | 4.7% partition, 4.6% top | `checks/design_figures.sh` |
| Hold buffers | under 8% of cell area | 6.8% partition, 6.2% top (12.8% in route-top-6, 10.6% in route-top-7) | `checks/design_figures.sh`, route-top-8 |
| Insertion delay, skew | at most 600 ps, 100 ps | flat timing at SS: 619.3 ps (miss, 739.2 ps in route-top-8), skew 83.6 ps | `checks/flat_timing.sh`, route-top-9 |
| Flat timing across the hierarchy | clean | setup +20.0 ps, hold +16.9 ps at SS (route-top-9; FF and shift not yet run); -0.2 ps in route-top-8 | `checks/flat_timing.sh`, route-top-9 |
| Static IR drop | 0.7% partition, 1.3% top | partition 0.37%; top 1.17% VDD, 1.18% VSS | route-bank-2, route-top-8 |
| Routing, DRC, LVS | clean | partition and top: 0 router markers, DRC and LVS pass | route-bank-2, route-top-8 |
| Scan shift through every chain | all chains | 12 partition chains, 107 top chains pass | `checks/scan_shift.sh --stage 6_final`, route-top-8 |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 of 30, 18 of 20 in control; top 29 of 30, 20 of 20; three survivors argued equivalent in doc/verification.rst | signoff mutants, commit 0aebe32 |
| Coverage | 90% lines and branches | passes at both levels | signoff coverage |
| ECO figures (90 ps slew, 10 ps hold) | at most 4% of instances touched | 0.56% partition, 0.35% top miss them today | `checks/design_figures.sh` |

Closure of the top (run record top_route_4): the spine tree now takes steps
of at most 80 um, which took the one slew pin away; a closure stage swaps the
cells of paths under 20 ps of setup to their SLVT twins on the routed
database, with no wire moved (`flow/vt_swap.tcl`, 69 cells in route-top-8);
and the top's scan chains are cut into blocks of 40 flops under one clock
gate each, which took the hold buffers from 10.6% to 6.2% of cell area.
Open: the insertion delay (the partition registers alone average 682.5 ps
on flat timing at SS), flat setup on one lane (-0.2 ps) and the top's clock
trunk buffer inputs above 80 ps, each in `signoff/pending`.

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
  to GDS (the top after the partition's views, `make fae_bank-views`), with
  the closure stage of Vt swaps on the routed database (`vt_swap`) before fill;
  `make LEVEL-report-final` writes the final reports; `make times` lists
  stage times. `make handoff REVISION=base LEVEL=...` collects GDS, LEF,
  Liberty, netlist, SPEF and SDC of a routed level under
  `build/handoff/REVISION/LEVEL/` (`REVISION=eco` from `build/eco/`, and
  `make handoff-all` for both revisions and levels), without running the flow.
- Sign-off: `make signoff` rebuilds both levels, runs `signoff run` on each,
  the partition first, and the project's own checks (flat timing with its
  planted fault, design figures, scan shift, four-state reset, commit latency).
  It takes hours and runs outside CI. With `SIGNOFF_RECORD=--record` the
  sign-off runs write their figures to `runs/signoff.csv`, after a change that
  moves them.
- Models: `make model` (outside CI, needs `rumur`).
