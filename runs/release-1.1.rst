Run release-1.1: release 1.1 of rpe_top
=======================================

Release 1.1 pins the written encoding of the state registers, so that
sign-off's RTL comparison pairs every register (``rtl-pairing.rst``). The
release run was ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a
clean checkout of commit 4b6aa11 with an empty ``build/`` folder (run
``release-1.1a``). Every stage ran from nothing, and the RTL comparison
passed on the placed database during the run. The ECO of the finish stage
left one hold path at -4.8 ps, so sign-off was stopped, and the ECO was
changed three times. Each change redid the finish stage and what follows in
the same tree, and the stages up to detailed routing were kept, because their
inputs had not changed. No run from an empty build was made of the last
commit.

.. image:: release-1.1/layout.png

===============  =======  =====================================================  ===========================
Run              Commit   Change                                                 Result
===============  =======  =====================================================  ===========================
release-1.1a     4b6aa11  pinned state encodings, every stage from nothing       ECO: hold -4.8 ps at FF
release-1.1b     e943cdb  the ECO's hold walk runs again while hold is short     SIGNOFF FAIL on clocks
release-1.1c     5f7f2b4  the walk stops at the register that starts the path    ECO: hold -5.2 ps, stopped
release-1.1      d1aa0d2  the walk passes the register again, with a slew guard  SIGNOFF FAIL on clocks
===============  =======  =====================================================  ===========================

Run ``release-1.1`` also has the reset simulation's bench fix (commit
d1b9fc9) and gives the figures below. Its ECO made exactly the 30 swaps of
run ``release-1.1b``, so its database is the same.

Verdict of run ``release-1.1``::

    SIGNOFF FAIL rpe_top (not signed off): 27 passed; failed: clocks; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

The RTL comparison passed on the final netlist (7 of 7 items, 2,064 s
beside the other checks)::

    pass outputs 840 of 840 outputs proved equal to the RTL
    pass registers 18844 of 19014 registers' next states proved equal to the RTL
    pass macros 2264 of 2264 macro inputs proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles

The 170 next states that rest on the random runs are listed in
``rtl-pairing.rst``, and only the two scan lockup latches have no partner. Clocks failed on the slew at TT, 63.4 ps against
60 ps at 6 of 18,543 clock pins. The worst pin,
``u_cap_packer/g_stream[2].short_packets[6]``, hangs on the leaf net
``clknet_4_11__leaf_u_cap_packer/g_stream[2].context_clk``. Its LVT
``BUFx12`` driver sees 14 ps at its input, and its 13 sinks read 62 to 68 ps
at SS in the ECO's timer, so the routed wire of that net sets the slew. None
of the ECO's swaps is on that net. The tree step's own measure
(``scripts/clock_slew.tcl``, on placement parasitics) read 47.0 ps at most.
The miss stands in ``signoff/pending``, which the run did not yet have, so
the run ends FAIL where it would now end OPEN. ``signoff run --release`` on the
same database was started beside the own checks with an output folder of its
own and stopped after 18 checks had passed, since a release lets no open item
stand and the clocks check fails.

Stages
------

Times of run ``release-1.1a``. Placement ran beside CI at 3 threads.

==================  ========  ===========
Stage               Time      Peak memory
==================  ========  ===========
Synthesis           3 min     0.6 GB
Floorplan           4 min     1.3 GB
Placement           33 min    2.3 GB
Clock tree          17 min    2.5 GB
Global routing      48 min    4.0 GB
Detailed routing    103 min   44.9 GB
Finish with ECO     17 min    4.4 GB
==================  ========  ===========

Detailed routing took five iterations (42,415, 6,031, 4,566, 101 and 0
violations). The ECO of run ``release-1.1a`` read::

    ECO: routed setup WNS -14.9 ps, hold WNS -8.2 ps
    ECO: 6 pins over the slew limit at the slow corner
    ECO: 20 cells one flavor slower for hold, 2 endpoints still short of 2.0 ps
    ECO: 0 delay cell flavor steps faster for setup, setup WNS -14.9 ps, hold WNS -4.8 ps
    ECO: 3 drivers one flavor faster for slew, 0 pins still over the limit
    ECO: 27 cells changed flavor; setup WNS 9.7 ps, hold WNS -4.8 ps

The short path runs from the configuration word
``u_cfg_regs/g_capture[0].u_lba_base_low/value[29]`` through an inverter and
four AOI cells to ``u_ra_engine/lba_base_held[29]``. The six streams' words
meet in that mux, and the walk follows only the shortest branch, so one pass
fixed the branch of stream 3 and left that of stream 0. In run
``release-1.1b`` the walk ran again while hold was short::

    ECO: 20 cells one flavor slower for hold, 2 endpoints still short of 2.0 ps
    ECO: 3 cells one flavor slower for hold, 2 endpoints still short of 2.0 ps
    ECO: 1 cells one flavor slower for hold, 2 endpoints still short of 2.0 ps
    ECO: 0 delay cell flavor steps faster for setup, setup WNS -14.9 ps, hold WNS 0.4 ps
    ECO: 30 cells changed flavor; setup WNS 9.7 ps, hold WNS 0.4 ps

