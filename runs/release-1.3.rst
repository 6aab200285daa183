Release 1.3 trials: scan chains in tree order and the clock tree
================================================================

Release 1.2 is signed off (``release-1.2.rst``), but its records show area and
power spent on hold cover and on the clock tree. This record gives the baseline
of release 1.2 by instance class, the trials of the tree step that followed from
it, and the trial run ``trial-1.3`` that carries the chosen tree step from the
placed database of run ``release-1.2c`` towards sign-off, and the release run
``release-1.3``, ``make signoff`` from an empty build folder in a clean
checkout of commit e2f610c, on which the release is judged.

Baseline of release 1.2
-----------------------

``scripts/cell_classes.tcl`` puts every instance of a database in a class, and
``scripts/power_classes.py`` joins the classes with sign-off's per-instance
power (``power/instances.tsv``, TT, ``test=workload``). On the final database of
run ``release-1.2c`` (mW):

=============== ========= ========== ======== ========= ======= =======
Class           Instances Area (um2) Internal Switching Leakage Total
=============== ========= ========== ======== ========= ======= =======
clock buffer    2,501     582.1      6.991    5.627     0.012   12.630
dummy load      1,403     106.7      0.447    0.000     0.006   0.453
clock gate      99        26.0       0.036    0.002     0.000   0.039
flop            18,541    6,763.2    13.502   0.748     0.050   14.300
hold cell       14,374    1,463.8    0.258    0.381     0.000   0.639
repair buffer   9,800     854.4      1.076    4.283     0.015   5.374
logic           72,802    5,694.2    1.021    1.394     0.148   2.563
standard cells  277,810   34,857.7   23.331   12.436    0.232   35.999
=============== ========= ========== ======== ========= ======= =======

The standard-cell rows leave out the two lockup latches (0.001 mW) and the
physical cells (taps, fill, decap and ties, no power). The clock tree takes
13.1 mW, the flops 14.3 mW (almost all of it internal power at their clock
pins), the repair buffers 5.4 mW and the hold cells only 0.64 mW, although
they are 12% of the instances. So removing hold cells recovers area and
instances but little power, and the power is in the tree and at the flops.

``scripts/hold_cells.tcl`` counted 14,425 hold cells on release 1.2. Its name
rule also took the 51 clock buffers of the ``u_cap_packer/u_staging/hold_clk``
tree, whose flat names contain ``\/hold_clk``. The rule now skips a slash after
a backslash, and the release counts 14,374, all from the tree step (14,271) and
global routing (103).

``scripts/scan_links.tcl`` classes each link of the chains by what the clocks of
its two flops share, with the hold slack at FF before repair. We rebuilt the
tree step of the run up to its repair for that (its 2,945 tree lines and 3,900
tree cells are those of the run).

====================== ======= ======== ======== ======== ===========
Class                  Links   Min (ps) Median   Negative Hold cells
                                        (ps)              (final)
====================== ======= ======== ======== ======== ===========
same leaf              6,074   11.1     15.9     0        1,501
same gated tree        1,038   -9.7     13.2     21       727
other tree             5,586   -84.5    0.8      2,640    5,319
free tree, other leaf  5,829   -24.4    12.6     260      4,565
other clock            2       -14.0    -6.5     1        2
====================== ======= ======== ======== ======== ===========

Two links in three crossed leaves, because the chains were stitched by place
at global placement, before any tree existed. The 5,586 links between a gated
and a free flop, or between two gates, held 2,640 of the 2,922 hold misses. The
links carried 12,114 of the hold cells (84%). Even the same-leaf links took
1,501, since the tree step repairs to a 15 ps margin and their median slack was
15.9 ps.

Trials of the tree step
-----------------------

Each trial loads ``3_place.odb`` of run ``release-1.2c`` and runs the flow's
tree step with the changed scripts, in a build folder of its own (3 to 6
threads). Hold cells are counted in ``4_1_cts.odb`` by the rule above. Spread is
that of the ``clk`` register latencies at SS in ``clock_report.tcl`` at the end
of the step, and clock power is the clock group of ``report_power`` at TT on
placement parasitics with default activity, so it only compares trials.

