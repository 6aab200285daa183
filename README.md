# Missouri-RPE

Missouri-RPE is the record and playback engine of a radar and instrument recorder chip. It records capture streams from a 256-bit AXI4-Stream port into per-stream DRAM ring buffers over a 256-bit AXI4 master, moves them to the SSDs with NVMe write commands, and replays recorded streams through NVMe reads, a read-ahead buffer and a second 256-bit AXI4-Stream port. Both directions run at one beat per cycle at the same time, 25.6 GB/s each at 800 MHz. The block is `rpe_top`, implemented flat on ASAP7 with the approved cell list and twenty SRAM macros, with six streams per direction (`STREAMS` = 6).

![rpe_top](runs/release-1.3/layout.png)

The picture shows the final database of run `release-1.3`, cells only (macros blue with their pin edge red, flops green, buffers orange, other logic grey). The twelve 256x128 read-ahead and staging macros stand in one row along the south edge, the index and descriptor-queue macros on the north edge.

## Status

Release 1.4 is not signed off. It mends three faults of release 1.3 (`runs/release-1.4.rst`). The read-ahead engine copied a ring slot a second time when the read pointer came round the ring inside the share (one-packet extents, short last blocks, P of 1 to 4), so playback could send a packet one ring lap old. A `cfg_rst_n` that fell near an accepting `cfg_clk` edge could leave the AXI4-Lite front end with a mixed request that the register file then applied to a register nobody addressed. And the `shift` constraints held `scan_en` constant, so sign-off timed nothing from it. The bench runs `test=laps` and `test=reset_race` fail on the RTL of release 1.3 and pass on the release RTL (commit 761a720 and later), where the whole bench of 16 items passes together with the design, coverage and mutant checks. `scan_en` is now free in `shift`, and the own check `scan-en-timing` tests that every SE pin has a setup and a hold check from it.

The release RTL is laid out in run `release-1.4` (`runs/release-1.4.rst`), `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at commit a002f08, whose stages ran in one build folder and were each redone only where their inputs' content changed. The flow now builds its own `scan_en` tree before the clock tree (`flow/scan_enable_tree.tcl`: 853 buffers for 18,748 SE pins) and holds `scan_en` to 3 ns from the port in its `func` view. Detailed routing ended with 0 violations, and the ECO session read setup +10.0 ps at SS and hold +0.2 ps at FF. Sign-off of that run does not pass. Slack passes all 42 items, `shift` setup from `scan_en` among them, so the locked `shift` setup row is not used and `signoff/pending` stays empty. Crossings pass with the `shift` entry for the reset crossings that the free `scan_en` exposes. Electrical fails on data slew: 4 pins over the 320 ps limit at SS (worst 373.8 ps, `u_idx_search/place15875/A`, driven by the SLVT `OAI211xp5` `u_idx_search/_13641_`) and 14 at FF (worst 323.8 ps, in `u_ra_engine`). The ECO's flavor swaps left these 4 of 20 pins over its own limit at SS, since a faster flavor of the same cell does not drive that wire. Every other check that had something to judge passed, 27 in all, and the run ended `SIGNOFF FAIL rpe_top (not signed off): 27 passed; failed: electrical`; its figures are in `runs/signoff.csv` (setup +10.0 ps at SS, hold +0.2 ps at FF). `signoff run --release` was not run. Release 1.4 is therefore not signed off. On the bench of 761a720 the longest seek is 24 cycles, the limit, because the `SEEK` write reaches `clk` two `cfg_clk` cycles later; the throughput, underrun and read-ahead level figures are those of release 1.3.

The finish stage runs a slew ECO ahead of the timing ECO (`flow/eco_slew.tcl` and `flow/eco_slew_route.tcl`, first at commit ae37d83). On nets whose wire keeps a pin over 300 ps at SS or FF it places one buffer, beside the driver or at the far loads. On a copy of the final database of `release-1.4` (run `eco-slew`, `runs/eco-slew.rst`) it placed and routed 11 buffers, and the pins over 300 ps went from 40 to 1 at SS (314.8 ps, inside the 320 ps limit) and from 19 to 0 at FF; hold then read -1.2 ps at FF, which is why the timing ECO runs after it. Its first routing session routed the changed nets alone, with every other signal net held as special wires. Run `release-1.4d`, `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from an empty build folder of commit d0b6ff5, showed what that misses: the data slew misses of `release-1.4` were mended (electrical and slack pass, setup +10.0 ps at SS, hold +2.0 ps at FF), but sign-off ended `SIGNOFF FAIL rpe_top (not signed off): 25 passed; failed: routing, drc, lvs`, with 242 routing markers (corner spacing, end-of-line rules, a metal spacing and a short, `net14225` into a patch of `u_edf_sched/due[29]`) and 74 corner-to-corner DRC misses, all on nets that the ECO had routed again beside held nets. The router checks no end-of-line or corner rule against special wires, and the held copy lacked the wires' patches. The slew ECO now routes the whole block again from the route stage's guides, in a session of its own after the planning session, with the route stage's detailed routing (`runs/release-1.4.rst`). Run `release-1.4e`, `make signoff` of that flow (commit b608a74) in the build folder of `release-1.4d`, kept the stages through detailed routing and ran the finish stage again: the slew ECO's detailed routing of the whole block ended with 0 violations in 82 minutes, and the timing ECO read setup +10.7 ps at SS, hold +1.5 ps at FF and no pin over the slew limit at SS. Its sign-off ended `SIGNOFF PASS rpe_top: 28 passed` (setup +10.7 ps at SS, hold +1.5 ps at FF, figures in `runs/signoff.csv`); at this commit `signoff run --release` had not been run on it and not every own check of the make run had ended, so release 1.4 is not released and release 1.3 stays the released layout. Runs `release-1.4b` and `release-1.4c` were lost with their machines before sign-off.

