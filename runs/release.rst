Run release: release 1.0 of rpe_top
===================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean checkout of
commit f0f6f15 with an empty ``build/`` folder, and then ``signoff run
signoff/rpe_top.toml --release -j 8 -D flow=flow`` on the same build with an
output folder of its own. Every stage ran from nothing. The flow inputs are
those of run ``closure``, whose stages up to the tree were run ``final``'s,
made at 14 threads. This run made every stage at 12 threads and came to the
same design: the databases of placement and the tree are equal byte for byte
to those of run ``closure``, global and detailed routing report the same
figures in every iteration, the ECO made the same 8 flavor swaps, the layout
picture is the same, and 102 of sign-off's 103 figures are equal (the other
is the RTL simulation's run time).

.. image:: release/layout.png

Verdicts::

    make signoff (--record):
    SIGNOFF OPEN rpe_top (not signed off): 27 passed; open: rtl; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

    signoff run --release:
    SIGNOFF FAIL rpe_top (not signed off): 28 passed; failed: rtl; not applicable:
      frozen, antenna, rebuilt, levels, faults

The one open item is the ``tool:`` row of the RTL comparison
(signoff/pending), for which the lockstep simulation stands in. A release
lets no open item stand, so ``--release`` fails on that row alone. It took 33
minutes at 8 jobs, and its record check passed with all 20 figures equal to
``runs/signoff.csv``, which ``--record`` had left unchanged.

Stages
------

==================  ========  ===========
Stage               Time      Peak memory
==================  ========  ===========
Synthesis           3 min     0.9 GB
Floorplan           4 min     1.3 GB
Placement           22 min    2.3 GB
Clock tree          15 min    2.5 GB
Global routing      32 min    3.9 GB
Detailed routing    84 min    43.7 GB
Finish with ECO     12 min    4.5 GB
Sign-off            31 min
==================  ========  ===========

Detailed routing took six iterations (43,978, 6,313, 5,113, 226, 26 and 0
violations). The ECO read the routed database with extracted parasitics::

    ECO: routed setup WNS -5.8 ps, hold WNS -3.3 ps
    ECO: 24 pins over the slew limit at the slow corner
    ECO: 3 cells one flavor slower for hold, 0 endpoints still short of 2.0 ps
    ECO: 0 delay cell flavor steps faster for setup, setup WNS -5.8 ps, hold WNS 2.8 ps
    ECO: 3 drivers one flavor faster for slew, 0 pins still over the limit
    ECO: 8 cells changed flavor; setup WNS -554.9 ps, hold WNS 2.8 ps

The last summary figure is off as in run ``closure``. The path report that
the same session prints next gives +20.74 ps for the worst setup path, and
sign-off reads +20.7 ps.

Sign-off
--------

======================================  ===============================
Item                                    Run release
======================================  ===============================
Setup, func SS                          +20.7 ps
Hold, func FF                           +2.8 ps
Setup, shift SS                         +2,101 ps
Slew over 320 ps                        0 pins (worst 317.7 ps)
Clock slew at TT, routed                44.4 ps
Port register skew, clk and cfg_clk     40.4 ps and 33.7 ps
IR drop VDD, VSS                        2.32%, 2.30%
Power, TT, ``test=workload``            161.6 mW
Wire                                    855 mm, 1,206,680 vias
Cells after synthesis                   99,011
Placed cells (sign-off's count)         118,573
Gate-level simulation                   20 of 20
Mutants                                 30 of 30, 20 of 20
Coverage, lines and branches            99.39%, 98.57%
DRC                                     0 judged markers
======================================  ===============================

The worst setup path at SS is the lookup from ``u_ra_engine/region_base`` to
``u_pb_output/candidate_timestamp`` (+20.7 ps), and the next is the W slice's
load enable from ``m_axi_wready`` (+21.5 ps). The worst hold paths at FF are
the index macros' address and write enable (+2.8 to +3.8 ps).

Own checks
----------

Every own check of ``make signoff`` passed::

    views: PASS
    own check check-place: PASS           own check scan-sim: PASS
    own check audit: PASS                 own check scan-sim-selftest: PASS
    own check audit-selftest: PASS        own check lockstep-sim: PASS
    own check audit-db-selftest: PASS     own check lockstep-sim-selftest: PASS
    own check views-check-selftest: PASS  own check clock-report: PASS
    own check reset-sim: PASS             own check floorplan-final: PASS
    own check reset-sim-selftest: PASS    own check floorplan-final-selftest: PASS
    lockstep: PASS, 20000 cycles, 16800000 output bits compared   (each of seeds 1 to 4)

``make signoff`` took 231 minutes from the empty build to its end. Each
lockstep seed took about 21 minutes, run beside the release run of the
sign-off command.

The views check read every view back and compared port arcs of each Liberty
with sign-off's port timing::

    corner port           arc           liberty  sign-off    diff
    slow   m_axi_wready   setup            74.1     115.3   -41.2
    slow   pb_tvalid      delay 5 fF      757.4     789.6   -32.3
    slow   s_axil_wvalid  setup           141.7     184.4   -42.7
    fast   m_axi_wready   setup            32.3      57.7   -25.4
    fast   pb_tvalid      delay 5 fF      454.4     471.8   -17.4
    fast   s_axil_wvalid  setup            41.7      66.3   -24.6

The models are 17 to 43 ps short of sign-off's delays, because the timing
model leaves out the SDC's derates. The cell audit is in
``cell-audit-release.rst`` (118,593 instances, SLVT 15.59%, none off the
list). ``make integration-figures`` on this run gives the figures of the
integration notes, among them a window of 5.0 ps late and 25.7 ps early for
``cfg_clk`` against ``clk`` at the pins.

Views
-----

``make views`` wrote these into the flow's ``views`` folder, and none of them
is committed:

=========================================  ========  ====================================
File                                       Size      Read back as
=========================================  ========  ====================================
``rpe_top.odb``                            221 MB    277,133 instances
``rpe_top.gds``, ``rpe_top_layers.txt``    171 MB    top cell rpe_top, 43 layers
``rpe_top.lef``                            0.26 MB   290.304 x 207.36 um, 1,586 signal pins
``rpe_top_slow.lib``, ``rpe_top_fast.lib`` 1.3 MB    each loads
``rpe_top.v``                              22 MB     118,593 instances, 18,558 scan flops
``rpe_top_pg.v``                           36 MB     277,133 instances
``rpe_top_slow.spef``, ``rpe_top_fast.spef``  197 MB  every loaded driver annotated
``rpe_top_func.sdc``, ``rpe_top_shift.sdc``  0.7 MB  clk 1,250 and 5,000 ps
``rpe_top_clocks.sdc``                     427 B     clk 1,250 ps, cfg_clk 2,500 ps
=========================================  ========  ====================================

Not checked
-----------

The sign-off draw of the DRC deck covers 126 of the die's 630 windows, and
no further draw was run on this database (run ``closure``, whose GDS comes
from the same flow inputs, passed four more). The RTL comparison stays open
on its ``tool:`` row. CI passed on commit f0f6f15 in 26 minutes at 3 threads,
run beside the placement of this run, and on commit cb9fd0f, which adds this
record, in 25 minutes at 8 threads.