=======  ==========================================  ======  =====  ======  ======  ======
Trial    Change (cumulative where marked +)          Hold    Slew   Spread  Setup   Clock
                                                     cells   bufs   (ps)    (ps)    (mW)
=======  ==========================================  ======  =====  ======  ======  ======
before   release 1.2 (``4_cts.odb`` of the run)      14,271  156    148.8   n/a     n/a
tree-a   chains in tree order                        8,273   156    148.8   +11.7   18.4
tree-b   + clustering from the leaf table, balance   8,146   185    162.1   +12.2   n/a
tree-c   tree-a + one-leaf SI links at 10 ps         8,206   156    148.8   +11.7   18.4
tree-d   tree-c + splitter buffers lifted one level  9,042   257    128.5   +1.4    18.9
tree-e   tree-c + BUFx4 leaf buffers                 8,966   163    175.1   +3.0    17.5
tree-f   tree-a + one-leaf SI links at 10 ps, fixed  4,554   156    148.8   +11.7   n/a
tree-g   tree-f + no dummy loads                     4,492   137    147.6   +21.1   17.1
tree-h   tree-g + clock gate copies for far groups   4,307   87     92.4    +11.3   16.8
=======  ==========================================  ======  =====  ======  ======  ======

tree-a
  Chains stitched again in the order of a walk of the built tree
  (``flow/scan_order.tcl``). 16,714 of the 18,529 links now share a leaf net,
  692 a gated tree and 1,023 the free tree, and 99 pass between trees. The flop
  to flop distance went from 39.9 to 51.6 mm. Hold cells fell from 14,271 to
  8,273, but 4,543 of them still sat on scan inputs alone. With the hold cells
  taken out again, the same-leaf links read 11.6 ps at the least and 15.9 ps at
  the median at FF, and 4,288 of them were under the 15 ps margin. The other
  1,815 links read -17.2 ps at the least, 19 of them negative.
tree-b
  Leaves held to 12 registers within 30 um and clock gates to four within
  50 um (the builder had put four gates on one leaf over up to 168 um), with
  ``-balance_levels``. The builder reported the flag as obsolete and balanced
  with 25 delay buffers, the splitter needed 185 buffers, and the gated latency
  spread grew to 162.1 ps. Not kept.
