Run release-1.2: release 1.2 of rpe_top
=======================================

Release 1.2 closes the clock slew of release 1.1 at its cause
(``clock-slew.rst``). The release run, ``release-1.2c``, was ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean checkout of commit 808ec61
with an empty ``build/`` folder, followed by ``signoff run --release`` on the
same build with an output folder of its own. Both end SIGNOFF PASS. Two runs
came before it. Run ``release-1.2``, from an empty build of commit 72ba9e4,
passed its clocks check with 41.1 ps of clock slew at TT where release 1.1 had
63.4 ps, but one hold path missed by 0.1 ps at FF. The ECO then gained a step
for that case (commit 0489e04), and run ``release-1.2b`` redid the finish
stage and what follows in the same tree.

.. image:: release-1.2/layout.png

The picture is the final database of run ``release-1.2c``.

Verdict of run ``release-1.2``::

    SIGNOFF FAIL rpe_top (not signed off): 27 passed; failed: slack; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.000124 ns (at least 0), u_cap_packer/expected_high[15]$_DFFE_PP_/QN to
      u_cap_packer/g_stream[2].expected[47]$_DFF_P_/D; 1 of 39333 endpoints miss
    pass slew/func/TT: 41.059 ps (at most 60), u_cap_packer/g_stream[2].expected[3]$_DFF_P_/CLK;
      0 of 18543 pins over

``signoff run --release`` was started on the same build with an output folder
of its own and stopped after 17 checks, once its slack check had failed on
the same path.

Stages
------

==================  ========  ===========  ==========================================
Stage               Time      Peak memory  Result
==================  ========  ===========  ==========================================
Synthesis           4 min     0.6 GB       99,247 cells
Floorplan           5 min     1.3 GB
Placement           30 min    2.3 GB       same database as run ``release-1.1``
Clock tree          10 min    2.5 GB       156 slew buffers, own check 34.8 ps at TT
Global routing      39 min    4.1 GB       4 slew buffers, bar 41.3 ps at TT
Detailed routing    83 min    44.8 GB      0 violations after 5 iterations
Finish with ECO     12 min    4.4 GB       hold -0.1 ps at FF
==================  ========  ===========  ==========================================

The placed database is bit for bit that of run ``release-1.1``, since nothing
ahead of the tree changed. The tree step split 156 groups of clock loads in
two rounds (82 in release 1.1). At global routing four loads were still over
51 ps at SS and got a buffer each, among them the clock gate of capture
stream 2's context tree. The bar ahead of detailed routing then read::

    clock_slew: PASS, 26569 pins (18543 register, 99 gate, 20 macro, 7907 tree), judged register,
      gate, macro, worst 41.3 ps at u_cap_packer/g_stream[1].expected[50]$_DFF_P_/CLK, 0 over 51.0 ps

Global routing ended at +8.7 ps of setup and +9.2 ps of hold in the flow's
timer, and detailed routing took five iterations (42,184, 6,278, 4,603, 162, 5
and 0 violations).

The routed tree against its estimates
-------------------------------------

The same three measurements as in ``clock-slew.rst``, on this run's own
databases, with the flow's global-route parasitics this time::

    routed / placement, leaf nets routed at 30 ps or more: 16 nets, ratio mean 1.241, sd 0.231,
      min 0.896, max 1.747
    routed / global routing, leaf nets routed at 30 ps or more: 16 nets, ratio mean 1.017, sd 0.096,
      min 0.855, max 1.199
    routed / global routing, all 2598 nets: ratio mean 0.962, sd 0.051, max 1.403;
      difference max +9.3 ps

The global-route figure tracked the routed one within 20% on every leaf net,
and the bar's 41.3 ps became 41.1 ps routed. The worst routed pin of any kind
is the input of a tree buffer at 42.0 ps (``clknet_slew_319977``, a single
load 71.8 um from its driver on M4 and M5).

The hold miss
-------------

The ECO's walk left one endpoint short::

    ECO: 20 cells one flavor slower for hold, 1 endpoints still short of 2.0 ps
    ECO: 0 cells one flavor slower for hold, 1 endpoints still short of 2.0 ps
    ECO: 26 cells changed flavor; setup WNS 7.0 ps, hold WNS -0.1 ps

The path runs from ``u_cap_packer/expected_high[15]`` on the free ``clk``
tree (214.5 ps of latency at FF) through an inverter, an ``O2A1O1I`` and an
``AOI211`` to ``u_cap_packer/g_stream[2].expected[47]`` on the context tree of
stream 2 (267.3 ps). The three data cells are RVT already and the smallest of
their kind, and the launching leaf buffers are RVT too, so the flavor walk
had nothing left. The capture clock is late because the gate of that context
tree now sits behind one tree-step slew buffer and one global-route slew
buffer. The gated registers' latency spread at the tree step grew from 100.8
to 148.8 ps at SS, and the tree step's hold repair logged 7,845 + 274
buffers where release 1.1 logged 3,922 + 80.