Release 1.3 stays the signed-off layout: run `release-1.3`, commit e2f610c, on the RTL of release 1.3. That layout keeps the faults that release 1.4 mends. Its read-ahead engine can copy a ring slot twice and play a packet one ring lap old, its AXI4-Lite front end can apply a request mixed by a `cfg_rst_n` at an accepting edge to a register that nobody addressed, and its `shift` constraints hold `scan_en` constant, so sign-off timed nothing from `scan_en` on it. What follows describes that layout:

Release 1.3 recovers area and power with the function unchanged (`runs/release-1.3.rst`). The tree step stitches the scan chains again in the order of the built clock tree, so that chain neighbours share a leaf net on 16,709 of 18,529 links (6,074 before), repairs hold on those links to the 10 ps margin of global routing, leaves out the tree builder's dummy loads, and moves registers more than 80 um from the others of their clock gate to a copy of the gate beside them. The release run `release-1.3`, `make signoff` with `--record` from an empty build folder in a clean checkout of commit e2f610c, ends SIGNOFF PASS with all 28 checks passing, and `signoff run --release` on the same build, with an output folder of its own, ends SIGNOFF PASS with 29 checks passing, the record check among them. The block is signed off on that run, with setup met by +10.1 ps at SS, hold by +2.2 ps at FF, 36.3 ps of clock slew at TT and 94.0 ps of clock skew (release 1.2: +7.0 ps, +1.1 ps, 39.8 ps and 168.1 ps). It holds 4,360 hold delay cells (14,374), 988 of them on scan inputs (12,113), and 108,244 placed instances (119,692). Its standard cells draw 34.7 mW at TT on the workload (36.0 mW), 3.5% less, where the release aimed at 10%. Every own check of `make signoff` passed, and `make views` built the hand-off views, whose check passed. The make run was stopped, with every other process on the machine, during the lockstep simulation after sign-off had ended, and the last five own checks were then run with `make` on the same build. CI passed on commit e2f610c (29 minutes at 3 threads beside the release run).

Run `repro-1.3`, the same `make signoff` of commit b8c1724 (the flow of e2f610c) from an empty build folder on a replaced machine, also ends SIGNOFF PASS with every own check passing, and every figure that it records equals that of run `release-1.3` (`runs/release-1.3.rst`).

