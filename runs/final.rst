Run final: make signoff from a clean checkout with the length table
===================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone of commit
7e706c7 with an empty ``build/``. Against run ``eco-band`` (frozen RTL) the
commit carries the replay of short extents in the RTL (review case SR-4), the
fixed outline of RTL freeze, the clock-slew step of the tree and its check,
and the lockstep simulation over four seeds.

Synthesis and floorplan
-----------------------

The length table, its lookups and the extent-start marks added 12,737 cells
to synthesis, most of them in the playback output (+5,408), the read-ahead
engine (+3,852) and the index search (+3,198)::

    design 86439 -> 99176 cells, area 30,863 -> 32,252 um2
    Floorplan: cells 12935.1 um2, macros 21107.3 um2, die 290.304 x 207.360 um,
      core 285.984 x 203.040 um, utilization 58.63%

The outline stayed fixed, so the utilization at the floorplan rose from
56.04% to 58.63%, and 59% after placement.

Placement, tree and global routing
----------------------------------

The scan stitch made eight chains of 2,319 and 2,320 flops with 38.4 mm of
flop to flop distance. The tree step added 58 BUFx12 for clock slew in two
rounds, most of them on gated context branches of the packer, where the
builder had left registers 95 um from their leaf driver::

    Clock tree: round 1, clkbuf_slew_5120437 for 7 of 7 loads of
      clknet_4_10__leaf_u_cap_packer/g_stream[5].context_clk, 94.7 um from BUFx12_ASAP7_75t_L
    Clock tree: 58 buffers for clock slew in 2 rounds
    clock_slew: PASS, 26402 pins (18564 register, 99 gate, 20 macro, 7719 tree),
      worst 44.7 ps at clkbuf_leaf_32_clk_regs/A, 0 over 60.0 ps

This is the typical corner with placement estimates. On run ``eco-band`` the
tree had four register pins at 105.3 ps after routing. The port registers of
``clk`` lie -45.9 to +12.5 ps from the mean of all registers (late, slow
corner), and ``cfg_clk`` is balanced to 419.3 ps against 418.4 ps.

Global routing ended with no overflow, after 89 hold delay cells::

    Hold fix: 89 delay cells, 0 endpoints left short
    worst slack max 10.40
    worst slack min 10.02
    Total          6479733       1467468           22.65%             0 /  0 /  0

==============================  ===========  ===========
Stage time                      clean-band   final
==============================  ===========  ===========
Synthesis                       4 min        4 min
Floorplan                       3 min        5 min
Placement                       22 min       29 min
Clock tree                      10 min       16 min
Global routing                  11 min       13 min
==============================  ===========  ===========

The machine also ran the function checks and gate-level simulations beside
this run, so the stage times are not comparable one to one.

Detailed routing and sign-off
-----------------------------

The router needed six iterations to reach no violations (44,798, 6,362, 4,856,
215, 9, 0) in 91 minutes with 14 threads and a peak of 43.3 GB, for 851 mm of
wire. The run then finished (ECO and final report 12 minutes, views and
sign-off after it), but the own checks were stopped during the lockstep
simulation. Sign-off ended::

    SIGNOFF FAIL rpe_top (not signed off): 23 passed; failed: mutants, gatesim,
      slack, electrical; open: rtl
    fail setup/func/SS: -0.031714 ns (at least 0), m_axi_wready to
      u_w_slice/m_data[6]$_DFFE_PP_/D; 3 of 39377 endpoints miss
    fail slew/func/SS: 26 pins over; worst u_pb_slice/_5479_/D 0.3407 ns (at most 0.32)
    fail final/test=replay: fails from seed1, seed2, seed3, ones: BENCH FAIL at
      cycle 37745: the stopped recording was not all written to the SSD within 8000 cycles

Hold was met (+2.7 ps at FF), and routing, DRC, LVS, IR drop, clocks,
power and the grid passed. ``mutants`` and the synthesized netlist's
``test=replay`` failed on this commit's bench, as described below.

The setup miss is a port path. ``m_axi_wready`` reaches the load enable of
the W slice's output register through an HB4xp67 (RVT) that the tree step's
hold repair put on the input, at 162 ps of the path at the slow corner. The
paths through it had 72.5 ps of hold slack at the fast corner on the routed
database, so the cell was far longer than hold needs there. The ECO held every
delay cell out of its setup repair. It now first moves delay cells on failing
paths to faster flavors where the hold margin keeps. On this run's routed
database that gives setup +16.6 ps and hold +2.7 ps (flow/eco.tcl, run by hand).

