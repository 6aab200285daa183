Clock slew: the tree step's estimate against the routed tree
============================================================

Run ``release-1.1`` failed sign-off on clock slew at TT, 63.4 ps against
60 ps at 6 of 18,543 register clock pins, while the tree step's own check
(``scripts/clock_slew.tcl`` on placement parasitics) had read 47.0 ps at
most. So we measured, for every clock net of that run, the worst slew at
its sinks at TT three ways, and compared them.

============  ==============================================================
Estimate      How it was made
============  ==============================================================
Placement     ``4_cts.odb``, placement parasitics with the tree step's clock
              wire model (``set_wire_rc -clock -layer M5``), as the tree
              step's own check reads it
Global route  ``5_1_grt.odb`` routed again globally in a session of its own
              (``pin_access``, ``global_route -congestion_iterations 30``),
              then ``estimate_parasitics -global_routing -spef_file``
Routed        ``6_final.odb`` with the flow's ``6_final.spef``
============  ==============================================================

The flow's own global routes could not be used: ``read_guides`` gives no
parasitics (GRT-0008), so the global-route column comes from a second global
routing of the same database, not from the flow's session. The routed column
uses the flow's extraction because OpenSTA cannot map the names of 40 clock
nets in sign-off's ``TT.spef`` onto the database (a ``/`` inside a name is not
escaped there). Below the name map the two files are identical, so the
parasitics are sign-off's. The net tables are written by
``scripts/clock_slew.tcl`` (``CLOCK_SLEW_NETS``) and joined by
``scripts/clock_correlation.py``.

Correlation
-----------

There are 2,524 clock nets. A leaf net is one whose worst sink is a register
or clock-gate clock pin, which is what sign-off judges. A tree net ends on
tree-cell inputs.

==========================================  =====  ==============  ==============
Nets                                        Count  Routed / place  Routed / GRT
==========================================  =====  ==============  ==============
All                                         2,524  1.034 (0.084)   0.962 (0.068)
Leaf, routed at 40 ps or more               7      1.322 (0.152)   1.047 (0.114)
Leaf, worst of the 7                               1.523           1.172
Leaf, routed at 30 ps or more               25     1.179 (0.217)   1.046 (0.206)
Tree, routed at 40 ps or more               14     1.374 (0.435)   1.058 (0.439)
Tree, range at 30 ps or more                60     0.754 to 2.374  0.383 to 1.782
==========================================  =====  ==============  ==============

Each figure is the mean ratio with its standard deviation in parentheses.
Neither estimate tracks a single net closely. On the leaf nets that decide
the limit, placement parasitics read low by 32% on average and by up to 52%,
while global-route parasitics read within 17% either way. On tree nets both
estimates scatter, and global routing overstates the long H-tree wires of
the capture streams' context clocks by up to 2.6 times (144.7 ps against
57.5 ps routed). The largest routed-minus-estimate difference on any leaf
net is +21.8 ps from placement and +16.2 ps from global routing.

The 20 worst nets, by routed slew at TT (ps). The box is that of the net's
sinks, and the offset is the distance from the driver to the box's centre::

     routed    grt  place  r/grt  r/pl  sinks    box um  offset um  net
       98.8  141.7   41.6   0.70  2.37      4      95x7       17.9  clknet_4_10__leaf_u_cap_packer/g_stream[0].context_clk
       89.3   50.1   38.6   1.78  2.31      4      16x2       55.6  clknet_5_27_0_clk_regs
       63.4   54.7   41.6   1.16  1.52     13     13x19       26.1  clknet_4_11__leaf_u_cap_packer/g_stream[2].context_clk
       58.6   56.0   47.0   1.05  1.25      4     89x16       21.1  clknet_4_10__leaf_u_cap_packer/g_stream[5].context_clk
       57.7   49.2   44.1   1.17  1.31     19      30x8       16.4  clknet_4_8__leaf_u_cap_packer/g_stream[2].context_clk
       57.5  144.7   46.9   0.40  1.23      4     95x14       17.3  clknet_4_10__leaf_u_cap_packer/g_stream[1].context_clk
       56.6   51.3   39.2   1.10  1.44     12     10x21       25.5  clknet_4_11__leaf_u_cap_packer/g_stream[1].context_clk
       55.2   49.2   37.4   1.12  1.48     19      17x9       19.8  clknet_4_8__leaf_u_cap_packer/g_stream[0].context_clk
       54.6   30.9   36.3   1.77  1.50      7     53x15       25.8  clknet_4_5__leaf_u_cap_packer/g_stream[4].ring_clk
       54.2  141.6   47.0   0.38  1.15      4     92x14       18.6  clknet_4_10__leaf_u_cap_packer/g_stream[4].context_clk
       52.7   66.0   46.0   0.80  1.15      4     96x12       17.6  clknet_4_10__leaf_u_cap_packer/g_stream[2].context_clk
       51.8   56.8   41.8   0.91  1.24     19      30x9       15.6  clknet_4_8__leaf_u_cap_packer/g_stream[4].context_clk
       51.3   51.3   44.0   1.00  1.17     20      14x9       19.8  clknet_4_8__leaf_u_cap_packer/g_stream[3].context_clk
       49.5   37.1   41.8   1.34  1.19     10     48x18       29.5  clknet_4_5_0_u_cap_packer/g_stream[5].ring_clk
       48.0   55.6   43.7   0.86  1.10     19      14x9       23.7  clknet_4_8__leaf_u_cap_packer/g_stream[5].context_clk
       46.5   27.3   27.6   1.70  1.69      3     36x26       31.0  clknet_7_30_0_clk_regs
       43.4   48.3   43.7   0.90  0.99      1       0x0       22.0  clknet_macro_11
       42.9   42.1   37.5   1.02  1.14     10      30x9       13.5  clknet_2_2__leaf_u_ra_engine/g_stream[2].stream_clk
       42.2   38.4   34.3   1.10  1.23     11     21x44       15.3  clknet_1_0__leaf_u_cap_packer/u_staging/spill_clk
       40.7   49.9   43.6   0.82  0.93      8      8x48       29.1  clknet_7_64_0_clk_regs

