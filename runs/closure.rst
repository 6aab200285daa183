Run closure: sign-off of the length-table RTL
=============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in the clone of run
``final``, brought to commit 9a07357 for the flow. The two flow changes
against run ``final`` are in the global routing repair and the ECO, so
synthesis, floorplan, placement and the tree were kept (their inputs hash
the same) and the run redid global routing, detailed routing and the finish
stage. ``make signoff`` then ran again at commit f82c5a4 and once more at
commit 474b966, which brings the ``rtl`` row of signoff/pending to this
run's figures. Every flow stage reported "inputs unchanged" in both, so only
the views, sign-off and the own checks ran again; between these commits only
the bench, the views, the audit and the documents changed. Both sign-off runs
gave the same verdict and figures. The build was not empty, so this is not a
release run.

.. image:: closure/layout.png

Verdict::

    SIGNOFF OPEN rpe_top (not signed off): 27 passed; open: rtl; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

The one open item is the ``tool:`` row of the RTL comparison (signoff/pending),
which the lockstep simulation stands in for.

Changes and what they did
-------------------------

Run ``final`` failed setup by 31.7 ps on the port path from ``m_axi_wready``
and had 26 pins over the slew limit on one 118-load net of ``u_pb_slice``
(``final.rst``). The global routing repair now splits nets of more than 64
loads. It found 154 such nets and put in 1,926 buffers on 177 nets, and the
stage took 33 minutes where it took 13. It then ended at setup +1.4 ps and
hold +6.2 ps with estimates, after 100 delay cells for hold.

Detailed routing took six iterations (43,978, 6,313, 5,113, 226, 26 and 0
violations) in 90 minutes at 12 threads with a peak of 44.7 GB, for 855 mm
of wire. The ECO then read the routed database with extracted parasitics::

    ECO: routed setup WNS -5.8 ps, hold WNS -3.3 ps
    ECO: 24 pins over the slew limit at the slow corner
    ECO: 3 cells one flavor slower for hold, 0 endpoints still short of 2.0 ps
    ECO: 0 delay cell flavor steps faster for setup, setup WNS -5.8 ps, hold WNS 2.8 ps
    ECO: 3 drivers one flavor faster for slew, 0 pins still over the limit
    ECO: 8 cells changed flavor

The new delay-cell step had nothing to do here, because the one failing path
(``u_ra_engine/region_base`` to ``u_pb_output/candidate_timestamp``) has no
delay cell, and ``repair_timing`` moved two of its gates to faster flavors. The ECO
session's own last reading of the worst setup slack, -554.9 ps, does not hold:
a fresh session on ``6_final.odb`` with the flow's SPEF reads +20.7 ps, and
sign-off reads the same. The path report that the ECO session prints right
after the summary lists +20.74 ps as its worst setup path in ``clk`` and no
failing path in any group, so only the summary (``worst_slack`` and
``report_tns``) is off, most likely kept from before the timer's incremental
update. Why the timer kept it was not looked into further. The edit list (8
flavor swaps) is what reached the database.

Sign-off
--------

==========================  =============================  ==========================
Item                        Run final                      Run closure
==========================  =============================  ==========================
Setup, func SS              -31.7 ps (``m_axi_wready``)    +20.7 ps
Hold, FF                    +2.7 ps                        +2.8 ps
Slew over 320 ps            26 pins                        0 (worst 317.7 ps)
Clock slew at TT, routed    46.1 ps                        44.4 ps
Port register skew, clk     40.9 ps                        40.4 ps (limit 62.5 ps)
IR drop VDD, VSS            2.32%, 2.29%                   2.32%, 2.30%
Power, TT                   161.4 mW                       161.6 mW
Wire                        851 mm                         855 mm
gatesim                     19 of 20 (corrected bench)     20 of 20
mutants                     error (old bench)              30 of 30, 20 of 20
==========================  =============================  ==========================

The worst setup paths at SS after the RTL change::

    +20.7 ps  u_ra_engine/region_base[52] -> u_pb_output/candidate_timestamp[21]
    +21.5 ps  m_axi_wready -> u_w_slice/m_data[136]   (and the rest of the W slice)

The first is the lookup path from the read-ahead engine to the playback
output's timestamp candidate, which the length table added. It passes 27
cells, among them a chain of eight small buffers that repair put in for slew.
The worst hold paths at FF are the index macros' address and write enable
(+2.8 to +3.8 ps). At SS the worst hold path runs from a packer flop to the
scan input of a configuration word (+18.4 ps). Shift mode has +2.10 ns of
setup.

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

The cell audit is in ``cell-audit-closure.rst``. The clock report gives the
``clk`` registers 352.6 to 459.0 ps of latency at SS (mean 402.3 ps) and the
``cfg_clk`` registers 409.0 to 452.9 ps (mean 415.9 ps), and puts the port
registers of ``clk`` -44.4 to +18.8 ps from the mean.

DRC draws
---------

The deck runs on 126 of the die's 630 windows a draw. Sign-off's draw passed
(258 rules, 0 judged markers; 111,778 markers in 19 rules that stock blocks
break too, which are not judged). Four more draws, each with its own output
folder, ``signoff run --only drc --seed N``:

====  ======  ==========================================
Seed  Result  Markers not judged (rules that stock blocks break)
====  ======  ==========================================
2     PASS    110,693 in 19 rules
3     PASS    110,221 in 19 rules
4     PASS    108,831 in 18 rules
5     PASS    110,647 in 18 rules
====  ======  ==========================================

Each draw took about 39 minutes at two jobs. The draws may overlap, and how
many of the 630 windows the five draws cover together was not counted.

Not checked
-----------

The flow stages up to the tree are run ``final``'s, made at commit 7e706c7
with the same inputs. The views' Liberty arcs are 17 to 44 ps shorter than
sign-off's internal port delays, because the timing model leaves out the
SDC's derates (views check). CI on commit f82c5a4 passed in 30 minutes at 4
threads, run beside the first sign-off, and CI on commit 474b966 passed in
30 minutes at 4 threads beside the second.
