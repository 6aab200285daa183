Runs
====

Every run that decided something, in order. Figures are from the flow's own reports
at the last stage reached: setup at the slow corner, hold at the fast corner, with
ideal clocks before the clock tree. Overflow needs global routing and the DRC count
detailed routing.

=============  =======  ============  ========  ========  =========  ========  ====  =========  =====  =========
Run            Commit   Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC   Die (um2)  Util.  Instances
=============  =======  ============  ========  ========  =========  ========  ====  =========  =====  =========
trial-s8       c1efee3  placement     -12.2     -47.7     -13.6      n/a       n/a   64,342     57.1%  116,222
place-s6       b3cb713  placement     +22.1     0         -3,702     n/a       n/a   61,458     57.0%  102,385
place-main     78ed92a  placement     +63.5     0         -19.2      n/a       n/a   61,458     56.9%  102,307
ci-place       ae6554a  placement     -15.9     -19.9     -13.7      n/a       n/a   61,458     57.0%  102,359
route-trial    78ed92a  global route  +11.8     0         -36.3      464       n/a   61,458     57.9%  105,709
grt-columns    ec75b20  global route  +11.5     0         +15.0      9,741     n/a   60,197     57.3%  98,438
place-row      4c6fc38  global route  +10.5     0         +4.5       0         n/a   60,197     59.8%  108,945
route-row      da6a640  detail route  -29.2     -293.6    -6.1       0         5     60,197     59.8%  108,945
clean-gap      8b3cd30  global route  stopped   n/a       -109.8     0         n/a   60,197     60%    n/a
eco-row        968242d  finish        +0.2      0         +1.8       0         5     60,197     59.8%  108,945
clean-band     d81f52b  sign-off      +10.1     0         +2.0       0         0     60,197     60.2%  103,642
eco-band       3cb5260  sign-off      +10.1     0         +2.0       0         0     60,197     60.2%  103,642
final          7e706c7  sign-off      -31.7     -38.6     +2.7       0         0     60,197     62.6%  116,689
closure        474b966  sign-off      +20.7     0         +2.8       0         0     60,197     62.9%  118,593
release        f0f6f15  sign-off      +20.7     0         +2.8       0         0     60,197     62.9%  118,593
release-1.1a   4b6aa11  finish        +9.7      0         -4.8       0         0     60,197     63.4%  n/a
release-1.1b   e943cdb  sign-off      +9.7      0         +0.4       0         0     60,197     63.4%  119,723
release-1.1c   5f7f2b4  finish        +9.7      0         -5.2       0         0     60,197     63.4%  n/a
release-1.1    d1aa0d2  sign-off      +9.7      0         +0.4       0         0     60,197     63.4%  119,743
clock-trial    72ba9e4  global route  +8.7      0         +9.2       0         n/a   60,197     n/a    n/a
release-1.2    72ba9e4  sign-off      +7.0      0         -0.1       0         0     60,197     63.4%  119,712
release-1.2b   0489e04  sign-off      +7.0      0         +1.1       0         0     60,197     63.4%  119,712
release-1.2c   808ec61  sign-off      +7.0      0         +1.1       0         0     60,197     63.4%  119,712
trial-1.3      2ae33c3  finish        +7.0      0         +2.5       0         0     60,197     n/a    108,478
release-1.3    e2f610c  sign-off      +10.1     0         +2.2       0         0     60,197     61.5%  108,264
repro-1.3      b8c1724  sign-off      +10.1     0         +2.2       0         0     60,197     61.5%  108,264
cause-1.3      808ec61  tree step     +15.5     0         +15.0      n/a       n/a   60,197     n/a    n/a
layout-1.4     5d81d5c  finish        +12.9     0         +1.7       0         1     60,197     62%    108,637
release-1.4    a002f08  sign-off      +10.0     0         +0.2       0         0     60,197     62%    108,283
eco-slew       ae37d83  finish        +11.4     0         -1.2       0         0     60,197     62%    108,294
release-1.4b   ae37d83  finish        +10.0     0         +2.0       0         0     60,197     n/a    n/a
release-1.4c   63ff123  detail route  +10.07    0         +10.01     0         0     60,197     n/a    n/a
release-1.4d   d0b6ff5  sign-off      +10.0     0         +2.0       0         242   60,197     62%    108,298
release-1.4e   b608a74  sign-off      +10.7     0         +1.5       0         0     60,197     62%    n/a
=============  =======  ============  ========  ========  =========  ========  ====  =========  =====  =========

