# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![rpe_top](runs/clean-band/layout.png)

The picture shows the final database of run `clean-band`, cells only (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The twelve 256x128 read-ahead and staging macros stand in one row along the south edge, the index and descriptor-queue macros on the north edge, each queue macro 2.16 um below its index macro.

## Status

The RTL is frozen at commit ec75b20. `make signoff` ran from a clean checkout to its end in 2 hours 46 minutes (run `clean-band`, commit d81f52b, 14 threads, `runs/clean-band.rst`): synthesis, floorplan, placement, clock trees, global and detailed routing with no router violation, the timing ECO, GDS, the hand-off views, the sign-off command in `func` and `shift` at the slow, typical and fast corners, and every own check. Its sign-off ended SIGNOFF FAIL only because the routing and IR rows in `signoff/pending` had nothing left to excuse (`runs/signoff-clean-band.rst`).

That run's chains were the first in the intended band order. Earlier, each chain ran in x order alone over the full core height, which on run `eco-row` added up to 628 mm of flop to flop distance against 1.5 m of routed signal wire, and caused most of its slow pins. With the bands the routed wire halved, detailed routing took 1 hour 16 minutes, and setup, hold, routing, DRC, LVS and IR drop all pass.

The finish stage then gained a slew step in the ECO, and `make signoff` was run again in the same tree, where only the finish stage and what follows were redone (run `eco-band`, `runs/eco-band.rst`). It ends SIGNOFF OPEN with 26 checks passing and rtl and clocks open. The block is not signed off. Every miss stands in `signoff/pending`.

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `test=workload` under sign-off (`eco-band` run) |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `test=workload` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `test=workload` |
| Read-ahead level at least 25% of the share | 32.1% lowest | `test=workload` |
| Seek in at most 24 cycles | 20 cycles longest, as seen on the AXI4-Lite side | `test=workload` and `test=seeks` |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | +10.1 ps at SS in `func` (from `m_axi_wready` into `u_w_slice`); every setup item met in `func` and `shift` at SS, TT and FF | sign-off timing on `eco-band` |
| Hold at FF, uncertainty 10 ps | +2.0 ps at FF in `func` and `shift`; every hold item met at every corner | sign-off timing on `eco-band` |
| Registers on port paths within 5% of the period of the clock mean | 43.7 ps at most at SS (at most 62.5) | sign-off clocks on `eco-band` |
| Clock slew at most 60 ps at TT (sign-off's bar) | 105.3 ps at 4 of 16,784 clock pins | sign-off clocks on `eco-band` |
| Outline 1.4:1, 56% starting utilization | 1.4:1, 56.04% at the floorplan, 56.43% placed | `clean-band`, `scripts/check_floorplan.py` |
| Eight scan chains within 5% | 2,096 to 2,099 flops, 0.14% apart, every chain shifts intact on the final netlist | `eco-band`, `scripts/scan_shift.py` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 767,698 um of wire, no router violation | `clean-band` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 16.93% of 103,662 instances | `eco-band`, `scripts/audit_cells.tcl` |
| Static IR drop at most 3% per rail | VDD 2.22%, VSS 2.32% (bump feed points, macro power as specified) | sign-off ir on `eco-band` |
| About 50,000 cells | 103,642 placed cells (see below) | sign-off on `eco-band` |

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

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the eight bench runs, FIGURE lines included), the cell-audit self-test, the flow through placement, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.py`) with its self-test. On a clean checkout with an empty HOME and 6 threads (commit 3cb5260) it took 49 minutes, of which placement took 27; the target is 20 and the limit 180.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, each rerun only when the content of its inputs changes). It then starts the sign-off run in the background, builds the hand-off views beside it (`make views`: GDS, LEF, Liberty for the slow and fast corners each from a session of its own, netlists, SPEF and SDC), and runs the project's own checks. `SIGNOFF_ARGS=--record` records the run's figures. The finish stage runs the timing ECO (`flow/eco.tcl`, `flow/eco_extract.tcl`, `flow/eco_apply.tcl`; `ECO=0` reports only) and then the flow's final report and GDS.

| Own check | Target | What it does |
|---|---|---|
| `audit`, `audit-selftest` | every routed instance approved, SLVT at most 32% | `scripts/audit_cells.tcl` on `6_final.odb` |
| `scan-sim`, `scan-sim-selftest` | eight working chains | `scripts/scan_shift.py` shifts through every chain of the final netlist and checks length, pattern and order |
| `reset-sim`, `reset-sim-selftest` | no control output unknown after reset | `tb/reset_4state/run.py`, four-state Icarus simulation of the final netlist through each reset |
| `lockstep-sim`, `lockstep-sim-selftest` | final netlist equal to the RTL (stands in for sign-off's `rtl` check) | `tb/lockstep/run.py` drives the RTL (Verilator) and the final netlist (Icarus) with one seeded random stimulus, AXI4-Lite register traffic included, and compares every output but `scan_out` at every `clk` edge |
| `clock-report` | insertion delay and skew, port registers | `scripts/clock_report.tcl` on the routed layout with extracted parasitics |
| `floorplan-final` | outline, 56% starting utilization, keep-outs, pin edges, layers, chains | `scripts/check_floorplan.py` on the placed database |

Each self-test runs its check on a damaged copy from `tests/cases/` and must see it fail. In run `eco-band`, `make signoff` ran every own check on the final database and each passed: the views and their check, the audit, the scan shift, four-state reset and lockstep simulations, each with its self-test (the lockstep simulation compared 12,566,400 output bits over 14,960 cycles), the clock report and `floorplan-final`. The lockstep simulation starts both designs with every register at 0 and compares every output bit, so it does not judge unknowns, which the reset simulation does. The SDC sets no clock-path slew limit, so the clock report does not judge clock slew; sign-off's clocks check does (60 ps at TT). `make signoff` fails if any own check fails or the sign-off command does not end in SIGNOFF PASS or OPEN.

Other targets: `make sources` (bump feed points for IR drop), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Every miss stands in `signoff/pending` with its reason.

- Four clock pins reach 105.3 ps of slew at TT against sign-off's 60 ps (run `eco-band`). The register `u_cap_packer/g_stream[3].stopping` is placed 100 um from the leaf buffer of stream 3's gated ring clock, which drives it and eight registers near the buffer. The tree step needs to give such a register a buffer or a clock gate of its own.
- The `rtl` check cannot pair about 230 registers and then reports all they feed as different (1 output, 1,900 register next states, 40 macro inputs). Most are clock-gated configuration words that the final netlist names by instance and the RTL by the top-level wire they drive. On run `eco-row` it listed 32 registers as only in the RTL and as only in the final netlist under the same name. Its row in `signoff/pending` is a `tool:` row, `equiv` proves the final netlist equal to the synthesized one, and the lockstep simulation stands in. Flat synthesis was tried and left more registers unpaired (5 outputs, 1,735 next states).
- The cell count is about twice the customer's planned 50,000 (103,642 placed cells at six streams, run `eco-band`).
- Replay of an extent closed short (a capture stop or timestamp gap) sends the unwritten remainder of that extent, because playback does not know a short extent's length (second review case SR-4 in `doc/design_review.rst`).
- The bench catches 30 of 30 drawn mutants and 20 of 20 in control logic (bars 26 and 14), with 99.5% of lines and 98.65% of branches covered. What the bench does not check is listed in `doc/specification.rst`.

## RTL freeze

The RTL is frozen at commit ec75b20. The last changes were called for by runs: a plain register stage for the port channels whose receiver is always ready (the skid path was dead logic with 3,410 slew violations), registered drop events ahead of two 32-bit counters (16 ps short at placement), and resets for the control outputs that the four-state reset simulation found unknown. Later RTL changes need a reason from a report, a review or a failing test.
