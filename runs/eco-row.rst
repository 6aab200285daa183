ECO on the routed macro row
===========================

The finish stage was run again on the routed database of run ``route-row``
(``5_route.odb``, scripts of commit da6a640, RTL ec75b20), in a copy of its
work folder (``build/flow2e``), with ``NUM_CORES=4``. Four versions of the ECO
were tried in turn. The last (commit 968242d) is the one in the flow.

Routed ECO in the final report's session
----------------------------------------

Extraction on a copy in a session of its own, then ``repair_design``, setup
repair and delay cells for hold, and detailed routing of the touched nets::

    ECO: routed setup WNS -29.2 ps, hold WNS -6.1 ps
    [INFO RSZ-0034] Found 1144 slew violations.
    [INFO RSZ-0038] Inserted 1190 buffers in 1118 nets.
    setup: 13 instances resized (11 flavor swaps, 2 sized up), 1 pin swap, WNS +1.0 ps
    Hold fix: 83 delay cells, worst hold 3.0 ps
    ECO: 4105 nets of 2036 new or moved cells routed again

The router's pin access took 12 minutes. Its first pass then grew to 20 GB at
10% of the die and to 41.5 GB at 20%, while the global routing of another run
shared the machine, and it was stopped. The same routing in a session of its own,
without the timer and parasitics, held 17 GB at 10% and 28.4 GB before 20%, and
was stopped too. The full first pass would need well over the machine's 47 GB.
The first pass of the detailed routing itself (run ``route-row``) ended at 39 GB,
so the growth comes from the wires already in place.

Flavor swaps only
-----------------

Setup by ``repair_timing`` with the Vt swap as its only move, hold by moving
cells on short paths one flavor slower, with delay cells held (the resizer took
HB4xp67 for a flavor of BUFx4 and the session stopped on it, as it must)::

    ECO: routed setup WNS -29.2 ps, hold WNS -6.1 ps
    ECO: 37 cells one flavor slower for hold, 3 endpoints still short of 2.0 ps
    [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
    ECO: 60 cells changed flavor; setup WNS 0.2 ps, hold WNS -1.9 ps

A swap marks the cell's nets for the global router, which crashed (signal 11 in
``GlobalRouter::addDirtyNet``) unless an incremental global-routing session was
open. With that session open and the database written from it, sign-off's
routing and LVS checks found 158 open nets, such as ``cap_tid[1]`` at the port
buffer ``input436``, which had become RVT: the incremental session had taken the
wires off the marked nets. So the timing session writes no database, and
``flow/eco_apply.tcl`` applies the listed swaps in a session with no timer and
no router state::

    eco_apply: 60 swaps applied, 216 nets keep their wires

Router patches
--------------

With extraction on a copy, and the final report's hook reduced to the M8 and M9
resistance, the patches reach the database: the final DEF grew from 79 to
149 MB. On the version with the 158 open nets, sign-off's routing check found
no corner-spacing or minimum-area marker (16,579 and 33,432 on ``route-row``),
only the router's own 5 violations. A DRC run on it, stopped after 102 of its
windows, had no V1.M2.EN.2 or M3.S.6 marker in them, where the same windows of
``route-row`` had 30,168 and 3,692.

The dont-use list and the port budgets
--------------------------------------

The first session with flavor swaps set no dont-use list, and ``repair_timing``
moved four scan flops to SLVT (``SDFHx1_ASAP7_75t_SL``), which the cell audit
failed. The session now sets the list, and checks every new flavor against the
approved and dont-use lists. The remaining versions differ in the SDC that the
session times with, and in the setup margin:

======================================  =====  ===================  ==============
Session                                 Swaps  ECO setup/hold (ps)  Sign-off setup
======================================  =====  ===================  ==============
SDC written at the tree step, margin 0  65     +2.5 / -1.9          -1.9 ps, 1 endpoint (``pb_tready``)
the same, margin 5 ps                   64     +5.5 / -1.9          -7.6 ps, 12 endpoints (``m_axi_wready``)
SDC read again before the parasitics    188    -32.2 / +1.8         not run
SDC read again after the parasitics     68     +1.1 / +1.8          +0.2 ps, every endpoint met
======================================  =====  ===================  ==============

The port budgets of the SDC count from the mean clock arrival of the built tree.
Read before the parasitics, the SDC put the port paths of ``u_w_slice`` 54 ps
short (routed setup -54.4 ps), where sign-off passes them. Read after them, the
session's routed figures equal sign-off's on ``route-row`` (setup -29.2 ps, hold
-5.5 ps), and the last version is the one in the flow::

    ECO: routed setup WNS -29.2 ps, hold WNS -5.5 ps
    ECO: 36 cells one flavor slower for hold, 0 endpoints still short of 2.0 ps
    [INFO RSZ-0051] Resized 32 instances: 0 up, 0 up match, 0 down, 32 VT
    ECO: 68 cells changed flavor; setup WNS 1.1 ps, hold WNS 1.8 ps
    eco_apply: 68 swaps applied, 236 nets keep their wires

The complete sign-off run on it is in ``signoff-eco-row.rst``.
