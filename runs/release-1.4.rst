Release 1.4: read-ahead laps, the cfg_rst_n accept race and scan_en timing
==========================================================================

Release 1.4 mends three faults of release 1.3. Two are in the RTL and have a
bench run each that fails before the mend and passes after it. The third is in
the ``shift`` constraints and has an own check of the final database. The
first layout run, ``layout-1.4``, was made before the second RTL mend was
complete and left ``scan_en`` short of setup in ``shift``. The release run,
``release-1.4``, lays out the release RTL with the flow's own scan enable tree
(see Release run).

Read-ahead laps
---------------

The read-ahead engine let a stream request a burst whenever the slot at its
read pointer was filled, and a slot's filled flag cleared only when its last
burst landed. When the 16 ring slots hold fewer beats than the share
(one-packet extents, short last blocks, P of 1 to 4), the read pointer comes
round the ring inside the share and reaches a slot that is still being
copied. It copied the slot a second time, and the NVMe read of a later extent
then went into that slot while the second copy was in flight, so playback sent
a packet one ring lap old with the timestamp of the packet that belonged there.
With one-packet extents at P = 1 this needs DRAM reads above about 256 cycles.

The engine now keeps a ``requested`` bit per slot. It is set when the slot's
last burst is accepted and cleared when that burst lands or the stream drops
what it has in flight, and a stream requests only at a slot that is filled and
not requested. The slot stays filled, so closed to NVMe reads, until its last
burst lands. After a drop the read pointer restarts at the NVMe request slot
with nothing filled, so it reaches a slot again only after a new NVMe read,
which waits for the old bursts at the oldest landing slot.

``test=laps`` records extents of one to nine packets on four streams and plays
them at P = 1 with 300 cycles of DRAM read latency and at P = 2 to 4 with 1,000
to 1,100, with data and timestamps compared beat by beat. The DRAM model fails
any burst copied twice from one NVMe read of its slot, and each session must
reach a whole ring in flight.

