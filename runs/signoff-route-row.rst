Sign-off of the routed macro row
================================

``signoff run signoff/rpe_top.toml -D flow=flow2`` on the routed database of
``route-row`` (RTL ec75b20, scripts of commit da6a640, ECO in report-only
mode), as five runs side by side, one for each group (``--only timing``,
``layout``, ``decks``, ``function``, ``logic``, each with ``--record`` and a
folder of its own). It is not a complete run of the command, since the
groups ran apart, but together they cover every check.

==============  ===========================================================
Result          Checks
==============  ===========================================================
pass            design, bench, coverage, mutants, gatesim (RTL, synthesized
                and final netlists), size, equiv, structure, crossings,
                placement, macros, grid, antenna, power, parasitics, corners,
                sdc, constrained, exceptions, record
miss            slack, clocks, electrical, ir, routing, drc, lvs, rtl
==============  ===========================================================

Timing, worst paths at each mode and corner::

    setup/func/SS: -0.029158 ns, u_ra_engine/playing[1]$_SDFF_PP0_/QN to
      u_cfg_regs/g_capture[5].u_region/u_clk_gate/u_icg/ENA;
      106 of 35817 endpoints miss, by 0.9779 ns in all
    hold/func/FF: -0.005507 ns, u_idx_search/result_timestamp[52]$_SDFFCE_PP0N_/QN to
      u_pb_output/g_stream[1].held[64]$_SDFFE_PP0P_/D; 22 of 35815 endpoints miss
    hold/shift/FF: -0.005507 ns, the same path; 22 of 35809 endpoints miss

The setup misses are enables of clock gates, which are clocked ahead of the
registers that drive them. The hold misses are the same few capture slice and
playback output registers that the ECO hook reported. Both are inside the
reach of ``flow/eco.tcl``, which was run for its report only.

Clocks::

    port_skew/func/SS/clk: 0.072477 ns (at most 0.0625), u_cap_packer/u_staging/extra_data[140]$_DFF_P_/CLK
      at 0.3228, mean 0.3953; 1 of 2231 port registers over
    slew/func/TT: 118.98 ps (at most 60), u_cap_packer/u_staging/hold_last$_DFF_P_/CLK; 17 of 16784 pins over

Both are on gated branches of the staging read side, where the tree builder
balances the gated registers against the free ones only coarsely.

Electrical::

    slew/func/SS: 2095 pins over; worst hold_grt_0_28228959/A 0.4924 ns (at most 0.32)
    slew/func/TT: 80 pins over;   slew/func/FF: 91 pins over
    port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]

Most of the slow pins are inputs of the delay cells added after global routing
(``hold_grt_*``) and scan inputs they feed. The hold fix puts each cell on the
endpoint's own pin, and a cell left far from its driver gets a long input wire.

IR drop and power::

    drop/VDD: 3.293 % (at most 3), 23.1 mV at u_edf_sched/u_read_queue_low/u_macro (198.278, 152.4)
    note: static, with ideal supplies: VSS at the 84 points of power.sources; VDD at the 108 points

VSS meets its limit. The worst VDD drop lies at the queue macros under the
index block, outside the 256x128 row, where M8 and M9 have the 0.8 um straps
of the area outside the array. The macros' power is the specification's
assumption, so power and drop are estimates.

DRC and LVS::

    gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 19.485 um, ...
    rule/V1.M2.EN.2: 29648 of 'enclosure of V1 by M2 on one side : 5nm'
    rule/M3.S.6: 3709 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    rule/M2.S.6: 1170 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    rule/V1.S.3: 202, rule/M2.S.2: 11, rule/M4.S.2: 2

The router's checker in sign-off finds 16,579 corner-spacing markers on M1
to M7 (9,218 on M3, 4,579 on M4, 2,366 on M2) and notes::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The router itself left 5 violations. The cause of the rest is in
``flow/eco.tcl``: it extracts parasitics before the final report writes the
database and the DEF, and extraction drops the router's patches (small M2 and
M3 shapes that widen via enclosures and fill notches). The hook must measure
on a copy, or after the final report has written its files.

RTL against the final netlist::

    outputs: 1 of 840 outputs differ from the RTL: s_axil_awready
    registers: 1965 of 16793 registers' next states differ from the RTL
    macros: 40 of 2264 macro inputs differ from the RTL

``equiv`` proves the final netlist equal to the synthesized one, so the
difference lies between the RTL as sign-off reads it and synthesis. Its cause
has not been found.

``make views`` built every hand-off view of the routed database (GDS, LEF,
slow and fast Liberty, each in a session of its own, netlists, SPEF and SDC),
and its check passed (``views: PASS``). Own checks on the same database: the cell audit passed (102,698 instances, all
approved, SLVT 17.11%), and the scan shift simulation and the four-state reset
simulation passed on the final netlist, each with its self-test failing as it
must. The clock report on the routed database with extracted parasitics gave::

    clk  registers               16689    318.6   421.6   509.9  191.3     172.1   224.7   291.3  119.2
         port registers           2227    346.3   421.1   453.9  107.6     181.7   226.0   250.4   68.7
         macros                     20    417.2   447.1   521.0  103.7     221.4   243.2   297.1   75.7
         port registers, late: -75.3 to +32.3 ps from the mean of all registers
    cfg_clk registers               95    430.5   437.8   452.1   21.6     224.3   229.5   241.3   16.9

so the earliest port registers lie 75 ps before the mean at the slow corner,
beyond the 62.5 ps of the specification. Power on the workload is 162.7 mW.