The route trial and ``grt-columns`` were stopped in global routing. Their overflow
is the number of congested gcells at the 25th and the 5th extra iteration, and
their setup and hold figures are after the tree and repair (``route-trial.rst``,
``grt-columns.rst``). The figures of ``place-row`` are those at the end of its
global routing stage, after repair and hold fixing (``place-row.rst``).
``route-row`` is the detailed routing of that database. Its timing is the ECO
hook's report with extracted parasitics, and its DRC figure the router's count
of violations after its last iteration (``route-row.rst``). ``clean-gap``
is ``make signoff`` from a clean checkout with the floorplan gap, stopped in
the global-route stage; its hold figure is the estimate after the last delay
cells there (``clean-gap.rst``). ``eco-row`` is the finish stage run again on
the routed database of ``route-row``; its timing is sign-off's, at SS for setup
and over all corners for hold (``eco-row.rst``, ``signoff-eco-row.rst``).
``clean-band`` is ``make signoff`` from a clean checkout to its end, with the
scan chains ordered in bands; its figures are sign-off's, and its instance
count is sign-off's count of placed cells (``clean-band.rst``,
``signoff-clean-band.rst``). ``eco-band`` is ``make signoff`` again in the same
tree after the ECO gained its slew step, which redid only the finish stage and
what follows (``eco-band.rst``). ``final`` is ``make signoff`` from a clean
checkout of the commit with the replay of short extents, the fixed outline and
the clock-slew step; its figures are sign-off's, and its cell count is the
audit's count of instances, taps left out (``final.rst``). ``closure`` is
``make signoff`` again in the tree of ``final`` after the fanout split of the
global routing repair and the delay-cell step of the ECO, which redid global
routing and what follows, with sign-off at the later commit; its figures are
sign-off's and the audit's (``closure.rst``, ``cell-audit-closure.rst``).
``release`` is ``make signoff`` from an empty build folder in a clean checkout
of the release commit, followed by ``signoff run --release``. It came to the
same databases and figures as ``closure`` (``release.rst``,
``cell-audit-release.rst``).
``release-1.1a`` is ``make signoff`` from an empty build folder in a clean
checkout of the commit with the pinned state encodings, stopped after the
finish stage, whose ECO left hold short; its timing is the ECO's. Runs
``release-1.1b``, ``release-1.1c`` and ``release-1.1`` are ``make signoff``
again in the same tree after changes of the ECO's hold step, each of which
redid the finish stage and what follows. The figures of ``release-1.1b`` and
``release-1.1`` are sign-off's and the audit's, those of ``release-1.1c``
the ECO's (``release-1.1.rst``, ``cell-audit-release-1.1.rst``).
``clock-trial`` is the tree step and global routing of commit 72ba9e4 from
the placed database of ``release-1.1`` in a build folder of its own; its
figures are the flow's at the end of global routing (``clock-slew.rst``).
``release-1.2`` is ``make signoff`` from an empty build folder in a clean
checkout of commit 72ba9e4; its figures are sign-off's and the audit's
(``release-1.2.rst``). ``release-1.2b`` is ``make signoff`` again in the same
tree after the ECO's last hold step, which redid the finish stage and what
follows; its figures are sign-off's and the audit's (``release-1.2.rst``,
``cell-audit-release-1.2b.rst``). ``release-1.2c`` is ``make signoff`` from
an empty build folder in a clean checkout of commit 808ec61, followed by
``signoff run --release``; its final database is byte for byte that of
``release-1.2b`` (``release-1.2.rst``, ``cell-audit-release-1.2c.rst``).
``trial-1.3`` runs the tree step of commit 2ae33c3 and the later stages on the
placed database of ``release-1.2c``; its figures are the flow's after the ECO
(``release-1.3.rst``, which also holds the tree-step trials ``tree-a``
to ``tree-h``). ``release-1.3`` is ``make signoff`` from an empty build folder
in a clean checkout of commit e2f610c, followed by ``signoff run --release``;
its figures are sign-off's and the audit's (``release-1.3.rst``,
``cell-audit-release-1.3.rst``). ``repro-1.3`` is ``make signoff`` from an empty build
folder of commit b8c1724 on a replaced machine; its recorded figures equal
those of ``release-1.3`` (``release-1.3.rst``). ``cause-1.3`` runs the tree step of commit 808ec61
(release 1.2) on the placed database of ``repro-1.3``, to compare the two tree
steps on one placement; its figures are the flow's at the end of the step
(``release-1.3.rst``). ``layout-1.4`` is ``make finish`` with 12 threads from an
empty build folder of commit 5d81d5c (the read-ahead mend, ``scan_en`` free in
``shift`` and the first front-end mend, before its states were Gray coded),
whose RTL, constraints and flow are those of commit 1ee1f08. Its timing is the ECO
session's with extracted parasitics, its DRC figure the router's count after
its last iteration, and its instance count the flow's cell report without
fill and taps (``release-1.4.rst``). ``release-1.4`` is the release RTL (761a720) with
the flow of commit a002f08, run with 12 threads in one build folder whose stages
were each redone only where their inputs' content changed, and then ``make signoff``
at a002f08, which kept every stage. Its timing is sign-off's, its instance
count the flow's cell report without fill and taps, and sign-off failed on
electrical data slew alone (``release-1.4.rst``). ``eco-slew`` is the first
version of the slew ECO (``flow/eco_slew.tcl``, ``flow/eco_slew_route.tcl``) run
on a copy of the final ``6_1_fill.odb`` of ``release-1.4`` in a work folder of its
own, and its figures are those of a report-only session on its result
(``eco-slew.rst``). ``release-1.4b`` is ``make finish`` of commit ae37d83, with
the slew ECO and then the timing ECO, on the build folder of ``release-1.4``; its
figures are the timing ECO's, its DRC figure the slew ECO's router count, and its
build folder was lost with the machine before sign-off ran. ``release-1.4c`` is
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build folder of
commit 63ff123 on the replaced machine; its timing figures are those of global routing and its DRC figure the router's count, since its build folder was lost with the machine in the finish stage (``release-1.4.rst``). ``release-1.4d`` is the same ``make signoff`` of commit d0b6ff5 on the next machine; its figures are sign-off's, and its DRC figure is the count of sign-off's routing check, which found 242 markers beside the nets that the slew ECO routed again while the router's own count read 0 (``release-1.4.rst``). ``release-1.4e`` is ``make signoff`` of b608a74 in the same build folder, with the finish stage whose slew ECO routes the whole block; its figures are sign-off's.

