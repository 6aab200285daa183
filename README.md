# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![Placed rpe_top](runs/place-main/layout.png)

The picture shows the placement of run `place-main` (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The read-ahead and staging columns stand on the south edge, the index and descriptor-queue macros on the north edge of the east region.

## Status

The RTL, testbench and reference model are complete at full size, and the block is placed on its designed floorplan. It is not signed off: clock tree, routing, GDS and the complete sign-off run have not been done yet, and several targets are open (see below and `signoff/pending`).

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `test=workload`, commit b6478dc |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `test=workload` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `test=workload` |
| Read-ahead level at least 25% of the share | 32.1% lowest | `test=workload` |
| Seek in at most 24 cycles | 20 cycles longest, as seen on the AXI4-Lite side | `test=workload` and `test=seeks` |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | WNS -15.9 ps, TNS -19.9 ps after placement (ideal clocks, placement parasitics), +63.5 ps at commit 78ed92a | CI placement at commit ae6554a, `place-main` |
| Hold at FF | -36.3 ps after the trial tree and hold repair (scan shift paths) | `route-trial`, commit 78ed92a |
| Outline 1.4:1, 56% starting utilization | 1.4:1, 56.0% at the floorplan, 56.9% placed | `place-main`, `scripts/check_floorplan.py` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 19.8% of 92,693 instances (placed, before the tree) | CI placement at commit ae6554a, `scripts/audit_cells.tcl` |
| Eight scan chains within 5% | 2,174 to 2,175 flops, 0.05% apart | CI placement at commit ae6554a, `scripts/check_floorplan.py` |
| Signals on M1 to M7, power on M8 and M9 | settings only (not routed) | `scripts/check_floorplan.py` |
| Static IR drop at most 3% per rail | not run | |
| About 50,000 cells | 102,307 placed instances (see below) | `place-main` |

The cell count is about twice the customer's planned figure. Trial synthesis gave 105,053 cells at eight streams and 93,285 at six, so `STREAMS` was set to six, which comes nearest. The sign-off limits plan 100,000 cells. The reasons are recorded in `runs/place-s6.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rpe_top.sv` is the top |
| `tb/`, `model/` | Self-checking testbench, reference model, plain macro models, Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and our own hooks for floorplan, power grid, scan, clock tree and repair |
| `scripts/` | Cell list, cell audit, floorplan and placement checks, lint, clock report, layout picture |
| `signoff/` | Sign-off configuration and its locked limits, open items in `signoff/pending` |
| `doc/` | Specification, interface, integration notes, floorplan, protocol model and design review (reStructuredText) |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and the machine's sign-off command `signoff`. `make model` also needs rumur (Debian package `rumur`), which it installs when missing.

## Commands

The test command, which CI runs (`.ci/run` installs what it needs and calls it):

    make ci

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the eight bench runs, FIGURE lines included), the cell-audit self-test, the flow through placement, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.py`) with its self-test. On a clean checkout with an empty HOME and 8 threads (`NUM_CORES=8 .ci/run`, commit ae6554a) it took 52 minutes, of which placement took 30; the target is 20 and the limit 180.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` (one database each, rerun only when the content of their inputs changes), `make views` (hand-off views), `make signoff` (every stage to GDS, then the complete sign-off run), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Every miss stands in `signoff/pending` with its reason. In short:

- The block is placed, not routed. A trial clock tree on the placement of `place-main` met setup (+11.8 ps) but left hold at -36 ps on scan shift paths and port registers up to +68 ps from the clock mean, and its global routing did not converge: the west strip and the macro channels overflow (`runs/route-trial.rst`). The floorplan must give them more room before routing. The complete sign-off run, GDS, hand-off views and `make signoff` from a clean checkout have not been run, so every layout, timing and deck check of `signoff` is open.
- 3,410 maximum-slew violations on untimed nets of the capture port slice, and two 32-bit error counters 16 ps short at placement (`runs/ci-place.rst`).
- Gate-level simulation, equivalence, crossings and the four-state reset simulation need the final netlist and have not been run.
- Static IR drop has not been analysed. The grid of the plan is built (`doc/floorplan.rst`), and the bump sources are not yet in the sign-off configuration.
- The cell count is about twice the customer's planned 50,000 (102,307 placed instances at six streams).
- Replay of an extent closed short (a capture stop or timestamp gap) sends the unwritten remainder of that extent, because playback does not know a short extent's length (second review case SR-4 in `doc/design_review.rst`).
- The bench catches 28 of 30 drawn mutants and 20 of 20 in control logic (bars 26 and 14). The two survivors and what the bench does not check are listed in `doc/design_review.rst` and `doc/specification.rst`.

The RTL is not frozen yet.
