# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![rpe_top](runs/route-row/layout.png)

The picture shows the routed database of run `route-row`, cells only (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The twelve 256x128 read-ahead and staging macros stand in one row along the south edge, the index and descriptor-queue macros on the north edge.

## Status

The RTL is frozen at commit ec75b20. The block is placed, its clock trees are built, and it is routed (run `route-row`: 5 router violations left after 64 iterations, four of them where the index macros abut the queue macros). The sign-off groups were run on it side by side (`runs/signoff-route-row.rst`): the function, logic, placement, grid, macro, antenna, power and constraint checks pass, and setup (-29.2 ps), hold (-5.5 ps), port skew (72.5 ps on one register), clock and signal slew, IR drop on VDD (3.29%), routing, DRC, LVS and the RTL comparison miss. Most routing, DRC and LVS markers come from the router's patches, which the ECO hook's early extraction dropped. The scripted ECO has not yet been run to repair them. The block is not signed off. The status of every sign-off check is given below and in `signoff/pending`.

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `test=workload` under sign-off, commit 40c6651 |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `test=workload` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `test=workload` |
| Read-ahead level at least 25% of the share | 32.1% lowest | `test=workload` |
| Seek in at most 24 cycles | 20 cycles longest, as seen on the AXI4-Lite side | `test=workload` and `test=seeks` |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | -29.2 ps in `func`, 106 endpoints (clock gate enables) | sign-off timing on `route-row` |
| Hold at FF, uncertainty 10 ps | -5.5 ps in `func` and `shift`, 22 endpoints | sign-off timing on `route-row` |
| Registers on port paths within 5% of the period of the clock mean | -75.3 to +32.3 ps at SS on the routed database (extracted parasitics) | `route-row`, `scripts/clock_report.tcl` |
| Outline 1.4:1, 56% starting utilization | 1.4:1, 56.04% at the floorplan, 57.0% placed | `place-row`, `scripts/check_floorplan.py` |
| Eight scan chains within 5% | 2,097 to 2,098 flops, 0.05% apart, every chain shifts intact on the final netlist | `route-row`, `scripts/scan_shift.py` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 1,499,460 um of wire, 5 router violations | `route-row` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 17.11% of 102,698 instances | `route-row`, `scripts/audit_cells.tcl` |
| Static IR drop at most 3% per rail | VDD 3.29%, VSS within the limit (bump feed points, macro power as specified) | sign-off ir on `route-row` |
| About 50,000 cells | 95,874 placed instances (see below) | `place-row` |

The cell count is about twice the customer's planned figure. Trial synthesis gave 105,053 cells at eight streams and 93,285 at six, so `STREAMS` was set to six, which comes nearest. The sign-off limits plan 100,000 cells. The reasons are recorded in `runs/place-s6.rst`.

The design is flat, so there is no timing across levels to add up.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rpe_top.sv` is the top |
| `tb/`, `model/` | Self-checking testbench, reference model, plain macro models, Murphi protocol models, four-state reset simulation, scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and our own hooks for floorplan, power grid, scan, clock tree, repair, ECO and hand-off views |
| `scripts/` | Cell list, cell audit, floorplan and placement checks, scan shift simulation, lint, clock report, layout picture |
| `signoff/` | Sign-off configuration, its locked limits and the bump feed points, open items in `signoff/pending` |
| `doc/` | Specification, interface, integration notes, floorplan, protocol model and design review (reStructuredText) |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and the machine's sign-off command `signoff`, which is the project's sign-off. `make model` also needs rumur (Debian package `rumur`), which it installs when missing.

## Commands

The test command, which CI runs (`.ci/run` installs what it needs and calls it):

    make ci

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the eight bench runs, FIGURE lines included), the cell-audit self-test, the flow through placement, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.py`) with its self-test. On a clean checkout with an empty HOME and 8 threads (commit ae6554a) it took 52 minutes, of which placement took 30; the target is 20 and the limit 180.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, each rerun only when the content of its inputs changes), the hand-off views (`make views`: GDS, LEF, Liberty for the slow and fast corners each from a session of its own, netlists, SPEF and SDC), then the project's own checks and the sign-off run:

| Own check | Target | What it does |
|---|---|---|
| `audit`, `audit-selftest` | every routed instance approved, SLVT at most 32% | `scripts/audit_cells.tcl` on `6_final.odb` |
| `scan-sim`, `scan-sim-selftest` | eight working chains | `scripts/scan_shift.py` shifts through every chain of the final netlist and checks length, pattern and order |
| `reset-sim`, `reset-sim-selftest` | no control output unknown after reset | `tb/reset_4state/run.py`, four-state Icarus simulation of the final netlist through each reset |
| `clock-report` | insertion delay and skew, port registers | `scripts/clock_report.tcl` on the routed layout with extracted parasitics |
| `floorplan-final` | outline, 56% starting utilization, keep-outs, pin edges, layers, chains | `scripts/check_floorplan.py` on the placed database |

Each self-test runs its check on a damaged copy from `tests/cases/` and must see it fail. On the routed database of run `route-row` every own check passed: the audit, the scan shift simulation and the four-state reset simulation, each with its self-test, the clock report and `floorplan-final`. The SDC sets no clock-path slew limit, so the clock report does not judge clock slew. `make signoff` fails if any own check fails. It has not yet been run from a clean checkout.

Other targets: `make sources` (bump feed points for IR drop), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Every miss stands in `signoff/pending` with its reason.

- The routed database of `route-row` has 5 router violations (four where each index macro abuts its queue macro, which a gap in the floorplan removes), setup -29.2 ps on clock gate enables and hold -6.1 ps (`runs/route-row.rst`). The ECO that repairs them is scripted (`flow/eco.tcl`) but has not been run. `make signoff` has not been run from a clean checkout.
- The cell count is about twice the customer's planned 50,000 (95,874 placed instances at six streams).
- Replay of an extent closed short (a capture stop or timestamp gap) sends the unwritten remainder of that extent, because playback does not know a short extent's length (second review case SR-4 in `doc/design_review.rst`).
- The bench catches 30 of 30 drawn mutants and 20 of 20 in control logic (bars 26 and 14), with 99.5% of lines and 98.65% of branches covered. What the bench does not check is listed in `doc/specification.rst`.

## RTL freeze

The RTL is frozen at commit ec75b20. The last changes were called for by runs: a plain register stage for the port channels whose receiver is always ready (the skid path was dead logic with 3,410 slew violations), registered drop events ahead of two 32-bit counters (16 ps short at placement), and resets for the control outputs that the four-state reset simulation found unknown. Later RTL changes need a reason from a report, a review or a failing test.