The new ECO step swaps the buffer that drives a short register's clock pin one
flavor faster, and keeps the swap only where the worst hold slack rises and
setup into that buffer's registers stays met. In a scratch ECO session on
this run's routed database it read::

    ECO: clkbuf_4_7__f_u_cap_packer\/g_stream\[2\].context_clk BUFx12_ASAP7_75t_L to
      BUFx12_ASAP7_75t_SL for u_cap_packer/g_stream[2].expected[47]$_DFF_P_/D
    ECO: 1 clock buffers one flavor faster for hold, hold WNS 1.1 ps
    ECO: 27 cells changed flavor; setup WNS 7.0 ps, hold WNS 1.1 ps

This is a flavor swap after routing, so it treats the symptom of the later
gated clock and stands as the ECO's last guard.

Sign-off
--------

======================================  ==================  ==================
Item                                    Release 1.1         Run release-1.2
======================================  ==================  ==================
Clock slew at TT, routed                63.4 ps, 6 over     41.1 ps, 0 over
Worst clock slew pin                    ``g_stream[2]``     ``g_stream[2]``
                                        ``.short_packets``  ``.expected[3]``
Clock skew (sign-off's figure)          117.4 ps            168.1 ps
Port register skew, clk and cfg_clk     38.2 and 36.9 ps    30.1 and 26.3 ps
Mean clock arrival at SS, clk           379.3 ps            385.2 ps
Mean clock arrival at SS, cfg_clk       393.1 ps            397.3 ps
Clock tree buffers and dummy loads      3,826               3,904
Clock power, TT, ``test=workload``      12.94 mW            13.12 mW
Setup, func SS                          +9.7 ps             +7.0 ps
Hold, func FF                           +0.4 ps             -0.1 ps
Setup, shift SS                         +2,107 ps           +2,128 ps
Slew over 320 ps                        0 (306.8 ps)        0 (314.8 ps)
IR drop VDD, VSS                        2.22%, 2.32%        2.34%, 2.32%
Power, TT, ``test=workload``            161.7 mW            161.9 mW
Wire                                    865 mm              869 mm
Cells after synthesis (sign-off)        99,227              99,227
Placed cells (sign-off's count)         119,723             119,692
Hold delay cells (``hold_cells.tcl``)   14,535              14,425
======================================  ==================  ==================

Clock slew moved because the far groups of the context trees now have a
buffer of their own. Skew grew for the same reason, since each split adds a
stage to part of a gated tree and the builder does not balance it again. The
tree's power and cell count moved by the 160 new buffers less the dummy
loads that the builder no longer needed. The setup path is the register
file's ``decode_index[2]`` to ``stream_read[18]``, as in release 1.1.

Hold delay cells
----------------

``scripts/hold_cells.tcl`` reads the stage databases of run ``release-1.2c``,
takes a hold-named buffer in at the first stage that has it, and follows it
forward through buffers to the first other pin and back to its driver::

    step                   in stage    macro     port     scan    other    added endpoints
    synthesis                     0        0        0        0        0        0         0
    floorplan repair              0        0        0        0        0        0         0
    placement repair              0        0        0        0        0        0         0
    tree step                 14322      615      530    12086     1090    14321     14051
    global-route repair       14425        2       30       27       45      104       104
    detailed routing          14425        0        0        0        0        0         0
    ECO                       14425        0        0        0        0        0         0

A macro cell ends at a macro input, a port cell is on a path from an input
port or to an output port, and a scan cell ends at a flop's scan input. Run ``release-1.2`` gives the same table. Of the
14,425, 12,113 (84%) serve scan inputs, 617 macro inputs, 560 port paths and
1,135 other data inputs. The tree step put in 14,321 cells at 14,051
endpoints, while its log reported 7,845 + 274 inserted hold buffers, so the
log's figure is not a cell count. On run ``release-1.1`` the same script
counts 14,535 cells, 14,402 of them from the tree step (12,169 at scan
inputs), against a log of 3,922 + 80. The audit's class counts a few fewer
(14,484 on run ``release-1.1``), because it puts a hold-named buffer on a clock
net among the clock tree cells. The scan cells are the shift-mode hold of the
chains, between flops that the chains join across the clock tree, so the
next release's saving lies there, and not at the 2,244 macro inputs that the
plan expected to need most of them.

Own checks
----------

In run ``release-1.2`` the views and the own checks up to ``scan-sim-selftest``
passed (views, check-place, audit and its two self-tests,
views-check-selftest, reset-sim and its self-test, scan-sim and its
self-test). The run was then stopped in the lockstep simulation, because run
``release-1.2b`` repeats every own check on a database that differs from this
one by the flavor of one clock buffer.

The own checks of run ``release-1.2b``::

    views: PASS
    own check check-place: PASS
    own check audit: PASS
    own check audit-selftest: PASS
    own check audit-db-selftest: PASS
    own check views-check-selftest: PASS
    own check reset-sim: PASS
    own check reset-sim-selftest: PASS
    own check scan-sim: PASS
    own check scan-sim-selftest: PASS
    own check lockstep-sim: PASS
    own check lockstep-sim-selftest: PASS
    own check clock-report: PASS
    own check floorplan-final: PASS
    own check floorplan-final-selftest: PASS
    lockstep: PASS, 20000 cycles, 16800000 output bits compared   (each of seeds 1 to 4)

Every own check passed, and ``make signoff`` exited with status 0 after
115 minutes.

Run release-1.2b
----------------

Run ``release-1.2b`` is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
again in the same tree, pulled to commit 0489e04. The stages up to detailed
routing were kept, because their inputs had not changed, and both clock-slew
bars read as before (34.8 ps and 41.3 ps). The finish stage ran again, and its
ECO made the one clock-buffer swap of the scratch session::

    ECO: 1 clock buffers one flavor faster for hold, hold WNS 1.1 ps
    ECO: 27 cells changed flavor; setup WNS 7.0 ps, hold WNS 1.1 ps

Verdict of run ``release-1.2b``::

    SIGNOFF PASS rpe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass slew/func/TT: 39.8 ps (at most 60), u_cap_packer/g_stream[1].expected[50]$_DFF_P_/CLK;
      0 of 18543 pins over

Setup is +7.0 ps at SS on the same register-file path, and hold +1.1 ps at
FF on the same path into ``u_cap_packer/g_stream[2].expected[47]``, now with
its leaf buffer SLVT. That buffer also took the worst clock slew from 41.1 to
39.8 ps. Sign-off's other figures are those of run
``release-1.2`` in the table above. The cell audit is in
``cell-audit-release-1.2b.rst`` (119,712 instances, SLVT 15.42%, none off the
list).

``signoff run --release`` on the same build, with an output folder of its own
and beside the own checks, passed::

    SIGNOFF PASS rpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run release-1.2c
----------------

Run ``release-1.2c`` is the release run, ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` from an empty ``build/`` folder in a clean checkout of
commit 808ec61, whose changes since 0489e04 are records only. Every stage ran
from nothing and came to the same results as the two runs before it. Both
clock-slew bars read 34.8 and 41.3 ps, detailed routing went through the same
violation counts to 0, and the ECO made the same swaps::

    ECO: clkbuf_4_7__f_u_cap_packer\/g_stream\[2\].context_clk BUFx12_ASAP7_75t_L to
      BUFx12_ASAP7_75t_SL for u_cap_packer/g_stream[2].expected[47]$_DFF_P_/D
    ECO: 1 clock buffers one flavor faster for hold, hold WNS 1.1 ps
    ECO: 27 cells changed flavor; setup WNS 7.0 ps, hold WNS 1.1 ps

Its ``6_final.odb`` is byte for byte that of run ``release-1.2b``, and so are
the layout picture, the cell audit (``cell-audit-release-1.2c.rst``) and the
figures that ``--record`` wrote to ``signoff.csv``. Verdicts::

    SIGNOFF PASS rpe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass slew/func/TT: 39.8 ps (at most 60), u_cap_packer/g_stream[1].expected[50]$_DFF_P_/CLK;
      0 of 18543 pins over
    figures: ... setup_slack_ns=0.007037 hold_slack_ns=0.001139 ... power_mw=161.87

and, for ``signoff run --release`` with ``--out build/signoff_release``,
started once the finish stage had ended::

    SIGNOFF PASS rpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (views, check-place, audit and its two self-tests,
views-check-selftest, reset-sim, scan-sim, lockstep-sim over seeds 1 to 4,
clock-report and floorplan-final, each with its self-test), and ``make
signoff`` exited with status 0 after 4 h 53 min wall clock, with a peak of
44.3 GB in detailed routing. The hold-cell table above is that of this run's
stage databases.

Not checked
-----------

The ECO's new step is a flavor swap after routing, so the later clock of the
split gated trees, which caused the hold miss of run ``release-1.2``, is still
there and was not balanced in the tree step. No non-default rule or clock
layer setting was tried. The guard bands of the clock-slew bars rest on run
``release-1.1`` alone. ``make integration-figures`` was not run again on run
``release-1.2c``, since its final database is that of run ``release-1.2b``.