tree-c
  The SI pins of one-leaf links repaired to 10 ps. The list of their flops
  reached ``get_cells`` as one Tcl list, whose escaped names (``\\[``) matched
  nothing, so STA only warned and the hold checks stayed in place. Each name is
  now looked up alone, and a name that finds nothing stops the step.
tree-d
  A splitter buffer behind a tree buffer takes its clock from that buffer's
  input, so its loads keep the stage count of their neighbours. The latest
  registers came in from 542.6 to 492.1 ps and the spread fell to 128.5 ps, but
  the lifted buffers loaded the level above, the splitter took four rounds and
  257 buffers, the free registers came 44 ps later on average and setup fell to
  +1.4 ps. Not kept.
tree-e
  Leaves of BUFx4 (``-sink_clustering_buffer``), which has a third of the
  internal energy of a BUFx12 and under half its input capacitance. The builder
  made more and smaller leaves, clock power fell by 0.9 mW only, and the spread
  grew to 175.1 ps. Not kept.
tree-f
  tree-c with the lookup fixed: 4,554 hold cells, of which 868 on scan inputs
  alone and 129 shared with other inputs.
tree-g
  The builder's dummy loads left out (``-dont_use_dummy_load``). They only even
  out leaf loads, and without them the spread was 147.6 ps, setup +21.1 ps and
  the clock group 1.3 mW lower than tree-a, with 1,403 cells fewer.
tree-h
  In tree-g the latest registers were the seven ``stop_target`` registers of
  each capture stream's context gate, placed about 150 um from the median of
  the gate's other 163 registers and clocked up to 88 ps after the gate's mean
  through three splitter buffers in series (``u_cap_packer/g_stream[1]``: 542.0
  ps against a mean of 453.8 ps). Before the tree is built, each group of
  registers more than 80 um from the median of its gate's registers now moves
  to a copy of the gate at the group's centre, on the same clock, enable and
  test-enable nets: 14 copies with 61 registers (six ``stop_target`` groups,
  six ``stopping`` registers of the ring gates, two ``region_base`` groups of
  the read-ahead engine). The spread fell to 92.4 ps (gated registers 382.9 to
  475.3 ps, free registers over 58.8 ps), the splitter put in 87 buffers, and
  the clock group drew 0.3 mW less. Setup at the end of the step was +11.3 ps,
  at ``u_pb_output/candidate_timestamp[18]``, a path through a hold cell.
  Sign-off's equivalence and structure checks, run alone with this step's
  database as the final one, passed.

tree-g is the tree step of commit 2ae33c3, and tree-h that of commit e2f610c.

Trial run trial-1.3
-------------------

``trial-1.3`` runs the tree step of tree-g and every later stage with ``make
route`` and ``make finish`` (``NUM_CORES=12``) in a checkout whose build folder holds the stages up to
placement of run ``release-1.2c``, so that its placed database is that of the
release. The tree step and later stages use the scripts of commit 2ae33c3. The
checkout also had a copy of ``flow/clock_split.tcl`` with the unused option of
tree-d, which changes nothing while it is off.

.. image:: release-1.3/trial-layout.png

The picture is the final database of ``trial-1.3``, drawn by
``scripts/layout_picture.py``.

=================  ========  ===========  ==============================================
Stage              Time      Peak memory  Result
=================  ========  ===========  ==============================================
Clock tree         8 min     2.7 GB       137 slew buffers, own check 34.8 ps at TT
Global routing     34 min    4.0 GB       1 slew buffer, 72 delay cells, bar 44.7 ps
Detailed routing   81 min    44.9 GB      0 violations after 6 iterations
Finish with ECO    13 min    4.4 GB       18 flavor swaps, setup +7.0 ps, hold +2.5 ps
=================  ========  ===========  ==============================================

The tree step put in 4,492 hold cells (release 1.2: 14,271), and global routing
72 more (release 1.2: 103). In ``5_1_grt.odb`` the 4,564 hold cells serve scan
inputs alone (847), scan and other inputs (128), macro inputs (401) and other
inputs (3,188). Global routing ended without overflow at +9.4 ps of setup and
+5.9 ps of hold in the flow's timer (release 1.2: +8.7 and +9.2), and the bar
ahead of detailed routing read::

    clock_slew: PASS, 23710 pins (18542 register, 99 gate, 20 macro, 5049 tree), judged register,
      gate, macro, worst 44.7 ps at u_cap_packer/g_stream[4].expected[31]$_DFF_P_/CLK, 0 over 51.0 ps

against 41.3 ps on release 1.2. Detailed routing went through 43,887, 6,224,
5,046, 191, 6 and 0 violations, and the routed wire came to 870.7 mm (release
1.2: 868.9 mm). The ECO's summary read::

    ECO: 15 cells one flavor slower for hold, 0 endpoints still short of 2.0 ps
    ECO: 2 drivers one flavor faster for slew, 0 pins still over the limit
    ECO: 18 cells changed flavor; setup WNS 7.0 ps, hold WNS 2.5 ps

``scripts/hold_cells.tcl`` on the stage databases of the trial:

=====================  ========  =====  ====  =====  =====
Step                   In stage  Macro  Port  Scan   Other
=====================  ========  =====  ====  =====  =====
tree step              4,492     698    496   971    2,327
global-route repair    4,564     4      13    4      51
detailed routing, ECO  4,564     0      0     0      0
=====================  ========  =====  ====  =====  =====

Against release 1.2 (tree step 615, 530, 12,086 and 1,039), scan inputs went
from 12,113 to 975 hold cells, while macro inputs rose from 617 to 702 and
other data inputs from 1,084 to 2,378. Why the other data inputs took 1,294
more was not traced. Two readings fit and neither was checked: cells that
served a flop's functional and scan loads at once were counted under scan
before, and the paths between gated and free registers keep the skew of
release 1.2.

``scripts/clock_report.tcl`` on the final database with the flow's extracted
parasitics (``6_final.spef``) gave ``clk`` register latencies of 373.3 to
539.4 ps at SS (spread 166.1 ps, release 1.2: 179.1 ps by the same script on the slow-corner
SPEF of its views),
with the free registers over 87.8 ps and the gated ones over 166.1 ps. The
latest registers are still the context registers of the capture streams
(``u_cap_packer/g_stream[1].stop_target``). ``scripts/scan_shift.py`` shifted
through every chain of the final netlist and passed (eight chains of 2,317 to
2,318 flops, pattern and order intact), and ``scripts/check_floorplan.py``
passed on ``4_cts.odb``, whose chains are those of the final netlist.

Sign-off was run on the trial for slack, clocks and power alone (``signoff run
--only slack,clocks,power``, an output folder of its own). Clocks passed its 16
items, with 41.6 ps of clock slew at TT (release 1.2: 39.8 ps), 156.6 ps of
clock skew (168.1 ps) and 39.1 ps of port skew (30.1 ps). Slack passed all 42
items, with +7.0 ps of setup at SS and +2.5 ps of hold at FF in ``func``
(``shift``: +2,142 ps and +2.5 ps), and power its 4. By class on sign-off's power (TT, ``test=workload``, mW):

=============== ========= ========== ======== ========= ======= ====== ============
Class           Instances Area (um2) Internal Switching Leakage Total  Release 1.2
=============== ========= ========== ======== ========= ======= ====== ============
clock buffer    2,475     576.1      6.940    5.038     0.012   11.990 12.630
dummy load      0         0.0        0.000    0.000     0.000   0.000  0.453
clock gate      99        26.0       0.036    0.002     0.000   0.039  0.039
flop            18,541    6,763.5    13.502   0.778     0.050   14.330 14.300
hold cell       4,564     463.6      0.131    0.248     0.000   0.379  0.639
repair buffer   9,807     858.0      1.082    4.285     0.015   5.382  5.374
logic           72,801    5,694.7    1.017    1.380     0.149   2.546  2.563
standard cells  268,406   34,857.7   22.708   11.732    0.226   34.666 35.999
=============== ========= ========== ======== ========= ======= ====== ============

The standard cells draw 1.33 mW (3.7%) less: 0.64 mW in the clock buffers,
whose leaf nets no longer carry dummy loads, 0.45 mW of dummy loads and 0.26 mW
of hold cells. Sign-off's total is 160.5 mW (161.9 mW).

Counted as sign-off counts them (taps, fill
and decap left out), ``5_1_grt.odb`` holds 108,478 instances, where that of
release 1.2 holds 119,712, the count of its final database. The final
database of the trial holds the same 108,478.

Release run release-1.3
-----------------------

``release-1.3`` is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an
empty build folder in a clean checkout of commit e2f610c, whose tree step is
that of tree-h, followed by ``signoff run --release`` on the same build with an
output folder of its own. Sign-off ended::

    SIGNOFF PASS rpe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``--release`` ended::

    SIGNOFF PASS rpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` was stopped, with every other process on the machine, during
the lockstep simulation, after sign-off had ended and after the views and nine
own checks had passed. The other five
own checks (``lockstep-sim``, ``lockstep-sim-selftest``, ``clock-report``,
``floorplan-final``, ``floorplan-final-selftest``) were then run with ``make``
on the same build, and each passed. The first ``--release`` run was stopped at
the same time after 24 minutes, and ``--release`` was run again from the
start with the same output folder. It took 41 minutes at 6 jobs, and its
record check passed on the 18 figures that the release run had written to
``runs/signoff.csv``.

.. image:: release-1.3/layout.png

The picture is the final database of ``release-1.3``, drawn by
``scripts/layout_picture.py``.

=================  ========  ===========  ==================================================
Stage              Time      Peak memory  Result
=================  ========  ===========  ==================================================
Synthesis          4 min     0.6 GB       99,227 cells
Placement          22 min    2.3 GB
Clock tree         7.5 min   2.7 GB       14 gate copies with 61 registers, 87 slew
                                          buffers, own check 34.8 ps at TT
Global routing     34 min    4.0 GB       3 slew buffers, 54 delay cells, no overflow,
                                          bar 36.0 ps
Detailed routing   76 min    43.8 GB      0 violations after 6 iterations
Finish with ECO    12 min    4.4 GB       8 flavor swaps, setup +9.5 ps, hold +2.2 ps
Sign-off           26 min                 SIGNOFF PASS, 28 checks
=================  ========  ===========  ==================================================

The tree step's log::

    Clock gate clone u_cap_packer/g_stream\[1\].u_context_gate/u_icg_far0: 7 registers at (256.7, 152.2) um
    Clock gate clones: 14, with 61 registers
    Scan order: 8 chains of 2317 2317 2317 2317 2317 2317 2317 2318 flops, 1 lockup latches, ...
    Scan order: links by shared clock path: same leaf 16709, same gated tree 684, free tree, other leaf 1022, other tree 113, other clock 1
    Scan order: flop to flop distance 39.9 mm before, 47.9 mm after
    Clock tree: 87 buffers for clock slew under 40.0 ps in 2 rounds

Global routing ended without overflow at +6.2 ps of setup and +10.0 ps of
hold in the flow's timer, and the bar ahead of detailed routing read::

    clock_slew: PASS, 23652 pins (18542 register, 113 gate, 20 macro, 4977 tree), judged register,
      gate, macro, worst 36.0 ps at u_cap_packer/u_staging/g_bank[3].u_sram/u_macro/clk, 0 over 51.0 ps

Detailed routing went through 43,150, 6,284, 4,561, 117, 8 and 0 violations.
The ECO's summary read::

    ECO: routed setup WNS 9.5 ps, hold WNS -1.7 ps
    ECO: 6 cells one flavor slower for hold, 0 endpoints still short of 2.0 ps
    ECO: 2 drivers one flavor faster for slew, 0 pins still over the limit
    ECO: 8 cells changed flavor; setup WNS 9.5 ps, hold WNS 2.2 ps

``scripts/hold_cells.tcl`` on the stage databases of the run::

    step                   in stage    macro     port     scan    other    added endpoints
    tree step                  4307      757      520      988     2041     4306      4281
    global-route repair        4360        6       21        0       27       54        54
    detailed routing           4360        0        0        0        0        0         0
    ECO                        4360        0        0        0        0        0         0

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are release runs, ``make signoff`` from an empty build folder.
Figures are sign-off's, the cell audit's (instances by class), ``hold_cells.tcl``
(hold cells), ``power_classes.py`` on sign-off's ``power/instances.tsv`` (power by
class, TT, ``test=workload``) and ``clock_report.tcl`` on the routed database with
the slow-corner SPEF of the views (register latencies).

=============================================  ==============  ==============
Figure                                         release-1.2c    release-1.3
=============================================  ==============  ==============
Placed instances (sign-off's count)            119,692         108,244
Hold cells, all                                14,374          4,360
Hold cells from the tree step                  14,271          4,307
Hold cells from global-route repair            103             53
Hold cells on scan inputs                      12,113          988
Hold cells on macro inputs                     617             763
Hold cells on port paths                       560             541
Hold cells on other inputs                     1,084           2,068
Clock tree buffers and inverters (audit)       3,904           2,432
Dummy loads among them                         1,403           0
Clock gates                                    99              113
Clock skew (sign-off)                          168.1 ps        94.0 ps
Port skew, ``clk`` (sign-off, limit 62.5 ps)   30.1 ps         40.3 ps
Mean ``clk`` arrival at SS (sign-off)          385.2 ps        379.6 ps
``clk`` register latency at SS                 378.3 to        370.9 to
                                               557.4 ps        465.7 ps
Clock slew at TT (sign-off)                    39.8 ps         36.3 ps
Clock-slew bar at global routing               41.3 ps         36.0 ps
Clock buffer power                             12.630 mW       12.056 mW
Dummy load power                               0.453 mW        0
Clock gate power                               0.039 mW        0.045 mW
Flop power                                     14.300 mW       14.336 mW
Hold cell power                                0.639 mW        0.387 mW
Repair buffer power                            5.374 mW        5.367 mW
Other logic power                              2.563 mW        2.545 mW
Standard-cell power                            35.999 mW       34.736 mW
Sign-off power, macros included                161.9 mW        160.6 mW
Setup at SS (sign-off)                         +7.0 ps         +10.1 ps
Hold at FF (sign-off)                          +1.1 ps         +2.2 ps
Worst data slew                                314.8 ps        317.7 ps
Routed wire                                    868.9 mm        863.9 mm
Scan wire, flop to flop                        39.9 mm         47.9 mm
Cell area (sign-off)                           15,498 um2      14,364 um2
SLVT share of instances                        15.42%          16.20%
IR drop, VDD and VSS                           2.34%, 2.32%    2.33%, 2.31%
=============================================  ==============  ==============

The instance count fell by 11,448: 10,014 hold cells, 1,403 dummy loads and 69
other tree cells went, and 14 clock gates and 25 repair buffers came. The
logic is the same 72,809 cells.

Hold cells on scan inputs fell from 12,113 to 988 because the chains now
follow the built tree. 16,709 of the 18,529 links join flops on one leaf net
(release 1.2: 6,074), and those links are repaired to the 10 ps margin of
global routing, where release 1.2 repaired every link to 15 ps. The chains
cost 8.0 mm more scan wire, which the fewer cells more than made up for.
Hold cells on macro inputs rose by 146 and on other data inputs by 984, as on
``trial-1.3`` (2,378 there). ``hold_cells.tcl`` also counts the cells of the
scan class whose loads include a data input as well: 1,595 on release 1.2 and
119 on release 1.3. So about 1,476 cells of release 1.2 that also fed data
inputs were counted under scan, more than the rise on other inputs. This fits
the count having moved between classes, which run ``cause-1.3`` confirms
below. The macro inputs are also taken up there.

Clock skew fell from 168.1 to 94.0 ps because the far registers of the
capture streams' context and ring gates now hang on copies of their gates
beside them (tree-h), so the latest ``clk`` register comes at 465.7 ps
instead of 557.4 ps. The tree step needed 87 slew buffers (release 1.2: 156)
and global routing 3. The builder's own clustering options were not kept
(tree-b), so the splitter stays in use as well as a guard. The global-route
bar read 36.0 ps against 36.3 ps routed at TT, so the 51 ps bar was not
calibrated again. Port skew rose from 30.1 to 40.3 ps, at the second stage of
the reset synchronizer, within its 62.5 ps limit. About half of the rise is
the mean moving earlier (see the causes below).

The standard cells draw 1.263 mW (3.5%) less: 0.57 mW in the clock buffers,
whose leaf nets no longer carry dummy loads, 0.45 mW of dummy loads and
0.25 mW of hold cells. The flops draw the same 14.3 mW. Setup gained 3.1 ps,
and its worst path is now the ``m_axi_arready`` input into the read address
slice (release 1.2: ``u_cfg_regs/decode_index[2]`` to ``stream_read[18]``).
Hold at FF is +2.2 ps from ``u_cap_packer/expected_low[19]`` to
``g_stream[2].expected[23]``.

Leakage is 0.23 mW of the standard cells' 36.0 mW on release 1.2, so cells
one flavor slower would save at most that. No flavor recovery was made.

Against the targets of release 1.3
----------------------------------

All figures are those of the release run.

===================================  ===========  ==========  ===========================
Figure                               Release 1.2  Target      release-1.3
===================================  ===========  ==========  ===========================
Hold cells, all                      14,374       5,000       4,360
Hold cells on scan inputs            12,113       1,500       988
Instances (sign-off's count)         119,692      110,000     108,244
Standard-cell power, TT, workload    36.0 mW      32.4 mW     34.7 mW (-3.5%), missed
Clock skew (sign-off)                168.1 ps     120 ps      94.0 ps
Clock slew at TT                     39.8 ps      60 ps       36.3 ps, bar 36.0 ps
                                                              at global routing
Setup at SS, hold at FF              +7.0, +1.1   no less     +10.1, +2.2
===================================  ===========  ==========  ===========================

The hold cells on scan inputs of release 1.2 are those of ``hold_cells.tcl``
(scan endpoints at the tree step and at global routing), and release 1.2's 14,425
hold cells are 14,374 by the corrected name rule. The other figures of the
release stay as signed off: eight chains within 0.04% of one another, SLVT at
16.20%, IR drop at 2.33% and 2.31%, the fixed outline, every own check,
SIGNOFF PASS and ``--release``.

Power misses its target by 2.3 mW. The hold cells and dummy loads that went
drew only 1.1 mW between them on release 1.2. The rest of the standard-cell
power is in the flops' clock pins (13.5 mW internal) and in the clock tree
itself (12.1 mW), which only clock gates on registers that hold their value
would cut (next section). Three changes took power out of the tree and its
loads, each from a row of the baseline: the chains in tree order (hold cells),
leaves of BUFx4 (tree-e, clock buffers, not kept) and the builder without
dummy loads (tree-g). Clock gates on idle registers are an RTL change with the
power table as its reason, and they were not made in this release.

Where the rest of the power is
------------------------------

``scripts/idle_flops.py`` joins sign-off's per-instance power with the activity
of the workload run and lists the flops whose clock pin draws power (0.5 uW or
more) while their output toggles in at most one cycle of a thousand. On run
``release-1.2c`` they are 6,670 of the 18,541 flops and draw 6.571 mW of the
13.502 mW of flop internal power::

    u_cap_packer/burst[*]                                       448   0.437 mW
    u_ra_engine/u_burst_queue/store[*]                          382   0.355 mW
    u_pb_slice/g_skid.skid_data                                 325   0.326 mW
    u_w_slice/g_skid.skid_data                                  257   0.258 mW
    u_pb_output/start_mark                                      256   0.257 mW
    u_cap_packer/descriptor[*]                                  224   0.216 mW
    u_pb_output/entry_data                                      200   0.200 mW
    u_idx_search/length_written                                 192   0.193 mW
    u_idx_search/written                                        192   0.193 mW
    u_cmd_slice/g_skid.skid_data                                128   0.128 mW

These are load-enable registers that hold their value through the workload:
skid buffers that see no back-pressure, burst and descriptor queues that are
written once in many cycles, and the index search, which is idle without seeks.
Clock gates on the widest of them are the way to the 10% target. Each one is an
RTL change, with this table as its reason, and the locked bench must pass on it.
None was made in this release. On run ``release-1.3`` the same 6,670 flops draw
6.572 mW of 13.501 mW. Given an activity file cut short before its flop
lines, the script stopped with ``no flop outputs`` (exit 2).

Run repro-1.3 on a replaced machine
-----------------------------------

``repro-1.3`` is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an
empty build folder in a clean checkout of commit b8c1724, on a machine that
replaced the one of the release run. The flow of b8c1724 is that of e2f610c,
since the later commits change records and ``hold_cells.tcl`` alone. It ends
SIGNOFF PASS with 28 checks passing, the views and every own check pass, and
make exits 0 after 3 h 59 min. ``signoff run --release`` was not run on it.

=================  ========
Stage              Time
=================  ========
Synthesis          220 s
Floorplan          226 s
Placement          1,548 s
Tree step          616 s
Global routing     2,594 s
Detailed routing   4,816 s
Finish with ECO    604 s
=================  ========

The figures that ``--record`` writes (``signoff.csv``: slack, power, wire,
areas, cell counts, endpoints and the bench figures) equal those of
``release-1.3`` to the last digit, so the file is unchanged. The ECO made the
same 8 flavor swaps (setup +9.5 ps, hold +2.2 ps in its session), the
``hold_cells.tcl`` table is the one above, and the audit counts 17,537 SLVT
instances of 108,264 (16.20%), as before.

Causes looked into after the release
------------------------------------

Run ``cause-1.3`` runs the tree step of release 1.2 (commit 808ec61, ``make
cts`` with 3 threads) on the placed database of run ``repro-1.3`` (above),
which is that of ``release-1.3``. The two tree steps can so be
compared on one placement. The step of 808ec61 put in 14,271 hold cells there,
as on ``release-1.2c``, and that of ``repro-1.3`` 4,307, as on
``release-1.3``. ``hold_cells.tcl`` on the two tree-step databases, each taken
as the last stage::

    tree step of   in stage    macro     port     scan    other   scan cells that also reach a data input
    808ec61           14271      615      530    12086     1040   1595
    e2f610c            4307      757      520      988     2042    119

Hold cells on other data inputs
  A cell counts as scan when any of its loads is a scan input, even where it
  also feeds a data input. Cells that reach a data input, in the other class or
  in the scan class, number 2,635 after the tree step of release 1.2 and 2,161
  after that of release 1.3. So the rise of the other class is a move between
  classes, and the data inputs have less hold cover, not more. Flops whose D
  pin has a hold cell in the buffers directly ahead of it number 601 and 458.

Hold cells on macro inputs
  ``scripts/macro_hold_skew.tcl`` finds the register that launches the
  shortest path into each macro input at FF and compares its early clock
  arrival with the macro's, on placement parasitics with the tree step's clock
  wires. The macros' own arrivals moved by 1.4 ps at most, since each macro's
  clock buffer is a copy of a leaf buffer of the free tree that drives the
  macro alone. Its hold count takes every hold cell in the buffers ahead of a
  macro input, so it is larger than ``hold_cells.tcl``'s, which classes each
  cell once::

      macros                  hold cells          mean skew, launch to macro (ps)
                              808ec61  e2f610c    808ec61  e2f610c
      capture staging, 4        393      488        -0.6     +4.0
      read-ahead buffer, 8      253      321        +4.5     +5.2
      descriptor queues, 4       93      110       +15.6    +15.4
      index pages, 4             57       60       +27.9    +27.7
      all 20                    796      979        +7.5     +9.0

  On 377 of its 512 write-data inputs, the staging is launched from registers
  behind clock gates (the pairing register ``pair_low`` and the spill
  register), and the gated registers' mean early arrival fell from 229.4 to
  224.2 ps at the tree step, because the far registers of the context gates
  went to gate copies and the dummy loads went. The staging inputs so lost
  4.6 ps of hold margin on average and took 95 more cells. The read-ahead
  columns are launched from free registers (``pair_low`` and ``pair_high`` of
  the read-ahead buffer) and took 68 more cells with only 0.7 ps more mean
  skew. Pin by pin (``SKEW_PINS=1``), the 97 staging inputs that took more
  cells are launched 10.0 ps earlier on average than before, and the 80
  read-ahead inputs that took more cells 0.2 ps. So skew explains the staging
  but not the read-ahead columns, whose rise was not traced further.

Port skew
  In the tree step's clock report the latest port register stands at 452.8 ps
  at SS against 449.1 ps, while the mean of all registers fell from 427.5 to
  421.6 ps, because the latest gated registers (up to 542.6 ps before, 475.3 ps
  now) hang on gate copies. Of the 9.7 ps by which the port registers' late
  edge rose against the mean, 5.9 ps is the mean moving. At sign-off the mean
  fell by 5.6 ps (385.2 to 379.6 ps) of the rise from 30.1 to 40.3 ps.

Hold repair log
  The hold table of ``repair_timing`` in the tree step's log starts its
  buffer count again, three times on ``repro-1.3`` (at iterations 2,470, 4,090
  and 4,690), and its closing line RSZ-0032 gives the last count alone (16
  buffers). The counts before each restart add up to 4,305 of the 4,307 cells
  that the step put in, and on ``cause-1.3`` to 14,264 of 14,271. The table
  prints every tenth iteration, so each count is a lower bound. The step puts
  in the cells that its table shows, and only the tool's closing line is short.
  ``hold_cells.tcl``, which counts in the database, gives the figures of record.
