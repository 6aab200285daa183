Macro row: detailed routing
===========================

Detailed routing of the ``place-row`` database after its global routing stage
(commit da6a640 scripts, ``build/flow2``), with the flow's ``detailed_route``
on 14 threads. It did not finish: after four iterations about 8,000 violations
were left and each iteration took 12 to 32 minutes, so it was stopped before
GDS. No routed database, GDS or sign-off run came of it.

======================  ==========  ============  ==============
Iteration               Violations  Time (min)    Peak memory
======================  ==========  ============  ==============
0                       57,281      21.9          42.5 GB
1                       11,811      31.6          47.6 GB
2                       10,359      25.2          47.6 GB
======================  ==========  ============  ==============

The violations sit on the lower layers. After the third iteration (second
optimization pass)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0    281      0    116      0      5
    EOL                  0    684      0    306      0    133      0     19      0
    Metal Spacing       14    247      0   1717      0    159      0     26      0
    Recheck              6    235      0    216      0     40      0      1      0
    Short                0    575     28    550      5    170      2     22      0
    eolKeepOut           0   3078      0    974      0    657      0     93      0

Three quarters of them are end-of-line and spacing markers on M2 and M3, the
layers of pin access, while global routing had left no overflow on any layer.
So the trouble is local density rather than routes across the block. The
placement of ``place-row`` packs the logic into a band above the macro row and
into the channels at the placer's target density of 0.60, and leaves the west
and north-west of the die nearly empty (``place-row/layout.png``), although
the block is at 57% utilization. The next run should lower the target density
and pad the cells in global placement, so that the same logic spreads into
the empty area, and be judged on pin access and on the first two routing
iterations before a full detailed route.

The router also needed 47.6 GB at its peak on 14 threads, the whole memory of
the machine, and a swap file was added during the run to keep it alive. Fewer
threads would lower the peak.

Not reached: the ECO and final report (``flow/eco.tcl``), GDS, the hand-off
views, the own checks on the final netlist and every sign-off check that needs
the routed database.
