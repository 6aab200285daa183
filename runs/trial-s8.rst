Trial placement at STREAMS = 8
==============================

The first full-size run took the complete RTL at eight streams through synthesis,
floorplan, scan swap and stitch, and placement (``make place``, 8 threads, working tree
just after commit c1efee3, before the scheduler and register file were finished).
It decided the stream count and two flow settings.

=========================  =============================
Synthesized cells          105,053 (33,000 um2 with the macros)
Placed instances           116,222 (20 macros)
Standard-cell area         14,380 um2
Die                        64,342 um2, 57.1% utilization
WNS / TNS (setup, SS)      -12.2 ps / -47.7 ps
Worst hold before CTS      -13.6 ps (FF, ideal clocks)
=========================  =============================

The worst setup path was not a design path. It ran from ``scan_en`` (500 ps input
delay, 40% of the 1.25 ns period) through the 18,000-pin enable tree to a scan flop::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_pb_output/candidate_timestamp[45]$_DFF_P_
       1140.23 v u_pb_output/candidate_timestamp[45]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
        -12.21   slack (VIOLATED)

Two things were wrong here. ``scan_en`` toggles only in shift mode, whose period is
5 ns, and sign-off holds it at 0 in ``func``. So the flow SDC now drops only its
setup check at 1.25 ns (sign-off times it in ``shift``). And repair had resized that
flop to RVT (``SDFHx2_ASAP7_75t_R``), although the Vt plan keeps every flop, latch and
clock gate LVT. The flow's dont-use list now also bars the RVT sequential cells.

The cell count was more than twice the customer's planned 50,000, which led to the
run at six streams (``place-s6``).