Release 1.2 was signed off on run `release-1.2c`, `make signoff` from an empty build folder of commit 808ec61 (`runs/release-1.2.rst`).

The checks that pass cover the locked limits, the RTL and its bench (design, bench, coverage, mutants), gate-level simulation of both netlists, size, equivalence of the final netlist with the synthesized one, the RTL comparison, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack at every corner in both modes, electrical rules, constraints, exceptions and goals. Antenna, frozen, rebuilt, levels and faults have nothing to judge.

The RTL is the frozen RTL with two changes, the exact replay of a short extent (review case SR-4) and the pinned state encodings (RTL freeze, below). The hand-off views, their check, the cell audit (`runs/cell-audit-release-1.3.rst`) and the integration notes (`doc/integration.rst`) come from run `release-1.3`.

| Target (specification) | Measured | Run |
|---|---|---|
| Capture throughput 25.6 GB/s | 25.6 GB/s | `release-1.3` (sign-off bench, `test=workload`) |
| Playback throughput 25.6 GB/s | 25.6 GB/s | `release-1.3` |
| No underrun in a 40,000-cycle concurrent run (640-cycle DRAM read latency) | 0 underruns | `release-1.3` |
| Read-ahead level at least 25% of the share | 32.1% lowest at P = 6; 28.6% at P = 12 | `release-1.3`; `make bench-streams12` |
| Seek in at most 24 cycles | 20 cycles longest | `release-1.3` (`test=workload` and `test=seeks`) |
| Core clock 800 MHz at SS with 5% OCV, setup uncertainty 30 ps | +10.1 ps | `release-1.3` (sign-off) |
| Hold at FF, uncertainty 10 ps | +2.2 ps | `release-1.3` |
| Registers on port paths within 5% of the period of the clock mean | 40.3 ps at most (limit 62.5 ps) | `release-1.3` |
| Clock slew at most 60 ps at TT (sign-off's bar) | 36.3 ps, 0 of 18,542 clock pins over | `release-1.3` |
| Outline 1.4:1, 56% starting utilization | 290.304 x 207.360 um (1.4:1), 56.04% at RTL freeze, 58.63% with the length table | `scripts/check_floorplan.py` |
| Eight scan chains within 5% | 2,317 to 2,318 flops | `release-1.3` |
| Signals on M1 to M7, power on M8 and M9 | 0 nets above M7, 0 routing violations | `release-1.3` |
| Every instance on the approved cell list, SLVT at most 32% | all approved, SLVT 16.20% of 108,264 instances | `release-1.3` (`runs/cell-audit-release-1.3.rst`) |
| Static IR drop at most 3% per rail | VDD 2.33%, VSS 2.31% | `release-1.3` |
| About 50,000 placed cells | 108,264 instances, taps left out; 99,227 cells after synthesis | `release-1.3` |

The release 1.3 targets are judged on run `release-1.3` against run `release-1.2c`.

| Release 1.3 target | Release 1.2 | Target | Measured |
|---|---|---|---|
| Hold delay cells, all (`scripts/hold_cells.tcl`) | 14,374 | at most 5,000 | 4,360 |
| Hold delay cells at scan inputs | 12,113 | at most 1,500 | 988 |
| Placed instances (sign-off's count) | 119,692 | at most 110,000 | 108,244 |
| Standard-cell power at TT, `test=workload` | 36.0 mW | at most 32.4 mW | 34.7 mW (-3.5%), missed |
| Clock skew (sign-off) | 168.1 ps | at most 120 ps | 94.0 ps |
| Clock slew at TT, routed, with the global-route bar | 39.8 ps | at most 60 ps | 36.3 ps, bar 36.0 ps |
| Setup at SS, hold at FF | +7.0, +1.1 ps | no less | +10.1, +2.2 ps |

Sign-off gives 160.6 mW at TT for the workload run (run `release-1.3`), of which 125.9 mW are the macros (the fakeram views' own 45.9 mW and the specified 80 mW, `runs/signoff-clean-band.rst`).

The cell count is about twice the customer's estimate of 50,000, and the specification's planned size is 100,000. The size is in the fixed 256-bit datapaths, not in per-stream state. On the final database of run `release-1.3` the 108,264 counted instances are 18,541 flops, 1 lockup latch, 113 clock gates (14 of them copies of a gate for far registers), 2,432 clock-tree buffers and inverters, 4,360 hold delay cells, 9,818 repair and other buffers, 72,809 logic cells, 170 ties and 20 macros, beside 8,069 taps and row ends and 152,013 fill and decap cells. Of the hold delay cells, 988 serve the scan inputs of the chains and 763 the macro inputs (`runs/release-1.3.rst`). By unit, the packer holds 20,809 of the cells of synthesis, the read-ahead engine 20,302, the playback output 14,749, the scheduler 7,599, the index search 7,371, the read-ahead buffer 6,259, the register file 5,664 and the port slices about 8,400 (`runs/cell-audit-release-1.3.rst`).

The design is flat, so there is no timing across levels to add up.

### Sustained run

`test=workload` records and plays all six streams at full rate at the same time. These are its figures under sign-off in run `release-1.3`, whose power figure (160.6 mW at TT) used the activity of the same test on the final netlist.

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
| Activity of the power figure | `test=workload` on the final netlist, the whole run of 47,413 `clk` cycles from reset, of which the window is about 84% | `release-1.3` (sign-off power check) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rpe_top.sv` is the top |
| `tb/`, `model/` | Self-checking testbench, reference model, plain macro models, Murphi protocol models, four-state reset simulation, scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and our own hooks for floorplan, power grid, scan, clock tree, repair, ECO and hand-off views |
| `scripts/` | Cell list, cell audit, floorplan and placement checks, scan shift simulation, lint, clock report, layout picture, instance classes with power by class, scan links by shared clock path, launch skew at macro inputs |
| `signoff/` | Sign-off configuration, its locked limits and the bump feed points, open items in `signoff/pending` when there are any |
| `doc/` | Specification, interface, integration notes, floorplan, protocol model and design review (reStructuredText) |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and the machine's sign-off command `signoff`, which is the project's sign-off. `make model` also needs rumur (Debian package `rumur`), which it installs when missing.

## Commands

The test command, which CI runs (`.ci/run` installs what it needs and calls it):

    make ci

It runs `signoff run signoff/rpe_top.toml --only lock,design,bench,coverage,mutants` (the twelve bench runs, FIGURE lines included) beside the flow, the cell-audit self-test, the flow through global placement, where the chains are stitched, the placement checks (`scripts/check_place.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) with their self-test, the cell audit of the placed database, `signoff run --early` on it, and the floorplan and scan check (`scripts/check_floorplan.py --global-placement`) with its self-test. Placement legality, the reach of the supply grid and cells inside macro keep-outs need the detailed placement, so `make signoff` judges them on `3_place.odb` (`check-place`, `floorplan-final`, `floorplan-final-selftest`). On a clean checkout with an empty HOME and 6 threads (commit bebb188) CI took 28 minutes, of which global placement took 16 (`runs/ci-gplace.rst`), on commit f82c5a4 with 4 threads beside a sign-off run it took 30 minutes, on the release commit f0f6f15 with 3 threads beside the release run it took 26 minutes, on commit cb9fd0f with 8 threads and the machine to itself 25 minutes, of which global placement took 14, on commits 4b6aa11 and 58d0e85 with 3 threads beside the release 1.1 run 34 and 35 minutes, on commits 72ba9e4, 0489e04 and 808ec61 with 3 threads beside the release 1.2 runs 27, 32 and 30 minutes, on commit 2ae33c3 with 3 threads beside a trial run 25 minutes, on commit e2f610c with 3 threads beside the release 1.3 run 29 minutes, and on commit e9d271d with 4 threads beside the flow and sign-off of run `layout-1.4` 45 minutes; the target is 20 and the limit 180.

`make signoff` builds every stage to GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, each rerun only when the content of its inputs changes). It then starts the sign-off run in the background, builds the hand-off views beside it (`make views`: database, GDS with its layer map, LEF with the M8 and M9 supply pins, Liberty for the slow and fast corners each from a session of its own, netlists with and without supply pins, SPEF for both corners, flat SDC for `func` and `shift` and the chip-level clock definitions; `scripts/check_views.py` reads every view back and compares port arcs with sign-off's port timing), and runs the project's own checks. `SIGNOFF_ARGS=--record` records the run's figures. The finish stage runs the slew ECO (`flow/eco_slew.tcl`, `flow/eco_slew_route.tcl`), then the timing ECO (`flow/eco.tcl`, `flow/eco_extract.tcl`, `flow/eco_apply.tcl`; `ECO=0` makes both report only) and then the flow's final report and GDS.

| Own check | Target | What it does |
|---|---|---|
| `clock_slew` in `make cts` | every clock pin at most 60 ps at TT on placement parasitics | `scripts/clock_slew.tcl` on `4_cts.odb` |
| `clock_slew` in `make grt` | every register, clock-gate and macro clock pin at most 51 ps at TT on global-route parasitics, before detailed routing | `scripts/clock_slew.tcl` on `5_1_grt.odb` with the parasitics that `flow/grt_repair.tcl` writes; 51 ps is sign-off's 60 ps less the factor of 1.17 by which routed leaf nets exceeded global routing on run `release-1.1` (`runs/clock-slew.rst`) |
| `check-place` | legal placement, grid reach, constraints | `scripts/check_place.tcl` on `3_place.odb` |
| `audit`, `audit-selftest` | every routed instance approved, SLVT at most 32% | `scripts/audit_cells.tcl` on `6_final.odb`, with instances by class and unit |
| `audit-db-selftest` | the audit fails on a database with one removed cell | `tests/cases/audit_bad_db.tcl` swaps one gate of `6_final.odb` to its removed xp33 twin; the audit must pass the original and fail the copy on that instance alone |
| `views-check-selftest` | the views check fails on bad views | `tests/cases/views_bad_edit.py` truncates a model, empties a SPEF, strips the M8 supply pins and puts supply pins into the simulation netlist |
| `scan-sim`, `scan-sim-selftest` | eight working chains | `scripts/scan_shift.py` shifts through every chain of the final netlist and checks length, pattern and order |
| `reset-sim`, `reset-sim-selftest` | no control output unknown after reset | `tb/reset_4state/run.py`, four-state Icarus simulation of the final netlist through each reset |
| `lockstep-sim`, `lockstep-sim-selftest` | final netlist equal to the RTL, beside sign-off's `rtl` check | `tb/lockstep/run.py` drives the RTL (Verilator) and the final netlist (Icarus) with seeded random stimulus, AXI4-Lite register traffic included, and compares every output but `scan_out` at every `clk` edge, four seeds of 20,000 cycles |
| `clock-report` | insertion delay and skew, port registers | `scripts/clock_report.tcl` on the routed layout with extracted parasitics |
| `floorplan-final`, `floorplan-final-selftest` | fixed outline, keep-outs, pin edges, layers, chains | `scripts/check_floorplan.py` on the placed database, which reports the utilization, and on the tree step's database, whose chains are those of the final netlist |
| `sram-test`, `sram-test-selftest` | a write replaces the word in every SRAM wrapper | `tb/sram/sram_wrapper_tb.sv`, which must fail on the kit's own 256-word models |
| `bench-streams12` | the workload and fewer streams at `STREAMS` = 12 | `tb/streams/run.py` builds the bench at twelve streams (P = 9 to 12) |
| `scan-en-timing`, `scan-en-timing-selftest` | `scan_en` timed in `shift` | `scripts/scan_en_timing.tcl` on `6_final.odb` with the `shift` SDC: every SE pin of the scan flops and clock gates must have a setup and a hold check from `scan_en`; the self-test appends `set_case_analysis 1` on `scan_en` (`tests/cases/scan_en_case_bad.sdc`) and must see every pin untimed |

Each self-test runs its check on a damaged copy from `tests/cases/` or a known bad model and must see it fail. In run `release-1.3`, every own check ran on the final database and each passed, the last five with `make` after the make run was stopped. The lockstep simulation starts both designs with every register at 0 and compares every output bit, so it does not judge unknowns, which the reset simulation does. The SDC sets no clock-path slew limit, so the clock report does not judge clock slew; sign-off's clocks check does (60 ps at TT). `scripts/clock_slew.tcl` holds the tree to that bar on placement parasitics after the tree step, and to 51 ps on global-route parasitics before detailed routing, because placement parasitics read routed leaf nets up to 1.52 times low on run `release-1.1` (`runs/clock-slew.rst`). On run `release-1.2` the second bar read 41.3 ps and the routed tree 41.1 ps, and on run `release-1.3` 36.0 and 36.3 ps. `make signoff` fails if any own check fails or the sign-off command does not end in SIGNOFF PASS or OPEN.

Other targets: `make integration-figures` (the figures of the integration notes from one run, each corner timed in a session of its own with sign-off's SDC and SPEF; `integration-figures-selftest` must fail on a power table without leakage), `make sources` (bump feed points for IR drop), `make model` (Murphi models, outside CI), `make rtl-lint`. `build/` holds every result and can be a link to a cache folder.

## Open items

Run `release-1.3` left nothing in `signoff/pending`.

- Release 1.4 is not released. Run `release-1.4e` ends SIGNOFF PASS, but `signoff run --release` has not been run on it and its own checks had not all ended at this commit (`runs/release-1.4.rst`).
- The slew ECO leaves the output port `scan_out[4]` at 403.5 ps under the SDC's load (run `eco-slew`), since sign-off judges instance pins only, and one of its buffers sits at the far loads of a weak driver, whose input read 314.8 ps at SS on that run.
- Global routing's incremental update can stop setup repair with GRT-0228 on this design. `flow/grt_repair.tcl` then routes the whole design again and repairs once more, which served in run `release-1.4`; the cause in the router was not traced.
- The hold margin of run `release-1.4` in the ECO session is +0.2 ps at FF, on a macro data input.

- Release 1.3's target of at least 10% less standard-cell power is missed on run `release-1.3` (`runs/release-1.3.rst`). Its standard cells draw 34.7 mW against 36.0 mW (-3.5%), where the target is 32.4 mW. The dummy loads, their load on the leaf nets and most hold cells are gone, while 13.5 mW is internal power at the flops' clock pins and 12.1 mW is in the tree. Of the flops, 6,670 draw 6.57 mW while their outputs toggle in at most one cycle of a thousand of the workload (`scripts/idle_flops.py`: skid buffers, burst and descriptor queues, the idle index search). Clock gates on them would reach the target, but each is an RTL change that this release did not make. Three changes at the tree and its loads (chains in tree order, leaves of BUFx4, no dummy loads) took out 1.3 mW.
- The tree builder does not balance the splits of the tree step and of global routing again. On release 1.2 these splits took sign-off's clock skew from 117.4 to 168.1 ps, and a hold miss of run `release-1.2` (-0.1 ps at FF) was closed by a flavor swap on a leaf buffer after routing. Release 1.3 moves the far registers of a clock gate to a copy of the gate, which brings the skew to 94.0 ps and the splitter's buffers from 156 to 87, but the builder's own clustering and level balance spread the latencies further on trial `tree-b` and are not used.
- The margins are small. Setup is +10.1 ps at SS, from the input `m_axi_arready` into `u_ar_slice`. Hold is +2.2 ps at FF. The worst data slew is 317.7 ps against 320 ps. `cfg_clk` may arrive at most 4.3 ps after `clk` at the pins (`doc/integration.rst`). Port skew of `clk` rose from 30.1 to 40.3 ps (limit 62.5 ps) at the reset synchronizer's second stage. The mean of all registers, from which it is measured, moved 5.6 ps earlier, because the latest gated registers now hang on gate copies. That is about half of the rise, and the rest was not traced (`runs/release-1.3.rst`, run `cause-1.3`).
- Hold cells on macro inputs rose from 617 to 763 between runs `release-1.2c` and `release-1.3`. On one placement (run `cause-1.3`), the tree step of release 1.3 clocks the registers that launch the staging write data 4.6 ps earlier against the macros than that of release 1.2, because the gated registers came earlier, and the staging inputs took 95 more cells. The read-ahead columns took 68 more with 0.7 ps more launch skew, which is not explained. The rise on other data inputs (1,084 to 2,068) is a move between classes: hold cells that reach a data input, counted under scan or under other, fell from 2,635 to 2,161 on that placement.
- The guard bands of the two clock-slew bars rest on one run's measurement, with seven leaf nets above 40 ps. A leaf net below 40 ps read up to 1.87 times its global-route figure on run `release-1.1` (+16.2 ps at most), which the 51 ps bar would not cover between 44 and 51 ps. On run `release-1.2` the global-route figure was within 20% of the routed one on every leaf net, and on run `release-1.3` the bar read 36.0 ps against 36.3 ps routed.
- The views' Liberty models leave out the SDC's derates, so their port arcs are shorter than sign-off's internal port delays (18 to 67 ps on run `release-1.3`). The chip level must apply the 5% on-chip variation and the 10% on the macros itself.
- The bench does not reach a turn that passes because a timestamp was not read from the index in time, nor a start, stop or seek in the same cycle as a length lookup. Builds of seven to eleven streams are not run.
- A playing stream close behind a live recording asks the index for the next extent's timestamp about every 5 cycles until it is written. A lookup of an entry that a newer lap has overwritten returns the newer value, like the region limit in the specification.
- The ECO session's summary of the worst setup slack after its flavor swaps was wrong on runs `closure` and `release` (-554.9 ps from `worst_slack` and `report_tns`, where the session's own path report read +20.74 ps). On runs `release-1.1` and `release-1.2b` it read 9.7 and 7.0 ps, as sign-off does. Why the timer kept the wrong figure on the earlier runs was not looked into.
- The outline is fixed at RTL freeze, so the utilization with the length table is 58.63% against the specification's 56%.
- `make integration-figures` is not one of the own checks of `make signoff`, and its self-test covers only the power table. Its timing sessions read the flow's libraries, while sign-off reads copies whose clock gates lose their `when` conditions, so a path ending at a clock gate's enable could read differently.
- CI takes 25 to 66 minutes against the aim of 20: 51 minutes on commit 691ee7c at 3 threads beside a layout run.

## RTL freeze

The RTL was frozen at commit ec75b20. Four changes followed. The first is the replay of short extents, whose reason is review case SR-4 and the failing runs `test=replay`, `test=gaps` and `test=errors` on the frozen RTL (each stopped at the first NVMe read past the end of a short extent). The second pins the written encoding of the eleven registers that Yosys takes for state machines (`fsm_encoding = "none"`). Its reason is sign-off's `rtl` report on release 1.0, where the state flops that synthesis had recoded were left without a partner and everything they fed was reported different (`runs/rtl-pairing.rst`). It changes neither function nor encoding. The third keeps a ring slot whose last burst has been requested out of the read-ahead engine's read pointer until that burst lands, so that each slot is copied once for each NVMe read into it; its reason is `test=laps`, which fails on the RTL before it with a burst copied twice and packets one ring lap old. The fourth makes the AXI4-Lite front end wait two more `cfg_clk` edges, through Gray-coded states, before a request goes to `clk`, and only if its synchronized reset has not been seen; its reason is `test=reset_race`, which fails on the RTL before it with configuration registers that nobody addressed written (`runs/release-1.4.rst`). The earlier changes before the freeze were called for by runs: a plain register stage for the port channels whose receiver is always ready, registered drop events ahead of two 32-bit counters, and resets for the control outputs that the four-state reset simulation found unknown. Later RTL changes need a reason from a report, a review or a failing test.
