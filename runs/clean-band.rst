Clean checkout with the scan chains in bands: make signoff to its end
=====================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a fresh clone of commit
d81f52b with an empty ``build/``. Against run ``clean-gap`` the commit orders
each scan chain by band and then by x within the band. Up to that commit the
two sort keys of ``flow/scan_stitch.tcl`` were applied the wrong way round, so
each chain ran in x order alone and zigzagged over the full core height. It
also no longer has the second ``repair_design`` after the delay cells, and the
final report's hook is named as ``flow/layer_rc.tcl``. The run went from RTL to
GDS, the hand-off views, the sign-off command and every own check in 2 hours 46
minutes (9,954 s wall clock), with a peak of 43.1 GB in the detailed router.

==============  ============  ==================================================
Stage           Time (s)      Result
==============  ============  ==================================================
synth           185           86,439 cells, 30,863 um2, as at ec75b20
floorplan       233           die 290.304 x 207.360 um, 56.04%
place           1,318         26 slew violations, 50 buffers; 8 chains of
                              2,096 to 2,099 flops, 34.8 mm flop to flop
cts             586           setup +16.0 ps, hold +15.0 ps (estimated)
grt             623           no overflow (20.4% of M1 to M7), 942,700 um;
                              120 delay cells; setup +17.3 ps, hold +10.2 ps
route           4,561         0 violations after the 5th iteration,
                              767,698 um, 1,033,467 vias
finish          692           ECO: 5 cells one flavor slower for hold
sign-off        1,732         views, sign-off and own checks side by side
==============  ============  ==================================================

Scan wiring. With the x order alone, the stages of run ``eco-row`` added up to
628 mm of flop to flop distance (median 29 um, 1,125 stages over 100 um),
against 1.5 m of routed signal wire in all. The slew repair after placement
then found 1,580 violations and inserted 2,000 buffers, and 1,781 of the 2,095
slow pins that sign-off found at SS were on flop outputs with such a wire. With
the bands the stitch reports 34.8 mm at global placement and 119.9 um for the
longest stage, where a chain turns from its west half to its east half.

==========================  ============  =============
Figure                      ``eco-row``   ``clean-band``
==========================  ============  =============
Buffers from placement      about 2,000   50
Delay cells at global route 1,740 (gap)   120
Global-route wire           1,760,823 um  942,700 um
Routed wire                 1,499,460 um  767,698 um
Router violations           5             0
Detailed routing            about 2 h 20  1 h 16
Slow pins at SS             2,095         3
VDD drop                    3.29%         2.22%
Setup / hold (sign-off)     +0.2 / +1.8   +10.1 / +2.0 ps
Power                       162.7 mW      159.4 mW
==========================  ============  =============

The delay-cell count of ``eco-row`` is from run ``clean-gap``, which had the
same chains. The routed figures are sign-off's (``signoff-clean-band.rst``).

Sign-off ended SIGNOFF FAIL, because two rows of ``signoff/pending`` at that
commit had nothing left to excuse: routing (the index and queue macros now have
their gap, and the router left no violation) and ir (2.22% on VDD and 2.32% on
VSS with the 1.6 um M8). Open were rtl, clocks (4 clock pins at 105 ps at TT)
and electrical (3 slow pins at SS). ``make signoff`` therefore exited with
status 2 after every step had run. Every own check passed: the views and their
check, the cell audit (SLVT 16.93%) and its self-test, the scan shift and the
four-state reset simulations with their self-tests, the clock report (port
registers -35.6 to +47.3 ps from the clk mean, late, slow corner) and the
floorplan check. The lockstep simulation was not yet part of ``make signoff``
at this commit.
