Placement at the final settings
===============================

``make place`` at commit 78ed92a (six streams, 8 threads): synthesis, floorplan with
the macro columns, power grid, scan swap, global placement with scan stitching,
repair and legalization. Synthesis took about 3 minutes, the floorplan and grid 3,
and placement 24 (``place: done in 1770 s`` for the three stages). This is the
database that CI rebuilds and checks.

=============================  ===========================================
Synthesized cells              91,633 (flops, latches and clock gates LVT)
Placed instances               102,307 (102,287 cells and 20 macros)
Standard-cell area             12,658 um2, macros 21,107 um2
Die                            61,458 um2 (see doc/floorplan.rst)
Utilization                    56.9%
Setup WNS / TNS (SS)           +63.5 ps / 0
Hold WNS (FF, ideal clocks)    -19.2 ps, 195 endpoints, left to hold repair after the tree
Early sign-off                 lock, placement (taps), sdc, constrained, exceptions pass
=============================  ===========================================

The worst setup paths now start at ports, not inside the design. The first twelve
all end on the skid register of the W channel slice, whose enable fans out from
``m_axi_wready`` across 257 bits behind the 680 ps input budget::

    Startpoint: m_axi_wready (input port clocked by clk)
    Endpoint: u_w_slice/skid_data[55]$_DFFE_PP_
     680.0  680.0 v input external delay
      33.4  750.8 ^ u_w_slice/_3806_/Y (NOR2x2_ASAP7_75t_SL)
     101.2  852.0 ^ u_w_slice/place13896/Y (BUFx2_ASAP7_75t_L)
    ...
            63.5   slack (MET)

The register-to-register paths that the plan named as risks (read-ahead macros
through the bank mux into the holding register, R data into the macros, the index
probe) have more slack than these port paths at placement. Placement parasitics
and ideal clocks flatter every figure here, so the clock-tree and routing runs
decide. The scan_en and reset paths are excepted as the SDC comments give.

Not checked in this run: clock tree, hold after repair, routing, IR drop.