Records: ``trial-s8.rst``, ``place-s6.rst``, ``place-main.rst``, ``ci-place.rst``,
``route-trial.rst``, ``grt-columns.rst``, ``place-row.rst``, ``route-row.rst``,
``clean-gap.rst``, ``eco-row.rst``, ``clean-band.rst``, ``eco-band.rst``, ``final.rst``, ``ci-gplace.rst``,
``closure.rst``, ``release.rst``, ``release-1.1.rst``, ``cell-audit-final.rst``, ``cell-audit-closure.rst``,
``cell-audit-release.rst``, ``cell-audit-release-1.1.rst``,
``rtl-pairing.rst``, ``clock-slew.rst``, ``release-1.2.rst``, ``cell-audit-release-1.2b.rst``, ``cell-audit-release-1.2c.rst``, ``release-1.3.rst``,
``cell-audit-release-1.3.rst``, ``release-1.4.rst``, ``eco-slew.rst`` and the sign-off records
``signoff-route-row.rst``, ``signoff-eco-row.rst`` and ``signoff-clean-band.rst``.
The layout pictures of the column and row placements are in ``place-main/`` and
``place-row/``, and those of the final databases of ``eco-row`` and
``clean-band`` in ``eco-row/`` and ``clean-band/``, and those of runs
``closure``, ``release``, ``release-1.1``, ``release-1.2``, ``trial-1.3``, ``release-1.3`` and ``layout-1.4`` in ``closure/``,
``release/``, ``release-1.1/``, ``release-1.2/``, ``release-1.3/`` and ``layout-1.4/``, drawn by
``scripts/layout_picture.py``.
