# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![rpe_top](runs/release/layout.png)

The picture shows the final database of run `release`, cells only (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The twelve 256x128 read-ahead and staging macros stand in one row along the south edge, the index and descriptor-queue macros on the north edge.

## Status

Release 1.0 is commit f0f6f15. Its release run, `make signoff` with `--record` from an empty build folder in a clean checkout of that commit, ends SIGNOFF OPEN: 27 checks pass, and the one open item is the `tool:` row of sign-off's RTL comparison, for which the lockstep simulation stands in. `signoff run --release` on the same database ends SIGNOFF FAIL on that row alone (28 checks pass, the record check among them), because a release lets no open item stand. The block is therefore not signed off with SIGNOFF PASS. Every own check of `make signoff` passed, `make views` built the hand-off views and their check passed, and CI passed on the release commit (26 minutes at 3 threads). The run record is `runs/release.rst`.

The 27 checks that pass cover the locked limits, the RTL and its bench (design, bench, coverage, mutants), gate-level simulation of both netlists, size, equivalence of the final netlist with the synthesized one, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack at every corner in both modes, clocks, electrical rules, constraints, exceptions and goals. Antenna, frozen, rebuilt, levels and faults have nothing to judge. Open is sign-off's RTL comparison, whose `tool:` row is under Open items.

The RTL is the frozen RTL with one change, the exact replay of a short extent (review case SR-4). The hand-off views, their check, the cell audit (`runs/cell-audit-release.rst`) and the integration notes (`doc/integration.rst`) all come from run `release`.

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `release` (sign-off bench, `test=workload`) |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `release` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `release` |
| Read-ahead level at least 25% of the share | 32.1% lowest at P = 6; 28.6% at P = 12 | `release`; `make bench-streams12` |
| Seek in at most 24 cycles | 20 cycles longest | `release` (`test=workload` and `test=seeks`) |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | +20.7 ps | `release` (sign-off) |
| Hold at FF, uncertainty 10 ps | +2.8 ps | `release` |
| Registers on port paths within 5% of the period of the clock mean | 40.4 ps at most (limit 62.5 ps) | `release` |
| Clock slew at most 60 ps at TT (sign-off's bar) | 44.4 ps at most, routed | `release` |
| Outline 1.4:1, 56% starting utilization | 290.304 x 207.360 um (1.4:1), 56.04% at RTL freeze, 58.63% with the length table | `scripts/check_floorplan.py` |
| Eight scan chains within 5% | 2,319 to 2,320 flops | `release` |
| Signals on M1 to M7, power on M8 and M9 | 0 nets above M7, 0 routing violations | `release` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 15.59% of 118,593 instances | `release` (`runs/cell-audit-release.rst`) |
| Static IR drop at most 3% per rail | VDD 2.32%, VSS 2.30% | `release` |
| About 50,000 placed cells | 118,593 instances, taps left out; 99,011 cells after synthesis | `release` |

Sign-off gives 161.6 mW at TT for the workload run, of which 125.9 mW are the macros (the fakeram views' own 45.9 mW and the specified 80 mW, `runs/signoff-clean-band.rst`).

The cell count is about twice the customer's estimate of 50,000, and the specification's planned size is 100,000. The size is in the fixed 256-bit datapaths and the hold cover of 2,244 macro inputs, not in per-stream state. On the final database of run `release` the 118,593 counted instances are 18,562 flops, 2 lockup latches, 99 clock gates, 3,810 clock-tree buffers and inverters (975 of them the builder's dummy loads), 13,939 hold delay cells, 9,489 repair and other buffers, 72,502 logic cells, 170 ties and 20 macros, beside 8,069 taps and row ends and 150,471 fill and decap cells. By unit, the packer holds 20,746 of the cells of synthesis, the read-ahead engine 20,231, the playback output 14,541, the scheduler 7,599, the index search 7,481, the read-ahead buffer 6,259, the register file 5,612 and the port slices about 8,400 (`runs/cell-audit-release.rst`).

The design is flat, so there is no timing across levels to add up.

### Sustained run

`test=workload` records and plays all six streams at full rate at the same time. These are its figures under sign-off in run `release`, whose power figure (161.6 mW at TT) used the activity of the same test on the final netlist.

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
| Window position | cycles 6,980 to 46,980 of a run of 47,413 cycles | `test=workload` |
| Activity of the power figure | `test=workload` on the final netlist, the whole run of 47,413 `clk` cycles from reset, of which the window is about 84% | `release` (sign-off power check) |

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

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the ten bench runs, FIGURE lines included) beside the flow, the cell-audit self-test, the flow through global placement, where the chains are stitched, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on it, and the floorplan and scan check (`scripts/check_floorplan.py --global-placement`) with its self-test. Placement legality, the reach of the supply grid and cells inside macro keep-outs need the detailed placement, so `make signoff` judges them on `3_place.odb` (`check-place`, `floorplan-final`, `floorplan-final-selftest`). On a clean checkout with an empty HOME and 6 threads (commit bebb188) CI took 28 minutes, of which global placement took 16 (`runs/ci-gplace.rst`), on commit f82c5a4 with 4 threads beside a sign-off run it took 30 minutes, on the release commit f0f6f15 with 3 threads beside the release run it took 26 minutes, and on commit cb9fd0f with 8 threads and the machine to itself 25 minutes, of which global placement took 14; the target is 20 and the limit 180.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, each rerun only when the content of its inputs changes). It then starts the sign-off run in the background, builds the hand-off views beside it (`make views`: database, GDS with its layer map, LEF with the M8 and M9 supply pins, Liberty for the slow and fast corners each from a session of its own, netlists with and without supply pins, SPEF for both corners, flat SDC for `func` and `shift` and the chip-level clock definitions; `scripts/check_views.py` reads every view back and compares port arcs with sign-off's port timing), and runs the project's own checks. `SIGNOFF_ARGS=--record` records the run's figures. The finish stage runs the timing ECO (`flow/eco.tcl`, `flow/eco_extract.tcl`, `flow/eco_apply.tcl`; `ECO=0` reports only) and then the flow's final report and GDS.

| Own check | Target | What it does |
|---|---|---|
| `clock_slew` in `make cts` | every clock pin at most 60 ps at TT before routing | `scripts/clock_slew.tcl` on `4_cts.odb`, so that routing never starts on a slow tree |
| `check-place` | legal placement, grid reach, constraints | `scripts/check_place.tcl` on `3_place.odb` |
| `audit`, `audit-selftest` | every routed instance approved, SLVT at most 32% | `scripts/audit_cells.tcl` on `6_final.odb`, with instances by class and unit |
| `audit-db-selftest` | the audit fails on a database with one removed cell | `tests/cases/audit_bad_db.tcl` swaps one gate of `6_final.odb` to its removed xp33 twin; the audit must pass the original and fail the copy on that instance alone |
| `views-check-selftest` | the views check fails on bad views | `tests/cases/views_bad_edit.py` truncates a model, empties a SPEF, strips the M8 supply pins and puts supply pins into the simulation netlist |
| `scan-sim`, `scan-sim-selftest` | eight working chains | `scripts/scan_shift.py` shifts through every chain of the final netlist and checks length, pattern and order |
| `reset-sim`, `reset-sim-selftest` | no control output unknown after reset | `tb/reset_4state/run.py`, four-state Icarus simulation of the final netlist through each reset |
| `lockstep-sim`, `lockstep-sim-selftest` | final netlist equal to the RTL (stands in for sign-off's `rtl` check) | `tb/lockstep/run.py` drives the RTL (Verilator) and the final netlist (Icarus) with seeded random stimulus, AXI4-Lite register traffic included, and compares every output but `scan_out` at every `clk` edge, four seeds of 20,000 cycles |
| `clock-report` | insertion delay and skew, port registers | `scripts/clock_report.tcl` on the routed layout with extracted parasitics |
| `floorplan-final`, `floorplan-final-selftest` | fixed outline, keep-outs, pin edges, layers, chains | `scripts/check_floorplan.py` on the placed database, which reports the utilization |
| `sram-test`, `sram-test-selftest` | a write replaces the word in every SRAM wrapper | `tb/sram/sram_wrapper_tb.sv`, which must fail on the kit's own 256-word models |
| `bench-streams12` | the workload and fewer streams at `STREAMS` = 12 | `tb/streams/run.py` builds the bench at twelve streams (P = 9 to 12) |

Each self-test runs its check on a damaged copy from `tests/cases/` or a known bad model and must see it fail. In run `release`, `make signoff` ran every own check on the final database and each passed. The lockstep simulation starts both designs with every register at 0 and compares every output bit, so it does not judge unknowns, which the reset simulation does. The SDC sets no clock-path slew limit, so the clock report does not judge clock slew; sign-off's clocks check does (60 ps at TT), and `scripts/clock_slew.tcl` holds the tree to the same bar before routing. `make signoff` fails if any own check fails or the sign-off command does not end in SIGNOFF PASS or OPEN.

Other targets: `make integration-figures` (the figures of the integration notes from one run, each corner timed in a session of its own with sign-off's SDC and SPEF; `integration-figures-selftest` must fail on a power table without leakage), `make sources` (bump feed points for IR drop), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Every miss stands in `signoff/pending` with its reason.

- The `rtl` check leaves registers unpaired on each side (78 of the RTL and 77 of the netlist on run `release`) and then reports all they feed as different. For clock-gated configuration words it names the RTL register by the top-level bus that the register drives and the netlist register by its instance. The flow already keeps flop names, so renaming in synthesis does not help (`runs/rtl-pairing.rst`). Its row is a `tool:` row, `equiv` proves the final netlist equal to the synthesized one, and the lockstep simulation stands in.
- The release is not signed off with SIGNOFF PASS. `signoff run --release` lets no open item stand, so it fails on the `rtl` row above.
- The margins are small. Setup is +20.7 ps at SS on the lookup path from `u_ra_engine` to the timestamp candidate of `u_pb_output` (27 cells, eight of them a slew repair chain) and on the W slice's load enable from `m_axi_wready`. Hold is +2.8 ps at FF on the index macros' address pins. The worst data slew is 317.7 ps against 320 ps.
- The views' Liberty models leave out the SDC's derates, so their port arcs are 17 to 44 ps shorter than sign-off's internal port delays. The chip level must apply the 5% on-chip variation and the 10% on the macros itself.
- The bench does not reach a turn that passes because a timestamp was not read from the index in time, nor a start, stop or seek in the same cycle as a length lookup. Builds of seven to eleven streams are not run.
- A playing stream close behind a live recording asks the index for the next extent's timestamp about every 5 cycles until it is written. A lookup of an entry that a newer lap has overwritten returns the newer value, like the region limit in the specification.
- The ECO session's summary of the worst setup slack after its flavor swaps was wrong on runs `closure` and `release` (-554.9 ps from `worst_slack` and `report_tns`). The path report that the same session prints next reads +20.74 ps for the worst path, as sign-off does, so only the summary figure is off, most likely from the timer's incremental update after the swaps. The ECO does not act on that figure after the swaps, and why the timer kept it was not looked into further.
- The outline is fixed at RTL freeze, so the utilization with the length table is 58.63% against the specification's 56%.
- `make integration-figures` is not one of the own checks of `make signoff`, and its self-test covers only the power table. Its timing sessions read the flow's libraries, while sign-off reads copies whose clock gates lose their `when` conditions, so a path ending at a clock gate's enable could read differently (on run `release` every worst slack agreed to 0.05 ps).
- CI takes 26 to 30 minutes against the aim of 20.

## RTL freeze

The RTL was frozen at commit ec75b20. Two changes followed. The first is the replay of short extents, whose reason is review case SR-4 and the failing runs `test=replay`, `test=gaps` and `test=errors` on the frozen RTL (each stopped at the first NVMe read past the end of a short extent). The second pins the written encoding of the eleven registers that Yosys takes for state machines (`fsm_encoding = "none"`). Its reason is sign-off's `rtl` report on release 1.0, where the state flops that synthesis had recoded were left without a partner and everything they fed was reported different (`runs/rtl-pairing.rst`). It changes neither function nor encoding. The earlier changes before the freeze were called for by runs: a plain register stage for the port channels whose receiver is always ready, registered drop events ahead of two 32-bit counters, and resets for the control outputs that the four-state reset simulation found unknown. Later RTL changes need a reason from a report, a review or a failing test.