The slew misses are on one net, the 118-load enable of the playback slice's
skid register, driven by a BUFx8 (SLVT). Its loads sit in a box of 10 by 17
um, and the router gave it 136 um of M2 to M4 with 441 vias, so the far pins
see 340 ps where the global routing estimate read 148 ps. Nets of 57 to 92
loads reached 286 to 298 ps. The global routing repair now splits nets of
more than 64 loads (153 nets here) ahead of its timing and hold repairs.

With the corrected bench of commit 01ca541, ``signoff run --only gatesim`` on
this run's databases gives::

    FAIL  gatesim      19 of 20 items passed, 395 s
      fail final/test=replay: fails from seed1, seed2, seed3, ones: BENCH FAIL at cycle 37745:
        the stopped recording was not all written to the SSD within 8000 cycles

The synthesized netlist passed the same test with every start value. The
three models ran the test to different lengths (RTL 100,147 cycles and 971
NVMe commands, synthesized netlist 96,951 and 886, final netlist 106,499 and
948), although ``equiv`` proves the final netlist equal to the synthesized
one. A register dump of both netlists from the same start values showed them
equal up to cycle 648, where ``u_b_slice.main_valid`` differed because the
DRAM model had raised ``m_axi_bvalid`` in a different cycle. The bench models
drew from the simulator's one shared generator, so the order in which
Verilator ran the processes of a cycle, which depends on the model, decided
which process got which number. The bench now gives every process a stream of
its own, seeded from ``+seed`` and the stream's name. With it, the RTL and
both netlists of this run give the same run of ``test=replay`` (97,549
cycles, 889 NVMe commands), and ``signoff run --only gatesim`` on this run's
databases passes 20 of 20 items. The lockstep simulation of the RTL against
this run's final netlist (seed 1, 19,960 cycles compared, run by hand) passed.

Checks of the global placement
------------------------------

The CI checks were run by hand on this run's ``3_3_place_gp.odb`` with the
scripts of the later commit 01ca541, which equal those of 7e706c7 except that
the floorplan check reports the utilization instead of judging it::

    check_place: PASS (func, and shift)
    AUDIT PASS, SLVT 17.52% of the counted instances
    report  utilization: 58.99% of 58066 um2 (cells 13147, macros 21107), 56.04% at RTL freeze
    floorplan check: 0 failed

Bench correction after this commit
----------------------------------

Sign-off's function checks on this commit fail in ``mutants``, and the
gate-level simulation of the synthesized netlist fails, in the same run and
cycle::

    with no mutant on, run test=replay of rpe_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL at cycle 30610: stream 3 write burst 0x120013d000 beat 0 tag 13000000000012d0,
      expected 13000000000012c0
    fail synth/test=replay: fails from seed1, seed2, seed3, ones: (the same line)

A trace of both simulations shows staging full (32 packets claimed) during the
64 one-packet extents of stream 3 in both, and the port traffic of the
netlist differing from the RTL's from cycle 791 on, where the RTL issues the
first NVMe command and the netlist does not yet. From there the netlist's
timing differs, and one packet goes missing from the DRAM writes, the pattern
of a packet dropped for a full staging, which the specification allows. The
bench did not expect a drop there. It now marks those packets as possible
drops, as it does in its overflow phase, and resolves them from the later
bursts. With that, sign-off's function checks pass (mutants 30 of 30 and 20
of 20, coverage 99.39% of lines and 98.57% of branches). The difference at
cycle 791 came from the bench's shared random generator (see the section on
sign-off above): the netlist saw other ready and response timings from the
bench models, not other behaviour of the design.

``signoff run --early`` on the same database passed (lock, placement,
exceptions, constrained and sdc). The cell audit of ``5_1_grt.odb`` counts
116,689 instances without taps, SLVT 15.69%, every cell approved::

    flops 18562, clock gates 99, other logic 59737, buffers and inverters from synthesis 18709,
    port and repair buffers 2894, hold cells 12722, clock tree 3774, ties 170, macros 20

Sign-off's ``gatesim`` check on the synthesized netlist of this run
(``1_2_yosys.v``, also standing in for the final netlist in a copy of the
configuration) with the corrected bench::

    PASS  gatesim      20 of 20 items passed, 659 s
