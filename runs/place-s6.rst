Placement at STREAMS = 6
========================

The same flow at six streams per direction (``make place STREAMS=6``, 8 threads, RTL
of commit b3cb713 with the stream count given on the command line). It was run to
choose ``STREAMS``, which the customer allows from six to twelve after trial
synthesis and which sizes only the per-stream state.

=========================  ===================  ===================
                           trial-s8             place-s6
=========================  ===================  ===================
Synthesized cells          105,053              93,285
Placed instances           116,222              102,385
Standard-cell area         14,380 um2           12,671 um2
Die                        64,342 um2           61,458 um2
Utilization                57.1%                57.0%
WNS (setup, SS)            -12.2 ps             +22.1 ps
=========================  ===================  ===================

The customer plans about 50,000 cells as placed, and the sign-off limits plan
100,000. Six streams come nearest the customer's figure, saving about 12,000 cells,
so ``STREAMS`` is now 6. Both counts are about twice the customer's. The remaining
size is in the fixed datapaths (nine port slices of up to 325 bits with skid
registers, about 14,700 cells at eight streams; the staging and read-ahead pairing,
spill and holding registers) and in the read-ahead engine's per-slot state, not in
the stream count. Throughput does not change with the count.

The setup figure of this run is not comparable with the trial's: its SDC still timed
``scan_en`` with a four-cycle multicycle path, which the hold check then placed at a
``cfg_clk`` edge 3.75 ns away (hold -3,702 ps on ``scan_en`` to the ``cfg_clk``
reset synchronizer). The SDC was changed to drop only the setup check of ``scan_en``
in the flow; run ``place-main`` has the final constraints.
