Macro row: detailed routing
===========================

Detailed routing of the ``place-row`` database after its global routing stage
(scripts of commit da6a640, ``build/flow2``), with the flow's
``detailed_route`` on 14 threads. It ran all 64 iterations in 2 hours 21
minutes and ended with 5 violations. Wire length is 1,499,460 um with
1,266,395 vias.

======================  ==========  ============
Iteration               Violations  Time (min)
======================  ==========  ============
0                       57,281      21.9
1                       11,811      31.6
2                       10,359      25.2
3                       806         13.1
4                       142         5.4
5 to 8                  29 to 10    about 2 each
9 to 63                 5 to 9      under 2 each
======================  ==========  ============

After the third iteration three quarters of the violations were end-of-line
and spacing markers on M2 and M3, the layers of pin access, although global
routing had left no overflow::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    EOL                  0    684      0    306      0    133      0     19      0
    Metal Spacing       14    247      0   1717      0    159      0     26      0
    Short                0    575     28    550      5    170      2     22      0
    eolKeepOut           0   3078      0    974      0    657      0     93      0

The router cleared them from the fourth iteration on. The five that are left
(``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:u_edf_sched/u_read_queue_high/u_macro net:u_idx_search/macro_rdata\[0\]
        bbox = (181.7740, 163.2000) - (181.7980, 163.2480) on Layer M4
    violation type: Metal Spacing
        srcs: net:u_ra_engine/_05201_ net:u_ra_engine/_11683_
        bbox = (111.1150, 108.4760) - (111.1320, 108.4770) on Layer M1

Four of them have one cause: each index macro stands directly on its queue
macro, with no gap, and the wire to the index macro's lowest read data pin
(``rd_out[0]``, on M4 at the macro's bottom edge) comes within the M4 spacing
of the queue macro's obstruction below. A gap between the index and queue
rows fixes it in the floorplan. The fifth is a single M1 spacing marker
between two nets of the read-ahead engine.

The router peaked at 47.6 GB on 14 threads, the whole memory of the machine,
and a swap file was added during the run to keep it alive. Fewer threads
would lower the peak.

The ECO hook (``flow/eco.tcl``) then measured the routed database with
extracted parasitics, and ran in report-only mode (``ECO = 0``) to leave time
for sign-off::

    ECO: routed setup WNS -29.2 ps, hold WNS -6.1 ps
    tns max -293.64
    u_cfg_regs/g_capture[5].u_region/u_clk_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1464.47 1493.63  -29.16 (VIOLATED)
    u_cap_packer/g_stream[2].u_context_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)     1379.50 1404.08  -24.58 (VIOLATED)
    u_cap_slice/m_data[320]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                     274.49  268.36   -6.13 (VIOLATED)
    u_pb_output/g_stream[1].held[64]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)      294.72  289.22   -5.51 (VIOLATED)

The setup misses are clock gate enables, which lose the clock gates' early
clock. The hold misses are capture slice and playback output registers. Both
are what the ECO's edit would repair, and it has not been run on this
database.
