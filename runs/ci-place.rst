Placement in CI on a clean checkout
===================================

``.ci/run`` on a fresh clone of commit ae6554a, with an empty HOME and
``NUM_CORES=8``, while a trial clock tree and routing ran beside it on 7
threads. Every step passed: the bench, coverage and mutants under sign-off,
the cell-audit self-test, the placement checks and their self-test, the cell
audit of the placed database, ``signoff run --early`` and the floorplan and
scan check with its self-test. The whole run took 52 minutes (synthesis 3,
floorplan 4, placement 30).

This was the first run with ``flow/keep_lvt.tcl``. In ``place-main`` the
floorplan repair had moved 10 of the 99 clock gates to SLVT in spite of the
dont-use list, which the cell audit caught::

    FAIL: ICGx1_ASAP7_75t_SL is not approved (10 instances, e.g. u_cap_packer/g_stream\[0\].u_context_gate/u_icg)
    AUDIT FAIL

Here the hook swapped 11 back (``Keep LVT: 11 sequential cells swapped back to
LVT``) and the audit passed with SLVT at 19.8% of 92,693 instances.

==========================  ==============  ==============
                            place-main      ci-place
==========================  ==============  ==============
RTL                         78ed92a         ae6554a
Clock gates on SLVT         10              0
Setup WNS / TNS (SS)        +63.5 / 0 ps    -15.9 / -19.9 ps
Hold WNS (FF, ideal)        -19.2 ps        -13.7 ps
Placed instances            102,307         102,359
==========================  ==============  ==============

The two setup misses are 32-bit error counters in ``cap_packer``
(``protocol_error_count[30]``), whose increment ABC built as a ripple chain
through eleven gates. They are inside 5% of the period. Splitting those
counters with a registered carry is the fix, and is not made yet.

The report also lists 3,410 maximum-slew violations (up to 3.8 ns against
320 ps) on nets of the capture port slice that fan out to about 326 loads,
for example ``u_cap_slice/_2498_``. No timed path runs through them (OpenSTA
finds none), so placement repair leaves them alone. The earlier runs had the
same (3,003 to 3,381). The likely cause is the slice's skid register: the
packer's ``in_ready`` is tied high, so the skid load enable
(``s_fire && !main_load``) can never be true and the skid data path is dead
logic that synthesis kept. This is not confirmed yet. A plain register stage
for the channels whose receiver is always ready (capture, R, B, completions)
would remove it. Sign-off's electrical check will fail on these nets until
then.
