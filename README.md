# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![rpe_top](runs/eco-row/layout.png)

The picture shows the final database of run `eco-row` (the routed database of run `route-row` after the timing ECO), cells only (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The twelve 256x128 read-ahead and staging macros stand in one row along the south edge, the index and descriptor-queue macros on the north edge.

## Status

The RTL is frozen at commit ec75b20. The block is placed, its clock trees are built and it is routed (run `route-row`: 5 router violations left after 64 iterations, four of them where the index macros abut the queue macros). The finish stage was reworked and run again on that routed database (run `eco-row`, `runs/eco-row.rst`): extraction now runs on a copy, so the router's patches reach the database and GDS, and a timing ECO of flavor swaps only repairs setup and hold without new wires. One complete `signoff run` on it, in `func` and `shift` at the slow, typical and fast corners (`runs/signoff-eco-row.rst`, figures recorded in `runs/signoff.csv`), ends SIGNOFF OPEN: 23 checks pass, setup and hold among them, and rtl, routing, ir, clocks and electrical are open. DRC (on the 126 of 630 windows that the command draws) and LVS now pass. The block is not signed off. Every miss stands in `signoff/pending`.

The flow at HEAD also has changes that no routed database has yet: a 2.16 um gap between the index and queue macros, 1.6 um M8 straps over the whole core, port buffers on `scan_in`, and slew and capacitance repair 20% and 10% inside Liberty's limits. `make signoff` was started from a clean checkout with them (run `clean-gap`, `runs/clean-gap.rst`) and stopped in global routing after 2 hours 46 minutes, so it has not yet run to its end.

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `test=workload` under sign-off (`eco-row` run) |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `test=workload` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `test=workload` |
| Read-ahead level at least 25% of the share | 32.1% lowest | `test=workload` |
| Seek in at most 24 cycles | 20 cycles longest, as seen on the AXI4-Lite side | `test=workload` and `test=seeks` |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | +0.2 ps at SS in `func` (from `m_axi_wready` into `u_w_slice`); every setup item met in `func` and `shift` at SS, TT and FF | sign-off timing on `eco-row` |
| Hold at FF, uncertainty 10 ps | +1.8 ps at FF in `func` and `shift`; every hold item met at every corner | sign-off timing on `eco-row` |
| Registers on port paths within 5% of the period of the clock mean | one register 72.6 ps before the mean at SS (at most 62.5) | sign-off clocks on `eco-row` |
| Outline 1.4:1, 56% starting utilization | 1.4:1, 56.04% at the floorplan, 57.0% placed | `place-row`, `scripts/check_floorplan.py` |
| Eight scan chains within 5% | 2,097 to 2,098 flops, 0.05% apart, every chain shifts intact on the final netlist | `eco-row`, `scripts/scan_shift.py` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 1,499,460 um of wire, 5 router violations | `route-row` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 17.13% of 102,698 instances | `eco-row`, `scripts/audit_cells.tcl` |
| Static IR drop at most 3% per rail | VDD 3.29%, VSS within the limit (bump feed points, macro power as specified) | sign-off ir on `eco-row` |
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

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the eight bench runs, FIGURE lines included), the cell-audit self-test, the flow through placement, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.py`) with its self-test. On a clean checkout with an empty HOME and 6 threads (commit fc20488) it took 50 minutes, of which placement took 33; the target is 20 and the limit 180.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, each rerun only when the content of its inputs changes). It then starts the sign-off run in the background, builds the hand-off views beside it (`make views`: GDS, LEF, Liberty for the slow and fast corners each from a session of its own, netlists, SPEF and SDC), and runs the project's own checks. `SIGNOFF_ARGS=--record` records the run's figures. The finish stage runs the timing ECO (`flow/eco.tcl`, `flow/eco_extract.tcl`, `flow/eco_apply.tcl`; `ECO=0` reports only) and then the flow's final report and GDS.

| Own check | Target | What it does |
|---|---|---|
| `audit`, `audit-selftest` | every routed instance approved, SLVT at most 32% | `scripts/audit_cells.tcl` on `6_final.odb` |
| `scan-sim`, `scan-sim-selftest` | eight working chains | `scripts/scan_shift.py` shifts through every chain of the final netlist and checks length, pattern and order |
| `reset-sim`, `reset-sim-selftest` | no control output unknown after reset | `tb/reset_4state/run.py`, four-state Icarus simulation of the final netlist through each reset |
| `clock-report` | insertion delay and skew, port registers | `scripts/clock_report.tcl` on the routed layout with extracted parasitics |
| `floorplan-final` | outline, 56% starting utilization, keep-outs, pin edges, layers, chains | `scripts/check_floorplan.py` on the placed database |

Each self-test runs its check on a damaged copy from `tests/cases/` and must see it fail. On the final database of run `eco-row` every own check passed, each run on its own: the audit, the scan shift simulation and the four-state reset simulation, each with its self-test, the clock report and `floorplan-final`, and the views and their check. The SDC sets no clock-path slew limit, so the clock report does not judge clock slew; sign-off's clocks check does (60 ps at TT). `make signoff` fails if any own check fails. It has not yet run from a clean checkout to its end (run `clean-gap`).

Other targets: `make sources` (bump feed points for IR drop), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Every miss stands in `signoff/pending` with its reason.

- Setup and hold are met on run `eco-row`, with +0.2 and +1.8 ps to spare. One port register is 72.6 ps before the clk mean at SS, and 17 clock pins of a gated staging branch reach 119 ps of slew at TT against 60 ps, where the register `hold_last` sits 100 um from the branch's second-level buffer.
- 2,095 pins are over the slew limit at SS, most of them inputs of the delay cells that the hold fix puts at the endpoints after global routing, and `scan_in[5]` has no port buffer on that database. A second `repair_design` after the delay cells undid them (run `clean-gap`) and is not used.
- IR drop on VDD is 3.29% on that database, at the queue macros under the index block; the grid at HEAD has wider M8 there, not yet analysed.
- The router left 5 violations on `route-row`, four where each index macro abuts its queue macro; the floorplan at HEAD has the gap, not yet routed.
- The `rtl` check finds the final netlist different from the RTL (1 output, 1,965 register next states, 40 macro inputs). The synthesized netlist gives the same result, and `equiv` proves the final netlist equal to it. The unpaired registers are ones that synthesis merged or recoded, or that the RTL names by their output nets; why the pairing fails is not settled.
- `make signoff` has not run from a clean checkout to its end (run `clean-gap`, stopped in global routing).
- The cell count is about twice the customer's planned 50,000 (95,874 placed instances at six streams).
- Replay of an extent closed short (a capture stop or timestamp gap) sends the unwritten remainder of that extent, because playback does not know a short extent's length (second review case SR-4 in `doc/design_review.rst`).
- The bench catches 30 of 30 drawn mutants and 20 of 20 in control logic (bars 26 and 14), with 99.5% of lines and 98.65% of branches covered. What the bench does not check is listed in `doc/specification.rst`.

## RTL freeze

The RTL is frozen at commit ec75b20. The last changes were called for by runs: a plain register stage for the port channels whose receiver is always ready (the skid path was dead logic with 3,410 slew violations), registered drop events ahead of two 32-bit counters (16 ps short at placement), and resets for the control outputs that the four-state reset simulation found unknown. Later RTL changes need a reason from a report, a review or a failing test.
