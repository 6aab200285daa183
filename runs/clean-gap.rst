Clean checkout with the floorplan gap: stopped in global routing
================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone of commit
8b3cd30 with an empty ``build/``. Against run ``route-row`` the commit changed
the floorplan (queue macros 2.16 um below the index macros, M8 1.6 um wide over
the whole core), gave each ``scan_in`` a port buffer at stitching, set
``SLEW_MARGIN`` 20 and ``CAP_MARGIN`` 10, added a second ``repair_design``
after the delay cells in ``flow/grt_repair.tcl``, and moved the ECO's
extraction into a session of its own. It was stopped after 2 hours 46 minutes,
in the last incremental global routing of the global-route stage.

==============  ============  ==================================================
Stage           Time (s)      Result
==============  ============  ==================================================
synth           183           86,439 cells, 30,863 um2, as at ec75b20
floorplan       299           die 290.304 x 207.360 um, 56.04%
place           2,135         57% utilization; chains of 2,096 to 2,099 flops
cts             496           setup +11.2 ps, hold +11.3 ps (estimated)
grt             stopped       no overflow at the first routing; stopped in the
                              third incremental routing after 35 minutes
==============  ============  ==================================================

Placement. With the margins, ``repair_design`` found 1,580 slew violations and
inserted 2,000 buffers, against 625 and 1,009 on ``route-row``, and took 785 s.
The placed database passed the placement checks, the cell audit, the early
sign-off (5 checks) and ``scripts/check_floorplan.py`` (0 failed), and the bump
feed points written from it equal ``signoff/rpe_top_sources.toml``.

Clock tree (``scripts/clock_report.tcl`` at the end of the tree step, late, slow
corner, ps)::

    clk registers       16689   356.7   404.7   473.4
    clk port registers   2230   376.5   403.1   467.1
    port registers, late: -28.2 to +62.4 ps from the mean of all registers
    cfg_clk mean latency 144.5 ps, 402.2 ps after 10 x BUFx4, clk 404.7 ps

Global routing. The first routing had no overflow (41.44% of the resources on
M1 to M7, 1,760,823 um). The repair after it found 1,126 slew violations and
inserted 1,433 buffers, and the five hold rounds added 1,740 delay cells and
took the worst hold slack from -79.8 to -10.2 ps. The second ``repair_design``
then fixed 140 slews with 221 buffers and 66 resizes, and the next two hold
rounds reported -127.6 and -109.8 ps: fixing the slews of the long wires into
the delay cells took their delay out of the hold paths. The incremental global
routing that followed ran in FastRoute's maze router for 35 minutes and was
stopped. The second ``repair_design`` was removed from ``flow/grt_repair.tcl``.

``make signoff`` has therefore not yet run from a clean checkout to its end.
