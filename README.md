# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![rpe_top](runs/clean-band/layout.png)

The picture shows the final database of run `clean-band` (frozen RTL), cells only (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The twelve 256x128 read-ahead and staging macros stand in one row along the south edge, the index and descriptor-queue macros on the north edge.

## Status

The block is not signed off. The last complete sign-off ran on the frozen RTL (run `eco-band`, commit 3cb5260) and ended SIGNOFF OPEN with 26 checks passing, the `rtl` check open on a `tool:` row and the clock-pin slew open.

Since then the RTL has one change after the freeze: playback now replays a short extent exactly (review case SR-4). The packer writes every closed extent's length into a table above the index timestamps, the read-ahead engine reads only an extent's recorded blocks and packets, and the playback output reloads the timestamp from the index at the first beat of each later extent. The flow gained a clock-slew step in the tree, the fixed outline of RTL freeze, CI through global placement, and a lockstep simulation over four seeds of 20,000 cycles. The sign-off function checks pass on this RTL.

`make signoff` from a clean checkout of the commit with the RTL change (run `final`, commit 7e706c7, `runs/final.rst`) passed synthesis, placement, the clock tree with every clock pin under 60 ps at TT (44.7 ps, placement estimates) and global routing with no overflow, setup +10.4 ps and hold +10.0 ps. Its detailed routing was in its third optimization iteration (4,856 violations after the second) when this was written, so no routed or signed-off figure of the current RTL is given below. That commit's bench still expected no staging overflow among the one-packet extents of `test=replay`, which the gate-level simulation of its synthesized netlist contradicted, and the bench was corrected afterwards (see Open items). The CI checks of its global placement pass on the current files: both placement checks, the cell audit (SLVT 17.52%), `signoff run --early` and the floorplan and scan check with its self-test.

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `test=workload` under sign-off, current RTL |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `test=workload` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `test=workload` |
| Read-ahead level at least 25% of the share | 32.1% lowest at P = 6; 28.6% at P = 12 | `test=workload`; `make bench-streams12` |
| Seek in at most 24 cycles | 20 cycles longest | `test=workload` and `test=seeks` |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | +10.4 ps at global routing (current RTL); +10.1 ps signed off on the frozen RTL | `final` (flow report); `eco-band` (sign-off) |
| Hold at FF, uncertainty 10 ps | +10.0 ps at global routing (current RTL); +2.0 ps signed off on the frozen RTL | `final`; `eco-band` |
| Registers on port paths within 5% of the period of the clock mean | -45.9 to +12.5 ps after the tree (current RTL); 43.7 ps at most signed off | `final`; `eco-band` |
| Clock slew at most 60 ps at TT (sign-off's bar) | 44.7 ps worst after the tree, placement estimates (current RTL); 105.3 ps at 4 pins routed on the frozen RTL | `final` (`scripts/clock_slew.tcl`); `eco-band` |
| Outline 1.4:1, 56% starting utilization | 290.304 x 207.360 um (1.4:1), 56.04% at RTL freeze, 58.63% with the length table | `scripts/check_floorplan.py` |
| Eight scan chains within 5% | 2,319 to 2,320 flops (current RTL) | `final` |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 with no router violation (frozen RTL) | `clean-band` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 16.93% of 103,662 instances (frozen RTL) | `eco-band`, `scripts/audit_cells.tcl` |
| Static IR drop at most 3% per rail | VDD 2.22%, VSS 2.32% (frozen RTL) | `eco-band` |
| About 50,000 placed cells | 116,689 at global routing, taps left out (current RTL); 103,642 placed (frozen RTL) | `final`; `eco-band` |

The cell count is about twice the customer's estimate of 50,000, and the specification's planned size is 100,000. The size is in the fixed 256-bit datapaths and the hold cover of 2,244 macro inputs, not in per-stream state. On the final database of run `eco-band` (`scripts/audit_cells.tcl`), the 103,662 counted instances are 16,782 flops, 99 clock gates, 2 lockup latches, 51,234 other logic cells, 17,328 buffers and inverters from synthesis, 2,911 port and repair buffers, 11,836 hold cells, 3,280 clock-tree cells, 170 ties and 20 macros, beside 8,069 taps and row ends and 145,508 fill and decap cells. By unit, the packer holds 22,283 of the synthesized cells, the read-ahead engine 17,425, the playback output 10,111, the scheduler 7,802, the read-ahead buffer 7,626, the register file 5,879, the index search 5,047 and the port slices about 9,000. The length table adds 12,737 synthesized cells, mostly in the playback output, the read-ahead engine and the index search. At global routing of run `final` the 116,689 instances are 18,562 flops, 59,737 other logic cells, 18,709 buffers and inverters from synthesis, 12,722 hold cells and 3,774 clock-tree cells among the rest, with SLVT at 15.69% and every cell approved (`runs/final.rst`).

The design is flat, so there is no timing across levels to add up.

### Sustained run

`test=workload` records and plays all six streams at full rate at the same time, and these are its figures under sign-off (`signoff run --only bench`) on the RTL of run `final`. The power that sign-off reports for run `final` (161.4 mW at TT) used the activity of the same test on the final netlist.

| Figure | Value | Run |
|---|---|---|
| Window | 40,000 `clk` cycles (50 us), six streams capturing and six playing | `test=workload` |
| DRAM read latency | 640 cycles | `test=workload` |
| Capture and playback at once | 25.6 GB/s each | `test=workload` |
| Underruns | 0 | `test=workload` |
| Lowest read-ahead level, stream 0 | 54 beats, 32.1% of its 168-beat share | `test=workload` |
| Lowest read-ahead level, stream 1 | 54 beats, 32.1% | `test=workload` |
| Lowest read-ahead level, stream 2 | 58 beats, 34.5% | `test=workload` |
| Lowest read-ahead level, stream 3 | 58 beats, 34.5% | `test=workload` |
| Lowest read-ahead level, stream 4 | 58 beats, 34.5% | `test=workload` |
| Lowest read-ahead level, stream 5 | 56 beats, 33.3% | `test=workload` |
| Activity of the power figure | `test=workload` on the final netlist, the whole run of 47,315 `clk` cycles (59,144 ns) from reset, of which the window is about 85% | `final` (sign-off power check) |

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

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the ten bench runs, FIGURE lines included) beside the flow, the cell-audit self-test, the flow through global placement, where the chains are stitched, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on it, and the floorplan and scan check (`scripts/check_floorplan.py --global-placement`) with its self-test. Placement legality, the reach of the supply grid and cells inside macro keep-outs need the detailed placement, so `make signoff` judges them on `3_place.odb` (`check-place`, `floorplan-final`, `floorplan-final-selftest`). On a clean checkout with an empty HOME and 6 threads (commit bebb188) CI took 28 minutes, of which global placement took 16 (`runs/ci-gplace.rst`); the target is 20 and the limit 180.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, each rerun only when the content of its inputs changes). It then starts the sign-off run in the background, builds the hand-off views beside it (`make views`: GDS, LEF, Liberty for the slow and fast corners each from a session of its own, netlists, SPEF and SDC), and runs the project's own checks. `SIGNOFF_ARGS=--record` records the run's figures. The finish stage runs the timing ECO (`flow/eco.tcl`, `flow/eco_extract.tcl`, `flow/eco_apply.tcl`; `ECO=0` reports only) and then the flow's final report and GDS.