Sixteen of the 20 belong to the capture packer's gated stream clocks, and
every leaf net routed above 48 ps is a leaf of a ``context_clk`` tree. The
first two and the tree nets among them end on buffer inputs, which sign-off
does not judge.

The over-limit leaf
-------------------

``clknet_4_11__leaf_u_cap_packer/g_stream[2].context_clk`` drives 13
registers in a box from x 122.6 to 135.3 um and y 147.0 to 166.5 um. Its
``BUFx12`` driver stands at (155.1, 156.7), 19.8 um east of that box. The
routed net is 67.8 um long against a half-perimeter of 51.9 um (1.31 times),
with 17.6 um on M2, 24.8 on M3, 25.3 on M4 and 0.1 on M5, and 92 vias. At the
platform's layer values (M2 46.2, M3 36.3, M4 20.3, M5 19.3 ohm/um) that is
2,230 ohm of wire, 32.9 ohm/um on average.

The tree step did not see this. Its estimate read 41.6 ps at TT, and the
same 41.6 ps with the platform's clock wire model of 51.4 ohm/um in place of
M5, whereas an ungated net such as ``clknet_5_27_0_clk_regs`` went from 38.6
to 72.9 ps. The estimator takes a net behind a clock gate for a signal net,
so every gated tree was estimated with the signal wire model (32.3 ohm/um,
0.173 fF/um) and its Steiner length, which leaves out the detour and the
vias down to M1 pins.

The leaf has that extent because of how the stream's clock is spread. The
170 context registers of capture stream 2 lie from x 96 to 257 um and y 146 to
199 um, around the field of eight scheduler-queue and index macros at x 165
to 255 and y 139 to 200, and the stream's clock gate stands inside that field
at (183.0, 172.8). The builder did not cluster the sinks of this net: its log
gives no clustered sink count for any ``context_clk`` net, and ``Leaf buffers
0``. It built a four-level H-tree straight onto the registers, whose leaves
cover 40 by 13 um each and hold up to 15 registers plus dummy loads, with an
average sink wire of 95.2 um. A trial of the tree step with
``CTS_CLUSTER_SIZE = 12`` and ``CTS_CLUSTER_DIAMETER = 20`` clustered the
``clk_regs`` tree (950 clusters against 1,017) and still left every
``context_clk`` net unclustered, so it was stopped after the builder and not
used. The leaf drivers of these trees stand at the west edge of the macro
field (x 155 to 162, against the first macro at x 165.1), and their wires
reach the registers through the channels on M2 to M4.

Fix
---

The fix works on the wire length of far loads, which the builder leaves
long, with the factors above as guard bands.

1. Tree step (``flow/cts_repair.tcl``, ``flow/clock_split.tcl``). Loads over
   the target at SS are grouped by place and moved behind a new ``BUFx12``
   near them, as before, but the target is now 40 ps instead of 50 ps, so
   that a leaf read at 40 ps stays under 60 ps after the factor of 1.52. On
   the placed database of run ``release-1.1`` this added 156 buffers in two
   rounds (82 before), and the tree step's own check read 34.8 ps at most at
   TT (47.0 ps before), at ``u_cfg_axil/s_axil_rdata[22]``.
2. Global routing (``flow/grt_repair.tcl``). Before any other repair, a clock
   load still over 51 ps at SS on global-route parasitics gets a buffer of
   its own in the same way (names ``clkbuf_grt_slew_*``), with the routes
   updated after each round.
3. Bar (``make grt``). The global-route parasitics are written after the
   repairs, and detailed routing starts only when every register, clock-gate
   and macro clock pin reads 51 ps or less at TT on them, which is 60 ps less
   the factor of 1.17. Tree pins are listed but not judged, because their
   global-route figures ranged from 0.38 to 1.78 times the routed ones.

The bar fails on the tree of run ``release-1.1`` (global-route column above)::

    clock_slew: FAIL, 26413 pins (18543 register, 99 gate, 20 macro, 7751 tree), judged register,
      gate, macro, worst 56.7 ps at u_cap_packer/g_stream[4].mismatches[9]$_DFF_P_/CLK, 41 over 51.0 ps

Not done
--------

No non-default rule or clock layer change was tried, and the clock wire
model of the tree step was left at M5. The measurement covers one run, so
the guard bands rest on seven leaf nets above 40 ps. A leaf net below 40 ps
routed read up to 1.87 times its global-route figure (+16.2 ps at most),
which the 51 ps bar would not cover on a net read between 44 and 51 ps.