The AOI cells on that path are RVT already, so the walk gains only at the
inverter and past the launching register, in the clock tree of the word. Run
``release-1.1b`` failed on the clock slew, which was first taken for the
effect of the clock buffers that the walk had slowed, so run
``release-1.1c`` stopped the walk at the register. Hold then stayed at
-5.2 ps (8 endpoints short of 2.0 ps), and the run was stopped after the ECO.
The slew miss lies on a net that the ECO does not touch, so run
``release-1.1`` lets the walk pass the register again and keeps a slower
clock buffer only while every sink of its net stays within 60 ps at SS. No
swap was turned back by that guard.

Run ``release-1.1b`` also failed the reset simulation. A write was driven at a
``clk`` edge, which is also a ``cfg_clk`` edge, and in the netlist the ready
flop took the new ``s_axil_awvalid`` while the state flop did not, so the
bench saw the write accepted and the block never answered it. The bench now
drives a write 0.3 ns after the edge (commit d1b9fc9), and the check passes.

Sign-off
--------

======================================  ===============  ===============
Item                                    Release 1.0      Release 1.1
======================================  ===============  ===============
Setup, func SS                          +20.7 ps         +9.7 ps
Hold, func FF                           +2.8 ps          +0.4 ps
Setup, shift SS                         +2,101 ps        +2,107 ps
Slew over 320 ps                        0 (317.7 ps)     0 (306.8 ps)
Clock slew at TT, routed                44.4 ps          63.4 ps
Port register skew, clk and cfg_clk     40.4 and 33.7    38.2 and 36.9 ps
IR drop VDD, VSS                        2.32%, 2.30%     2.22%, 2.32%
Power, TT, ``test=workload``            161.6 mW         161.7 mW
Wire                                    855 mm           865 mm
Cells after synthesis (sign-off)        99,011           99,227
Placed cells (sign-off's count)         118,573          119,723
Hold buffers at the tree step           9,670 + 110      3,922 + 80
Delay cells after global routing        100              133
ECO flavor swaps                        8                30
Gate-level simulation                   20 of 20         20 of 20
Mutants                                 30 of 30, 20/20  30 of 30, 20/20
Coverage, lines and branches            99.39%, 98.57%   99.39%, 98.57%
DRC                                     0 judged         0 judged
======================================  ===============  ===============

The worst setup path at SS is now inside the register file, from
``u_cfg_regs/decode_index[2]`` to ``u_cfg_regs/stream_read[18]`` (+9.7 ps),
where release 1.0 had the lookup from ``u_ra_engine`` to the timestamp
candidate of ``u_pb_output``. The worst hold path at FF is the configuration
word path above (+0.4 ps).

The pinned encodings moved the design. Synthesis gave 236 cells more
(99,247 against 99,011 in the flow's count), because the state machines
decode binary codes where the recoded ones had one flop per state, most
likely. At the
start of the repair after global routing the worst setup path read -750 ps
against -479 ps in release 1.0, and repair closed it to +10.6 ps (release
1.0: +10.5 ps). The tree step's hold repair logged 3,922 inserted buffers
where release 1.0 logged 9,670, yet the cell audit counts 14,484 hold delay
cells against 13,939, and the difference was not looked into. The thin hold
margin at the end is that of the configuration word path, which the ECO can
only fix by flavor.

Own checks
----------

The own checks of ``make signoff`` on run ``release-1.1``::

    views: PASS
    own check check-place: PASS           own check reset-sim: PASS
    own check audit: PASS                 own check reset-sim-selftest: PASS
    own check audit-selftest: PASS        own check scan-sim: PASS
    own check audit-db-selftest: PASS     own check scan-sim-selftest: PASS
    own check views-check-selftest: PASS
    own check lockstep-sim: PASS          own check clock-report: PASS
    own check lockstep-sim-selftest: PASS own check floorplan-final: PASS
                                          own check floorplan-final-selftest: PASS
    lockstep: PASS, 20000 cycles, 16800000 output bits compared   (each of seeds 1 to 4)

Every own check passed, and ``make signoff`` exited with status 2 after
102 minutes because the sign-off command ended in SIGNOFF FAIL.

The views check read every view back and compared the port arcs of each
Liberty model with sign-off's port timing. The models are 18 to 68 ps short
of sign-off's delays, because the timing model leaves out the SDC's derates::

    corner port           arc           liberty  sign-off    diff
    slow   m_axi_wready   setup            78.5     117.6   -39.1
    slow   pb_tvalid      delay 5 fF      704.8     740.1   -35.2
    slow   s_axil_wvalid  setup           140.4     208.2   -67.8
    fast   m_axi_wready   setup            47.7      71.6   -23.9
    fast   pb_tvalid      delay 5 fF      422.5     440.5   -18.0
    fast   s_axil_wvalid  setup            45.7      84.8   -39.1

The cell audit is in ``cell-audit-release-1.1.rst`` (119,743 instances, SLVT
15.41%, none off the list). ``make integration-figures`` on this run gives a
window of 7.6 ps late and 23.5 ps early for ``cfg_clk`` against ``clk`` at
the pins, and its sessions agree with sign-off's worst slacks to 0.05 ps.

Not checked
-----------

No ``make signoff`` from an empty build was run on the last commit, and the
stages up to detailed routing are those of commit 4b6aa11, whose flow inputs
up to that stage are the same. After the run, commit 58d0e85 changed two
comments of ``flow/eco.tcl``, so a new build redoes the finish stage, which
was not run again. The sign-off draw of the DRC deck covers 126 of the die's
630 windows, and no further draw was run. Nothing after routing measures or
repairs the clock slew, and the tree step's own measure on placement
parasitics did not see the miss.
