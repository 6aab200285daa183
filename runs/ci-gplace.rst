CI through global placement
===========================

CI used to take the flow through detailed placement and ran the function
checks ahead of it, which took 49 minutes on a clean checkout with 6 threads
(commit 3cb5260). It now stops after global placement, where the scan chains
are already stitched, and runs the bench, coverage and mutants under sign-off
beside the flow. ``.ci/run`` on a fresh clone of commit bebb188, with an empty
HOME and ``NUM_CORES=6``, while two other jobs shared the machine, passed in
28 minutes::

    synth: done in 220 s
    floorplan: done in 284 s
    gplace: done in 940 s
    PASS  mutants      2 of 2 items passed, 232 s     (beside the flow)
    check_place: PASS                                 (func and shift)
    place-selftest: PASS
    AUDIT PASS
    PASS  sdc          21 of 21 items passed, 117 s   (--early)

The checks of the global placement are the same as before, with three items
left to the legal placement, because cells stand off their rows until the
detailed placer has run. Placement legality and the reach of the supply grid
(``scripts/check_place.tcl``, ``CHECK_LEGALITY=0``) and the cells inside macro
keep-outs (``scripts/check_floorplan.py --global-placement``, printed as not
judged with their counts) are judged by ``make signoff`` on ``3_place.odb``
in ``check-place``, ``floorplan-final`` and ``floorplan-final-selftest``.
Supply connections are judged in CI. The first trial failed on 14,760 supply
pins of the buffers that timing-driven global placement adds, which were
connected only after detailed placement, so the stitch step now runs
``global_connect``.

===========================  ==========  ===========
                             3cb5260     bebb188
===========================  ==========  ===========
Flow in CI                   placement   global placement
Threads                      6           6
Whole run                    49 min      28 min
Placement stage              27 min      16 min (gplace)
===========================  ==========  ===========

The aim of 20 minutes is still missed. Global placement itself takes most of
the time, because it is timing-driven at about 95,000 cells, and CI runs it
exactly as the flow does.