=================================  ==========================================
Bench (sign-off's bench item)      ``test=laps``
=================================  ==========================================
RTL of 0f6306d (release 1.3)       FAIL, 1,957 failures
RTL of 5d81d5c and later           PASS
=================================  ==========================================

On the RTL of release 1.3 the first lines are::

  BENCH FAIL at cycle 9198: read-ahead from 0x3400800000 a second time since the last NVMe read into that ring slot
  BENCH FAIL at cycle 13009: PB_STREAM_STATUS(0), laps at P = 1, DRAM read latency 300 (0x40c) reads 0x00000005, expected 0x00000007 under mask 0x00000007
  BENCH FAIL at cycle 16314: stream 1 playback beat 368 tuser 01234567fffff530 tag 1200000000001310, expected tuser 01234567fffff530 tag 12000000000015c0 (source 2 extent 17 packet 0)

At P = 1 the fast SSD refilled the slot before the second copy returned, so no
beat differed there and the copy check and the end status caught it. Packets
one lap old appear at P = 2.

The cfg_rst_n accept race
-------------------------

The AXI4-Lite front end ANDed its readies with the immediate ``cfg_clk`` reset
and built its accepts from the gated readies. The accepts load ``req_valid``,
the state and the request registers, which ``clk`` reads. A ``cfg_rst_n`` that
falls just before an accepting edge changes the accept inside the setup window
of those flops, so each can resolve alone: ``req_valid`` and ``req_addr`` can
take a read of ``CAP_LBA_BASE_LO(2)`` while ``req_write`` and ``req_wdata``
keep an answered write of 0x3F, and the register file writes 0x3F there. The
master is reset with ``cfg_rst_n`` and may drop its valids at the same instant,
so removing the gate alone does not close the hazard.

An accepted access now waits two more ``cfg_clk`` edges (states ``SETTLE`` and
``CHECK``) and raises ``req_valid`` only if the synchronizer's first assertion
flop (``reset_seen``) has not seen the reset. A reset that fell before the
accepting edge is surely seen at the edge after it, so ``CHECK`` reads it and
the synchronous reset clears the state at the next edge. The states are Gray
coded, one bit changing at each step, so a state that resolves alone at the
racing edge is ``ACCEPT``, ``SETTLE`` or ``IDLE`` and never ``CHECK``. The
request registers load only at an accept, which cannot come again before the
reset has ended. An access takes two ``cfg_clk`` cycles longer.

Zero-delay simulation cannot show the race, so ``test=reset_race`` models it
on a copy of the configuration path (reset synchronizer, front end and
register file) on the bench's clocks. In 64 trials ``cfg_rst_n`` falls 1 ps
after the accepting edge of a read that follows an answered full-strobe write,
and each front-end flop and ``assert_stage[0]`` of the synchronizer then keeps
its old value or takes the new one, bit by bit. Every configuration word must
read back as written, and no playback or seek command may be raised. The
bench may not reach into the design and is also built around the netlists,
which is why the copy is used.

=================================  ==========================================
Bench (sign-off's bench item)      ``test=reset_race``
=================================  ==========================================
RTL of 0f6306d (release 1.3)       FAIL, 19 failures, 38 of 64 trials sent a
                                   request to ``clk`` after the racing edge
RTL of 5d81d5c (two-edge wait,     FAIL, 2 failures, 4 trials sent a request
binary states)                     and 1 changed the configuration
RTL of 761a720 (Gray states)       PASS, no trial sent a request
=================================  ==========================================

On the RTL of release 1.3::

  BENCH FAIL at cycle 5305: copy trial 0: CAP_LBA_BASE_LO(2) (0x148) holds 0x0000003f and reads 0x0000003f, written 0x8ae80961; the racing edge left state 1->2, req_valid 1, req_write 1, req_addr 0x148, req_wdata 0x0000003f, full strobe 1, readies 000, reset seen 0

With the two-edge wait and binary states, ``ACCEPT`` (1) and ``SETTLE`` (2)
mixed into ``CHECK`` (3) at the racing edge, and ``CHECK`` read a
``reset_seen`` that was in the same race::

  BENCH FAIL at cycle 12280: copy trial 7: a playback or seek command was raised; the racing edge left state 1->3, req_valid 0, req_write 1, req_addr 0x014, req_wdata 0x0000003f, full strobe 1, readies 000, reset seen 0
  BENCH FAIL at cycle 56375: copy trial 55: CAP_RING_BASE_HI(3) (0x164) holds 0x000000c7 and reads 0x000000c7, written 0x000000e8; the racing edge left state 1->3, ...

The two extra edges moved one overflow of ``test=replay`` onto the last of 64
one-packet extents, and the bench could not settle a dropped packet with no
burst after it, so it waited for it to be written. The bench now settles such
packets once capture has drained, against ``CAP_OVERFLOW``, and passes on the
RTL of release 1.3 and of this release. The longest seek of the bench rose
from 20 to 24 cycles, because the ``SEEK`` write takes two ``cfg_clk`` cycles
longer to reach ``clk``. The limit is 24.

``clk`` has the same pattern at ``rst_n``: its immediate reset closes the port
slices, and a counter behind them can take a half-made count at the racing
edge. Only ``clk`` reads those registers, and the front end answers SLVERR
for an access whose done it sees together with the ``clk`` reset. By the
synchronizer's two assertion flops the ``clk`` reset is seen no later than
the done of an access that read such a count, so the count never reaches the
master. This is reasoned from the RTL and was not simulated.

scan_en in shift
----------------

The ``shift`` SDC held ``scan_en`` at 1 with case analysis, and ``func`` holds
it at 0. A constant starts no path, so sign-off timed nothing from
``scan_en``: neither the enable tree to the SE pins of the scan flops nor the
test enables of the clock gates. The ``shift`` SDC now leaves it free, with
40% of the 5 ns period as input delay, so sign-off times its setup and hold in
``shift`` at every corner. The flow still repairs its hold in its ``func``
view at 1.25 ns and drops only its setup there.

``scripts/scan_en_timing.tcl`` (own checks ``scan-en-timing`` and
``scan-en-timing-selftest``) loads the final database with a ``shift`` SDC and
fails if any SE pin of a scan flop or clock gate lacks a setup or a hold check
from ``scan_en``.

On the final database of run ``layout-1.4`` the check finds every one of the
18,746 SE pins (18,634 scan flops and 112 clock gates) timed for setup and
hold with the ``shift`` SDC of this release. With the ``shift`` SDC of
release 1.3, which holds ``scan_en`` at 1, it finds none of them timed, and
the self-test, which appends that constant, fails as it must. The check
estimates parasitics from placement and judges no slack, but it reports the
worst ones, and ``scan_en`` misses setup in ``shift`` by far::

  scan_en setup: 18746 endpoints timed, worst slack -1110.2 ps
  scan_en hold: 18746 endpoints timed, worst slack 54.4 ps

The worst path runs from the port through about 30 buffers in series
(``place19373`` to ``place19434``, most of them BUFx5 with 50 loads each) to
``u_pb_output/entry_data[519]``, 3.9 ns from the port against 2.9 ns of
budget. The flow dropped the setup of ``scan_en`` in its ``func`` view, so
placement repair strung the enable net as a chain that only the slew and
fanout limits shaped.

The flow now builds the enable tree itself and times it. Its ``func`` view
holds ``scan_en`` to a maximum delay of 3 ns from the port, 2.5 ns after the
0.5 ns input delay, inside the 3 ns that ``shift`` leaves after its 2 ns input
delay, where it held a false path before. The tree step
(``flow/scan_enable_tree.tcl``, sourced at the end of ``flow/cts.tcl``, before
the clock tree is built) takes out the buffers that placement repair put on
the enable net below the port buffer and splits the SE pins by median cuts
into groups of at most 48. Each group gets a ``BUFx4_ASAP7_75t_L`` at its
centre, and each two to four nodes a ``BUFx12_ASAP7_75t_L`` above them, up to
the port buffer, with every buffer kept 2 um clear of the macros. On the
placed database of ``layout-1.4`` it replaced 412 buffers in 25 levels with
853 in 6 levels, about 0.5 ns from the port buffer to the farthest pin. In run
``release-1.4`` it took out 539 placement buffers and built 853 buffers for
the 18,748 SE pins (18,634 scan flops and 114 clock gates), and the own check
``scan_en_timing.tcl`` with the ``shift`` SDC and parameters estimated from
placement read::

  after the tree step (4_cts.odb):      setup +2,243.4 ps, hold +133.5 ps, 18,748 pins timed
  after global routing (5_1_grt.odb):   setup +2,243.4 ps, hold +133.5 ps, 18,748 pins timed

Layout run
----------

``layout-1.4`` is ``make finish NUM_CORES=12`` from an empty build folder of
commit 5d81d5c, whose RTL, constraints and flow are those of commit 1ee1f08.
It has the read-ahead mend, ``scan_en`` free in ``shift`` and the first
front-end mend, whose binary states ``test=reset_race`` later showed open. The
release RTL (761a720) differs from it in ``cfg_axil`` alone.

=================  ========
Stage              Time
=================  ========
Synthesis          336 s
Floorplan          434 s
Placement          2,017 s
Tree step          782 s
Global routing     3,027 s
Detailed routing   11,055 s
Finish with ECO    1,062 s
=================  ========

Bench builds at -O1 shared the machine during placement and routing, so the
stage times are longer than those of release 1.3. The ECO session reads setup
+12.9 ps at SS and hold +1.7 ps at FF in ``func`` before its two flavor swaps
(its summary after them, -899.7 ps, is the misread listed in the README; its
path report reads +12.9 ps). Detailed routing ended its 64 iterations with one
violation, an M1 metal spacing between ``u_ra_engine/_08731_`` and
``u_ra_engine/_08853_`` at (166.52, 107.33) um, which no stage after it
repairs. The flow's cell report counts 108,637 instances without fill and taps
(18,639 sequential cells, 96 more than release 1.3 for the ``requested``
bits), at 62% utilization.

``signoff run -j 10`` on this database from a checkout of commit 1ee1f08 was
started after the finish stage. These checks had ended when this record was
written, and the rest had not, so the run has no verdict here:

===========  ======  ==========================================================
Check        Result  Finding
===========  ======  ==========================================================
placement    PASS
size         PASS
structure    PASS
design       PASS
bench        FAIL    ``test=reset_race`` trial 7, as on 5d81d5c (binary states)
coverage     ERROR   needs every bench run to pass
grid         PASS
equiv        PASS
parasitics   PASS
electrical   PASS
slack        FAIL    setup/shift/SS -1,282.9 ps and setup/shift/TT -128.5 ps,
                     ``scan_en`` to ``u_pb_output/entry_data[519]`` SE, 2,444
                     of 58,344 endpoints at SS; the other 40 items pass, hold
                     in ``shift`` and every ``func`` item among them
corners      PASS
lvs          PASS
crossings    FAIL    9,994 unlisted crossings in ``shift`` from ``rst_n`` and
                     ``cfg_rst_n``
power        PASS
===========  ======  ==========================================================

The crossings finding comes from the ``scan_en`` change too. With ``scan_en``
held at 1 the logic resets that ``scan_mode`` connects to the ports in
``shift`` reached only D pins that the scan mux did not select. With
``scan_en`` free they reach them, and the sign-off configuration lists the
reset crossings for ``func`` alone. The ports are held steady through shift
and capture, which is the reason of the ``shift`` entry that
``signoff/rpe_top.toml`` now holds (scheme ``other``, from ``rst_n`` and
``cfg_rst_n``). ``signoff run --only crossings`` on the netlist of
``layout-1.4`` with that entry passed 7 of 7 items.

Release run
-----------

``release-1.4`` lays out the release RTL (761a720) with the flow of commit
a002f08: the ``func`` view's 3 ns maximum delay from ``scan_en``, the scan
enable tree and the crossings entry above. Its stages ran in one build folder
with ``NUM_CORES=12``, each redone only where its inputs' content changed:
synthesis to placement and the tree step at commits f2c08b8 and 691ee7c,
global routing at a002f08, and detailed routing and the finish stage again at
a002f08 after the first detailed routing was stopped with the machine. Each
stage's inputs are those of commit a002f08, so ``make signoff`` there kept
every stage and ran sign-off on them.

=================  ========  ===========  ==================================================
Stage              Time      Peak memory  Result
=================  ========  ===========  ==================================================
Synthesis          302 s     0.6 GB
Floorplan          458 s     1.3 GB
Placement          2,405 s   2.3 GB
Tree step          795 s     2.7 GB       15 gate copies with 64 registers, 853 enable
                                          tree buffers, clock slew 34.8 ps at TT
Global routing     3,241 s   4.0 GB       1,754 slew and fanout buffers, 94 delay cells,
                                          no overflow, setup +10.07 ps, hold +10.01 ps
Detailed routing   13,165 s  44.6 GB      0 violations after 5 iterations
Finish with ECO    1,248 s                8 drivers one flavor faster for slew, setup
                                          +10.0 ps, hold +0.2 ps
=================  ========  ===========  ==================================================

Global routing first stopped inside setup repair. Repair of slew and fanout
had put 1,754 buffers on 173 nets, and setup repair had taken the worst slack
from -685.5 to -50.3 ps when the router's incremental update ended the session
with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(471, 259) usage=65500 limit=3300``. ``flow/grt_repair.tcl`` now catches an
error of setup repair, legalizes, routes the whole design again from scratch
with the flow's arguments, and repairs setup again. In the release run the
second global route had no overflow on any layer (23.1% of the resources used,
1,060,887 um of wire), and setup repair went on from -51.3 ps at 228 endpoints
to +10.07 ps.

The tree step's log::

  Clock gate clones: 15, with 64 registers
  Scan enable tree: 539 placement buffers, 18748 pins
  Scan enable tree: 853 buffers built for 18748 pins
  Scan order: 8 chains of 2329 2329 2329 2330 2329 2329 2329 2330 flops, 1 lockup latches, ...
  Scan order: links by shared clock path: same leaf 16805, same gated tree 681, free tree, other leaf 1025, other tree 114, other clock 1

The ECO session read setup +10.0 ps at SS (``u_edf_sched/issue_base[5]``) and
hold +0.2 ps at FF (``u_idx_search/g_bank[0].u_sram/u_macro/wd_in[27]``) on
extracted parasitics, with 20 pins over its slew limit at SS, of which 8
drivers one flavor faster left 4. Its summary after the swaps, -515.0 ps, is
the misread listed in the README; its path report after them reads +10.03 ps.
The flow's cell report counts 108,283 instances without fill and taps (18,639
sequential cells, 114 clock gates), at 62% utilization.

.. image:: release-1.4/layout.png

The picture is the final database of ``release-1.4``, drawn by
``scripts/layout_picture.py``.

Sign-off of release-1.4
-----------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit a002f08 kept
every stage (inputs unchanged) and ran ``signoff run -j 12`` on the final
database beside the views and the own checks:

===========  ======  ==========================================================
Check        Result  Finding
===========  ======  ==========================================================
lock         PASS
placement    PASS
size         PASS
structure    PASS
design       PASS
bench        PASS    16 of 16 items
equiv        PASS
coverage     PASS
grid         PASS
crossings    PASS    7 of 7, with the ``shift`` reset entry
lvs          PASS
electrical   FAIL    data slew: 4 pins over 320 ps at SS in ``func`` and in
                     ``shift`` (worst 373.8 ps at ``u_idx_search/place15875/A``,
                     driven by ``u_idx_search/_13641_``, an
                     ``OAI211xp5_ASAP7_75t_SL``), 14 pins at FF (worst
                     323.8 ps at ``u_ra_engine/_30364_/C``)
parasitics   PASS
slack        PASS    42 of 42 items, both modes, every corner
corners      PASS
power        PASS
ir           PASS
gatesim      PASS    24 of 24 items
macros       PASS
routing      PASS
drc          PASS
mutants      PASS
rtl          PASS
exceptions   PASS
clocks       PASS    16 of 16
constrained  PASS
sdc          PASS
goals        PASS    6 of 6
===========  ======  ==========================================================

Frozen, antenna, rebuilt, levels, faults and record had nothing to judge, and
the run wrote its 18 figures to ``runs/signoff.csv`` (setup +10.0 ps at SS,
hold +0.2 ps at FF, 160.7 mW, 871,012 um of wire). It ended::

  SIGNOFF FAIL rpe_top (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's ``shift`` setup report reads +2,299.6 ps at SS as the worst slack
from ``scan_en``, at the test enable of
``u_cap_packer/u_staging/u_spill_gate/u_icg``, +2,471.0 ps at TT and
+2,559.2 ps at FF, so the locked ``shift`` setup row is not used and
``signoff/pending`` stays empty.

The slew misses are the 4 pins that the ECO session left over its limit at SS
after 8 drivers went one flavor faster: the driver of the worst is already
SLVT, so a larger cell or a buffer is needed, and either needs new routing. An
ECO stage of that kind was not written or run. ``signoff run --release`` was
not run, since sign-off does not pass.

Own checks of ``make signoff``: ``views`` failed its check with
``rpe_top_shift.sdc: does not hold scan_en at 1``, a test that still wanted
the case analysis that the ``shift`` SDC dropped. The check now wants
``scan_en`` free in the ``shift`` view (commit b0ef483), fails on a copy of
that view with ``set_case_analysis 1`` on ``scan_en`` appended, and
``make views-check`` on the views of this run then passed. When this record was
written, ``check-place``, ``audit``, ``audit-selftest``, ``audit-db-selftest``,
``views-check-selftest``, ``reset-sim``, ``reset-sim-selftest``, ``scan-sim``
and ``scan-sim-selftest`` had passed, and ``lockstep-sim``,
``lockstep-sim-selftest``, ``clock-report``, ``floorplan-final``,
``floorplan-final-selftest``, ``scan-en-timing`` and
``scan-en-timing-selftest`` had not run yet in the make run.

Slew ECO and run release-1.4b
-----------------------------

Commit ae37d83 adds the slew ECO to the finish stage, ahead of the timing ECO.
Its first versions were tried on a copy of the final database of
``release-1.4`` (run ``eco-slew``, ``eco-slew.rst``). ``release-1.4b`` is
``make finish NUM_CORES=12`` of commit ae37d83 on the build folder of
``release-1.4``, which redid the finish stage alone. Its log read:

* slew ECO: 53 pins over the 300 ps target at SS, 3 of them output ports,
  and 19 at FF, on 15 nets, which got one buffer each;
* its routing session: 289 nets rerouted and 110,624 held as special wires
  (2,112,369 shapes); detailed routing went from 1,513 violations through
  270 and 146 to 9, 9 and 0, and the session ended with 15 buffers placed and
  routed;
* timing ECO: routed setup +10.0 ps at SS and hold -1.2 ps at FF before its
  edits, 4 cells one flavor slower, then setup +10.0 ps, hold +2.0 ps and 0
  pins over the slew limit at SS.

Its log was last read while the finish stage wrote its final report. Sign-off
was not run on it, and its build folder was lost when the machine was
replaced, so the run has no sign-off verdict and these figures are the flow's
own.

Run release-1.4c
----------------

``release-1.4c`` is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an
empty build folder of commit 63ff123 on the replaced machine. Commit 63ff123 is
the flow of ae37d83 with the two ECO sessions' slew report parser in one
procedure (``flow/eco_common.tcl``); the RTL is that of 761a720. CI
(``.ci/run`` with 3 threads) passed on 63ff123 beside the run's placement in
49 minutes.

=================  ========  ===========  ==================================================
Stage              Time      Peak memory  Result
=================  ========  ===========  ==================================================
Synthesis          302 s     0.9 GB
Floorplan          463 s     1.3 GB
Placement          2,324 s   2.3 GB
Tree step          807 s     2.7 GB       15 gate copies with 64 registers, 853 enable
                                          tree buffers
Global routing     3,386 s   4.0 GB       GRT-0228 in setup repair, routed again from
                                          scratch; 1,754 slew and fanout buffers,
                                          94 delay cells, setup +10.07 ps, hold +10.01 ps
Detailed routing   13,433 s  45.5 GB      0 violations after 5 iterations (42,421,
                                          6,110, 4,744, 187, 20, 0), 871,012 um
=================  ========  ===========  ==================================================

Through global routing every figure of the logs equals that of
``release-1.4``: the tree step's gate copies, enable tree and chain links
(same leaf 16,805), global routing's 1,754 buffers on 173 nets, the stop with
GRT-0228, the second route's 1,060,887 um of wire, 94 delay cells and the
slacks.

Detailed routing too ends as that of ``release-1.4`` did, with 0 violations and
871,012 um of wire. Its iterations 0, 1 and 2 took about 60, 52 and 52 minutes
with 12 threads and the machine to itself after CI, with up to 45.5 GB of the
machine's 47 GB in use. The finish stage had started with the slew ECO when
the machine was replaced, and the build folder was lost with it, so the run
has no final database and no sign-off verdict.

Run release-1.4d
----------------

``release-1.4d`` is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an
empty build folder of commit d0b6ff5 (the flow of 63ff123) on a replaced
machine, started at 06:22. CI (``.ci/run`` with 3 threads, empty HOME) passed
on d0b6ff5 beside its first stages in 24 minutes.

=================  ========  ===========  ==================================================
Stage              Time      Peak memory  Result
=================  ========  ===========  ==================================================
Synthesis          149 s     0.9 GB
Floorplan          233 s     1.3 GB
Placement          1,210 s   2.3 GB
Tree step          409 s     2.7 GB       15 gate copies with 64 registers, 853 enable
                                          tree buffers, clock slew 34.8 ps at TT
Global routing     1,537 s   4.0 GB       GRT-0228 in setup repair, routed again from
                                          scratch; 1,754 slew and fanout buffers,
                                          setup +10.07 ps, hold +10.01 ps, bar 49.3 ps
Detailed routing   4,476 s   43.6 GB      0 violations after 5 iterations (42,421,
                                          6,110, 4,744, 187, 20, 0), 871,012 um
Finish with ECOs   1,601 s   4.5 GB       15 slew buffers, 4 flavor swaps, setup
                                          +10.0 ps, hold +2.0 ps
=================  ========  ===========  ==================================================

The stages took about half the time of ``release-1.4c`` (detailed routing a
third), and every figure of the logs through detailed routing equals that of
``release-1.4`` and ``release-1.4c``. The slew ECO planned the same 15 buffers
as ``release-1.4b`` (53 pins over 300 ps at SS, 3 of them output ports, and 19
at FF), and its routing session rerouted 289 nets with 110,624 held as special
wires; detailed routing went from 1,513 violations through 270, 146, 17, 9 and 9
to 0. The timing ECO then read setup +10.0 ps at SS and hold -1.2 ps at FF,
swapped 4 cells one flavor slower and ended at setup +10.0 ps, hold +2.0 ps
and 0 pins over the slew limit at SS.

``signoff run -j 12`` on that database ended::

  SIGNOFF FAIL rpe_top (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  ======  ==========================================================
Check        Result  Finding
===========  ======  ==========================================================
lvs          FAIL    1 short, ``net14225`` to ``u_edf_sched/due[29]`` on M4 at
                     (187.577, 135.948) um
drc          FAIL    M2.S.6 (24) and M3.S.6 (50), corner-to-corner spacing,
                     between x = 61 and 237 um
routing      FAIL    corner spacing on M2 to M5 (70, 124, 6, 1), end-of-line
                     keep-out on M2 to M4 (6, 6, 21), end-of-line spacing on M3
                     and M4 (2, 4), one M4 metal spacing and the short
electrical   PASS    13 of 13 items, data slew among them
slack        PASS    42 of 42 items (setup +10.0 ps at SS, hold +2.0 ps at FF)
===========  ======  ==========================================================

Every other check that had something to judge passed: lock, placement, size,
design, structure, equiv, grid, crossings, parasitics, corners, bench,
coverage, power, macros, ir, gatesim, mutants, rtl, exceptions, constrained,
clocks, sdc and goals. The data slew misses of ``release-1.4`` are mended on
this layout, and its routing is not clean.

Every marker lies on a net that the slew ECO routed again, beside a held net.
The held nets stood in special wires during that routing, and the router
checks no end-of-line or corner rule against special wires, so its count of 0
did not cover them. The short is a second gap: a wire's patches (the router's
boxes for minimum area, opcode RECT in the wire's encoding) are not path
shapes, so the held copy lacked them, 183,320 patches on 110,943 nets of
``6_1_fill.odb``, and ``net14225`` ran into the 81 by 24 nm M4 patch of
``u_edf_sched/due[29]`` at (187.500, 135.936) to (187.581, 135.960) um.
Two ways of keeping the held nets as ordinary nets were tried on copies of
``6_1_fill.odb``, ``setDoNotTouch`` and the wire type ``FIXED``; the router
routed every net again under each, at the pace and memory of the route stage
(20 GB at a tenth of its first pass). A repair pass of the router in single
steps (``drt::step_dr`` with rip-up on violations) on the final database
changed nothing, since it starts from the router's own list of violations,
which a new session holds empty.

The slew ECO therefore routes the whole block again: ``flow/eco_slew.tcl`` writes the plan and ends, and the Makefile starts
``flow/eco_slew_route.tcl``, which places the buffers, destroys every signal
wire and runs the route stage's detailed routing from the guides. The make
run's own checks were stopped after ``reset-sim-selftest``. ``make views`` had
passed, and the own checks that had run (``check-place``, ``audit``, ``audit-selftest``, ``audit-db-selftest``,
``views-check-selftest``, ``reset-sim``, ``reset-sim-selftest``) passed.

.. image:: release-1.4d/layout.png

The picture is the final database of ``release-1.4d``, drawn by
``scripts/layout_picture.py``.

Run release-1.4e
----------------

``release-1.4e`` is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` of
commit b608a74 in the build folder of ``release-1.4d``. Its stages through
detailed routing kept their stamps (inputs unchanged), and the finish stage ran
again with the slew ECO that routes the whole block. The planning session
planned the same 15 buffers. The routing session's detailed routing went
through 42,417, 6,073, 4,840, 159 and 12 to 0 violations in 5 iterations (the
route stage: 42,421, 6,110, 4,744, 187, 20 and 0), in 82 minutes with
12 threads and 42.8 GB at its peak, and left 870,688 um of wire (the route
stage: 871,012 um). The timing ECO then read setup +10.7 ps at SS, hold
+1.5 ps at FF and no pin over the slew limit at SS, and had nothing to repair.
``signoff run -j 12`` on that database ended::

  SIGNOFF PASS rpe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +10.7 ps at SS and hold +1.5 ps at FF (routing 6 of 6, drc 3 of 3,
lvs 7 of 7, electrical 13 of 13, slack 42 of 42), and wrote its 18 figures to
``runs/signoff.csv``. At the commit of this record ``make views`` and the own
checks ``check-place``, ``audit``, ``audit-selftest``, ``audit-db-selftest``,
``views-check-selftest`` and ``reset-sim`` had passed, the others had not run
yet, and ``signoff run --release`` had not been run.

.. image:: release-1.4e/layout.png


What is open
------------

* Run ``release-1.4e`` ends SIGNOFF PASS, but ``signoff run --release`` has not
  been run on it and not every own check of its make run had ended at the
  commit of this record, so release 1.4 is not released.
* The slew ECO leaves the port ``scan_out[4]`` at 403.5 ps under the SDC's
  load, since sign-off judges instance pins only, and a buffer that it places
  at the far loads of a weak driver can leave that buffer's input near the
  limit (314.8 ps at SS on run ``eco-slew``).
* Hold is met by +0.2 ps at FF, at a macro data input.
