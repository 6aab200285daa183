Trial clock tree and global routing
===================================

A trial on a copy of the ``place-main`` database (commit 78ed92a, before
``flow/keep_lvt.tcl``): ``do-cts`` with ``flow/cts.tcl`` and
``flow/cts_repair.tcl``, then ``do-route``, 7 threads. It was stopped in
global routing, which had not converged, so it reached no detailed routing.

Clock tree, slow corner late and fast corner early (``scripts/clock_report.tcl``)::

                                          late, slow corner (ps)           early, fast corner (ps)
      group                    pins      min    mean     max spread       min    mean     max spread
    clk (from port clk)
      registers               17308    384.9   449.7   519.9  135.0     205.2   240.4   295.5   90.3
      port registers           2233    414.7   453.1   518.0  103.3     214.6   244.6   295.5   80.9
      macros                     20    435.6   459.6   497.8   62.2     231.4   247.0   276.0   44.6
      port registers, late: -35.0 to +68.3 ps from the mean of all registers
    cfg_clk (from port cfg_clk)
      registers                  97    449.5   459.0   471.8   22.2     231.7   239.3   250.0   18.3
    Clock tree: cfg_clk mean latency 124.9 ps, 458.6 ps after 13 x BUFx4_ASAP7_75t_L, clk 449.7 ps

After the tree the SDC was read again and timing repaired: setup WNS +11.8 ps,
TNS 0, with 8,344 hold buffers and a hold WNS of -36.3 ps left on scan
shift paths (``RSZ-0064``, for example ``u_idx_search/written[141]/SI``). The
port registers spread up to +68 ps from the mean, more than the 62.5 ps that
5% of the period allows.

Global routing (M2 to M7) ran 30 extra iterations to remove overflow and then
began to drop the clock nets' non-default rules (``GRT-0273``), so it was
stopped. The congestion reports of the extra iterations put the overflow in
two places:

=====================  ==============  ==============  ==============
Region (x, um)         iteration 5     iteration 15    iteration 25
=====================  ==============  ==============  ==============
0 to 30 (west strip)   435             531             56
30 to 60               592             226             154
150 to 180             303             158             176
elsewhere              151             21              76
total regions          1,481           936             464
=====================  ==============  ==============  ==============

That is the west strip with the port slices and the playback output, the
channel between read-ahead columns 0 and 1 (x 49 to 61), and the staging
channel with the east face of the staging columns (x 140 to 169). Each
channel faces four macros, 1,068 signal pins, in 12.1 um. The next floorplan
must give these channels and the west strip more room (wider channels, or
soft blockages that keep the placer from filling them), and judge it at
global routing before any detailed route.

Not reached: detailed routing, DRC, GDS and the sign-off checks that need
them.
