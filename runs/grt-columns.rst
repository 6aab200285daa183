Global routing with wider channels
==================================

The first full flow run after the route trial, on commit ec75b20 with the
channels widened from 12.1 to 18.1 um and the west strip from 30.2 to 43.2 um.
The macros still stood in six columns of two. It ran through placement and the
clock tree in ``build/flow`` (8 threads), and global routing (7 threads) was
stopped at the fifth extra iteration.

============================  ==============  ==============
                              route-trial     grt-columns
============================  ==============  ==============
RTL                           78ed92a         ec75b20
Placed instances              102,307         98,438
Setup WNS at placement        +63.5 ps        +42.1 ps
Setup WNS after the tree      +11.8 ps        +11.5 ps
Hold WNS after the tree       -36.3 ps        +15.0 ps
Hold buffers                  8,344           330
Port registers from the mean  -35 to +68 ps   -23 to +91 ps
Congested gcells, iteration 5 1,481           9,741
============================  ==============  ==============

Hold now meets its margin because ``flow/cts_repair.tcl`` runs a second
repair that takes only hold, which found 387 endpoints left by the first::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 387 endpoints with hold violations.
        final |     101 |     305 |            0 |    +0.1% |  15.001 |   0.000 | u_cfg_regs/...

The west strip is now free of congestion, but the congestion moved to the
macro columns and grew six times. Counted by 10 um of x, the worst bins are
180 to 210 um (6,242 gcells), over staging column 5 and the west end of the
east region, and then 100 to 120 um over read-ahead column 2. 85% of them are
horizontal, at a capacity of 6 tracks a gcell::

    violation type: Horizontal congestion
        srcs: net:u_cap_packer/... net:u_ra_engine/... net:u_idx_search/...
        comment: capacity:6 usage:9 overflow:3

Over a macro only M6 runs east to west, since M2 and M4 are blocked and M8
carries power. A count of the placed nets whose pins lie on both sides of a
column gives 1,202 across staging column 5, most of them write data, the
read-ahead engine's addresses and the configuration words, against about 1,770
M6 tracks over the 168 um of the column after the layer adjustment. The 35 um
strip above the columns is the only other way across, and the placer had put
3,227 um2 of control logic there. Widening the channels narrowed the east
region from 122 to 88 um, and more of its logic moved west of the staging
columns, which added to the crossing traffic.

The fix is structural. The next floorplan puts all twelve 256x128 macros in
one row along the south edge, so that the 119 um above them is open for east to
west wiring on M2, M4 and M6, and only the vertical channels between facing
macros carry their pins (``place-row``).

The port registers of the AR, R and completion slices on the east edge were up
to 91 ps after the mean. A clock path report showed why: the leaf buffer that
clocks the AR slice hangs on a long net from its H-tree branch, which reaches it
with 195 ps of slew and 58 ps of wire delay::

    11   33.3   26.0   31.8 1609.9 ^ clkbuf_7_123_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
               194.7   57.6 1667.5 ^ clkbuf_leaf_582_clk_regs/A (BUFx12_ASAP7_75t_L)

Two attempts to move late port registers, or their leaf buffers, one stage up
the tree were tried on the estimate and made them later (+148 and +185 ps),
because the upper nets then reach far across the block. They were not kept.

Not reached: detailed routing and every check that needs it.
