Sign-off of the routed macro row after the ECO
==============================================

One complete ``signoff run signoff/rpe_top.toml -j 13 -D flow=flow2i --record``
on the final database of run ``eco-row``: the routed database of ``route-row``
(RTL ec75b20, floorplan and routing of commit da6a640) after the finish stage
of commit 968242d, with its 68 flavor swaps (``eco-row.rst``). Both modes,
``func`` and ``shift``, at the SS, TT and FF corners. The verdict::

    SIGNOFF OPEN rpe_top (not signed off): 23 passed; open: rtl, routing, ir, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ===========================================================
Result          Checks
==============  ===========================================================
pass            lock, design, bench, coverage, mutants, gatesim, size, equiv,
                structure, crossings, placement, macros, grid, power, drc,
                lvs, corners, parasitics, slack, sdc, constrained,
                exceptions, goals
open            rtl, routing, ir, clocks, electrical, each with its row in
                ``signoff/pending``
not applicable  frozen, antenna (the kit has no antenna rules), rebuilt,
                levels, faults, record (figures written to ``signoff.csv``)
==============  ===========================================================

Timing. Every setup and hold item passes in both modes at every corner::

    setup/func/SS: 0.000226 ns, m_axi_wready to u_w_slice/g_skid.skid_data[35]$_DFFE_PP_/D
    setup/func/TT: 0.11816 ns;  setup/func/FF: 0.17711 ns;  setup/shift/SS: 2.1238 ns
    hold/func/SS:  0.007783 ns, u_cap_packer/u_staging/extra_data[108]$_DFF_P_/QN to
      u_cap_packer/g_stream[4].end_position[1]$_SDFFE_PP0P_/SI
    hold/func/FF:  0.001848 ns, u_pb_output/candidate_timestamp[36]$_DFF_P_/QN to
      u_pb_output/g_stream[1].held[48]$_SDFFE_PP0P_/D (the same in shift)
    output_setup/func/SS: 0.081891 ns;  output_hold/func/FF: 0.035889 ns

Against ``route-row`` (setup -29.2 ps at 106 endpoints, hold -5.5 ps at 22),
the ECO's 68 swaps closed both without a new wire.

Clocks, unchanged by the ECO::

    port_skew/func/SS/clk: 0.072603 ns (at most 0.0625), u_cap_packer/u_staging/extra_data[140]$_DFF_P_/CLK
      at 0.3228, mean 0.3954; 1 of 2231 port registers over
    slew/func/TT: 118.98 ps (at most 60), u_cap_packer/u_staging/hold_last$_DFF_P_/CLK; 17 of 16784 pins over

``hold_last`` is the one register of its gated staging branch placed above the
macro row. It hangs directly on the branch's second-level buffer, 100 um away in
the channel between two staging macros, with 13 leaf buffers on the same net.

Electrical::

    slew/func/SS: 2095 pins over; worst hold_grt_0_28228959/A 0.4924 ns (at most 0.32)
    slew/func/TT: 80 pins over;   slew/func/FF: 91 pins over
    port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
    capacitance: 0 pins over at every corner

Most of the slow pins are inputs of the delay cells added after global routing,
each at its endpoint, with a long wire from a weak flop.

IR drop and power::

    drop/VDD: 3.293 % (at most 3), 23.1 mV at u_edf_sched/u_read_queue_low/u_macro (198.278, 152.4)
    drop/VSS: 2.5627 % (at most 3), 17.9 mV at input640 (287.739, 88.02)
    power: 162.7 mW on the run test=workload, mode func, corner TT (macros 125.9 mW as specified)

DRC, LVS and routing::

    drc: 0 wires, vias or pins of the database missing from the GDS; 258 rules, 0 markers judged
      note: the deck ran on 126 of the die's 630 windows; --seed draws others
    lvs: 0 wires missing from the GDS, 0 shorts, 0 of 104207 nets open
    routing: 0 of 104205 signal nets open; Metal_Spacing/M1: 1, Metal_Spacing/M4: 4

The 16,579 corner-spacing and 33,432 minimum-area markers of ``route-row`` are
gone with the router's patches in the database. What the routing check still
finds are the router's own 5 violations: four where each index macro abuts its
queue macro, and one M1 spacing marker in ``u_ra_engine``.

RTL against the final netlist::

    outputs: 1 of 840 outputs differ from the RTL: s_axil_awready
    registers: 1965 of 16793 registers' next states differ from the RTL
    macros: 40 of 2264 macro inputs differ from the RTL
    note: 158 registers of the RTL have no partner; 164 registers of the final netlist have no partner

The same check with the synthesized netlist as the final one (a configuration
of its own, ``--only rtl``) gave 2,046 of 16,805 next states, the same output
and the same 40 macro inputs, with 146 and 150 registers unpaired, so the
difference lies between the RTL and synthesis. The unpaired registers include
``u_cfg_axil.aw_ready_reg``, which the RTL sets and clears together with
``w_ready_reg`` and which synthesis merged into it, the recoded state machines
``u_cfg_axil.state`` (2 flops to 4) and ``u_cfg_regs.phase`` (3 to 5), and
configuration registers that the RTL side names by their output nets
(``cap_lba_base``, ``rd_deadline``). Why they are not paired is not settled.

Own checks on the same database, each run on its own: views built and checked
(``views: PASS``); the cell audit passed (102,698 instances, all approved, SLVT
17.13%); the scan shift simulation passed on every chain and the four-state
reset simulation saw no unknown output in 1,082 cycles, each with its self-test
failing as it must; ``floorplan-final`` passed. The clock report on extracted
parasitics::

    clk  registers       16689   318.6   421.7   509.9   (late, SS)
         port registers   2227   346.3   421.4   453.9
         port registers, late: -75.4 to +32.2 ps from the mean of all registers
    cfg_clk registers       95   430.5   437.8   452.1