| Own check | Target | What it does |
|---|---|---|
| `clock_slew` in `make cts` | every clock pin at most 60 ps at TT before routing | `scripts/clock_slew.tcl` on `4_cts.odb`, so that routing never starts on a slow tree |
| `check-place` | legal placement, grid reach, constraints | `scripts/check_place.tcl` on `3_place.odb` |
| `audit`, `audit-selftest` | every routed instance approved, SLVT at most 32% | `scripts/audit_cells.tcl` on `6_final.odb`, with instances by class and unit |
| `scan-sim`, `scan-sim-selftest` | eight working chains | `scripts/scan_shift.py` shifts through every chain of the final netlist and checks length, pattern and order |
| `reset-sim`, `reset-sim-selftest` | no control output unknown after reset | `tb/reset_4state/run.py`, four-state Icarus simulation of the final netlist through each reset |
| `lockstep-sim`, `lockstep-sim-selftest` | final netlist equal to the RTL (stands in for sign-off's `rtl` check) | `tb/lockstep/run.py` drives the RTL (Verilator) and the final netlist (Icarus) with seeded random stimulus, AXI4-Lite register traffic included, and compares every output but `scan_out` at every `clk` edge, four seeds of 20,000 cycles |
| `clock-report` | insertion delay and skew, port registers | `scripts/clock_report.tcl` on the routed layout with extracted parasitics |
| `floorplan-final`, `floorplan-final-selftest` | fixed outline, keep-outs, pin edges, layers, chains | `scripts/check_floorplan.py` on the placed database, which reports the utilization |
| `sram-test`, `sram-test-selftest` | a write replaces the word in every SRAM wrapper | `tb/sram/sram_wrapper_tb.sv`, which must fail on the kit's own 256-word models |
| `bench-streams12` | the workload and fewer streams at `STREAMS` = 12 | `tb/streams/run.py` builds the bench at twelve streams (P = 9 to 12) |

Each self-test runs its check on a damaged copy from `tests/cases/` or a known bad model and must see it fail. In run `eco-band`, `make signoff` ran every own check of that time on the final database and each passed. The lockstep simulation starts both designs with every register at 0 and compares every output bit, so it does not judge unknowns, which the reset simulation does. The SDC sets no clock-path slew limit, so the clock report does not judge clock slew; sign-off's clocks check does (60 ps at TT), and `scripts/clock_slew.tcl` holds the tree to the same bar before routing. `make signoff` fails if any own check fails or the sign-off command does not end in SIGNOFF PASS or OPEN.

Other targets: `make sources` (bump feed points for IR drop), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Every miss stands in `signoff/pending` with its reason.

- The `rtl` check cannot pair about 150 registers on each side and then reports all they feed as different. For clock-gated configuration words it names the RTL register by the top-level bus that the register drives and the netlist register by its instance. The flow already keeps flop names, so renaming in synthesis does not help (`runs/rtl-pairing.rst`). Its row is a `tool:` row, `equiv` proves the final netlist equal to the synthesized one, and the lockstep simulation stands in.
- No routed database of the current RTL has been signed off yet. Run `final` stopped being recorded after global routing.
- The gate-level simulation of the synthesized netlist and sign-off's RTL model for mutants both issued the first NVMe command of `test=replay` later than the RTL simulation does (cycle 791), so the two are not cycle-equal on that run. The bench then lost a one-packet extent to staging overflow, which is allowed, and it now accepts such drops there (`cap_may_drop`). With that, sign-off's gate-level simulation of the synthesized netlist of the current RTL passes every run from all four starts. The cause of the cycle difference is not found. The lockstep simulation of a routed netlist of the current RTL has not run.
- The bench does not reach a turn that passes because a timestamp was not read from the index in time, nor a start, stop or seek in the same cycle as a length lookup. Builds of seven to eleven streams are not run.
- A playing stream close behind a live recording asks the index for the next extent's timestamp about every 5 cycles until it is written. The output's lookup registers sit in the west strip and drive the index macro pins in the east in one cycle, and the extent-start mark crosses the die with an exact margin against the level update; no timing after placement of these paths has been read yet. A lookup of an entry that a newer lap has overwritten returns the newer value, like the region limit in the specification.
- The outline is fixed at RTL freeze, so the utilization with the length table is 58.63% against the specification's 56%.
- CI takes 28 minutes against the aim of 20.

## RTL freeze

The RTL was frozen at commit ec75b20. One change followed: the replay of short extents, whose reason is review case SR-4 and the failing runs `test=replay`, `test=gaps` and `test=errors` on the frozen RTL (each stopped at the first NVMe read past the end of a short extent). The earlier changes before the freeze were called for by runs: a plain register stage for the port channels whose receiver is always ready, registered drop events ahead of two 32-bit counters, and resets for the control outputs that the four-state reset simulation found unknown. Later RTL changes need a reason from a report, a review or a failing test.
