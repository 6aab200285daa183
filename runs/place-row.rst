Macro row: placement, clock tree and global routing
===================================================

The first run of the floorplan with the twelve 256x128 macros in one row along
the south edge (commit 4c6fc38, RTL of ec75b20), in ``build/flow2`` on 12
threads. It reached global routing with no overflow, which decided the
floorplan. Its hold repair after global routing did not converge, so that
step was stopped and replaced (``flow/grt_repair.tcl``).

.. image:: place-row/layout.png

Placement puts the control logic in a band above the macro row and fills every
channel with the read-ahead and staging data path, as intended. The west and
north-west corner stay lightly used.

============================  ==============  ==============
                              grt-columns     place-row
============================  ==============  ==============
Placed instances              98,438          95,874
Utilization after placement   57.3%           57.0%
Setup WNS at placement        +42.1 ps        +95.8 ps
Setup WNS after the tree      +11.5 ps        +20.7 ps
Hold WNS after the tree       +15.0 ps        +15.0 ps
Hold buffers after the tree   330             1,906
Free registers, spread        105.7 ps        52.4 ps
Port registers from the mean  -23 to +91 ps   -56 to +33 ps
Congested gcells, iteration 5 9,741           81
Overflow at the end           stopped         0
============================  ==============  ==============

Clock tree at the end of the tree step (``scripts/clock_report.tcl``, estimated
parasitics, late at the slow corner and early at the fast corner)::

      group                    pins      min    mean     max spread       min    mean     max spread
    clk (from port clk)
      registers               16689    352.8   423.4   478.4  125.6     186.0   223.4   259.6   73.6
      free registers          10495    414.6   429.2   467.1   52.4     218.9   228.5   259.6   40.7
      gated registers          6194    352.8   413.6   478.4  125.6     186.0   214.6   245.0   59.0
      port registers           2227    367.0   430.7   456.1   89.1     192.8   229.5   248.8   56.0
      macros                     20    430.2   446.0   467.2   37.1     227.4   238.9   257.8   30.4
      port registers, late: -56.4 to +32.7 ps from the mean of all registers
    cfg_clk (from port cfg_clk)
      registers                  95    426.4   434.9   450.1   23.7     220.4   226.6   239.2   18.8
    Clock tree: cfg_clk mean latency 151.4 ps, 434.7 ps after 11 x BUFx4_ASAP7_75t_L, clk 423.4 ps

With the registers no longer spread over two rows of columns, the H-tree's
free registers lie within 52 ps of each other, half the spread of
``grt-columns``, and every port register is within the 62.5 ps that 5% of the
period allows.

Global routing converged without leaving overflow::

    [INFO GRT-0096] Final congestion report:
    M2              985973        344480           34.94%             0 /  0 /  0
    M3             1341654        719833           53.65%             0 /  0 /  0
    M4             1036708        339652           32.76%             0 /  0 /  0
    M5             1220085        606241           49.69%             0 /  0 /  0
    M6             1020648        314429           30.81%             0 /  0 /  0
    M7              886059        267412           30.18%             0 /  0 /  0
    Total          6491127       2592047           39.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1692269 um

The flow's repair after global routing then fixed 436 slew violations with 715
buffers and setup to +10.5 ps, but its hold pass went from -53.1 ps on 1,660
endpoints to -2.8 ps in 370 iterations and then kept adding and removing
buffers on the write data of staging bank 1 (``wd_in[15]``, ``wd_in[112]``),
where it stood at -10.9 ps after 1,370 iterations. The flow's hold pass has no
iteration limit, so it was stopped. Two more attempts inside
``flow/grt_repair.tcl`` ran into the same loop: ``-max_iterations 400`` did
not end it (iteration 540 at -2.8 ps), and neither did holding the 512 write
data nets of the staging macros ``dont_touch`` (iteration 530 at -2.8 ps). The
hold pass after global routing is now ``flow/hold_fix.tcl``, which puts one
HB2xp67 on the pin of each endpoint short of a 10 ps margin, round by round,
where the endpoint has 60 ps of setup slack to give::

    Hold fix: round 0, 850 delay cells, worst hold -32.6 ps
    Hold fix: round 1, 167 delay cells, worst hold -15.0 ps
    Hold fix: round 2, 51 delay cells, worst hold 2.5 ps
    Hold fix: round 3, 10 delay cells, worst hold 4.5 ps
    Hold fix: 1078 delay cells, 11 endpoints left short (setup slack under 60.0 ps, or a port)
    worst slack max 10.48
    worst slack min 4.47

The eleven endpoints left below the margin are data bits of the W slice,
whose setup slack is under 60 ps, and their hold slack is positive.

The stages before global routing were not rerun for this change, although
``flow/config.mk`` changed: the new settings (``SKIP_INCREMENTAL_REPAIR`` and
the hook) act only at global routing.
