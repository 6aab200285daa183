Sign-off of the clean checkout with the scan chains in bands
============================================================

The ``signoff run signoff/rpe_top.toml -j 14 -D flow=flow --record`` that
``make signoff`` started on the final database of run ``clean-band`` (commit
d81f52b, built from an empty ``build/``). Both modes, ``func`` and ``shift``,
at the SS, TT and FF corners. The verdict::

    SIGNOFF FAIL rpe_top (not signed off): 23 passed; failed: routing, ir; open: rtl, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ===========================================================
Result          Checks
==============  ===========================================================
pass            lock, design, bench, coverage, mutants, gatesim, size, equiv,
                structure, crossings, placement, macros, grid, power, drc,
                lvs, corners, parasitics, slack, sdc, constrained,
                exceptions, goals
failed          routing and ir, only on their rows in ``signoff/pending``,
                which had nothing left to excuse
open            rtl, clocks, electrical
not applicable  frozen, antenna (the kit has no antenna rules), rebuilt,
                levels, faults, record (figures written to ``signoff.csv``)
==============  ===========================================================

Timing. Every setup and hold item passes in both modes at every corner::

    setup/func/SS:  0.010088 ns, m_axi_wready to u_w_slice/g_skid.skid_data[194]$_DFFE_PP_/D
    setup/func/TT:  0.14166 ns;  setup/func/FF: 0.20367 ns;  setup/shift/SS: 2.1149 ns
    hold/func/SS:   0.011178 ns, scan_in[5] to u_ra_engine/lba_base_held[28]$_DFFE_PP_/SI
    hold/func/FF:   0.002014 ns, u_pb_output/br_addr[6]$_DFFE_PP_/QN to
      u_ra_buffer/g_group[0].g_column[2].u_sram/u_macro/addr_in[6] (the same in shift)
    output_setup/func/SS: 0.12029 ns;  output_hold/func/FF: 0.038427 ns

Routing, DRC and LVS::

    routing: 0 of 105226 signal nets open; 0 violations; 0 shorts; 0 nets above M7
    drc: 0 wires, vias or pins of the database missing from the GDS; 258 rules, 0 markers judged
      note: the deck ran on 126 of the die's 630 windows; --seed draws others
    lvs: 0 shorts, 0 of 105228 nets open, 0 of 1588 ports without their label

IR drop and power::

    drop/VDD: 2.2223 % (at most 3), 15.6 mV at u_idx_search/g_bank[1].u_sram/u_macro (198.278, 184.368)
    drop/VSS: 2.318 % (at most 3), 16.2 mV at u_cap_packer/u_staging/g_bank[3].u_sram/u_macro (279.224, 44.064)
    power: 159.4 mW on the run test=workload, mode func, corner TT (macros 125.9 mW as specified)

Clocks. Every port register is within its budget, and four clock pins are too
slow at TT::

    port_skew/func/SS/clk: 0.043704 ns (at most 0.0625), u_cap_packer/ix_timestamp[58]$_DFFE_PP_/CLK
    slew/func/TT: 105.25 ps (at most 60), u_cap_packer/g_stream[3].stopping$_SDFFE_PP0P_/CLK; 4 of 16784 pins over

``g_stream[3].stopping`` is placed 100 um west of the leaf buffer of stream 3's
gated ring clock, which drives it and eight registers near the buffer.

Electrical::

    slew/func/SS: 3 pins over; worst u_edf_sched/_3587_/B 0.3481 ns (at most 0.32),
      u_edf_sched/_3712_/A2 0.3251 ns (at most 0.32)
    slew/func/TT and FF: 0 pins over;  capacitance: 0 pins over at every corner
    port_buffers: 0 ports meet logic with no buffer or pad between

The three pins are on two nets of ``u_edf_sched``, each driven by an RVT gate
(NAND2xp5, INVxp67) over about 41 um. The ECO of run ``eco-band`` moves both
drivers to LVT.

RTL against the final netlist::

    outputs: 1 of 840 outputs differ from the RTL: s_axil_awready
    registers: 1900 of 16733 registers' next states differ from the RTL
    macros: 40 of 2264 macro inputs differ from the RTL
    note: 224 registers of the RTL have no partner; 230 registers of the final netlist have no partner

The registers without a partner are mostly the clock-gated configuration words
of ``u_cfg_regs``. The final netlist names them by instance
(``u_cfg_regs.g_capture[0].u_lba_base_high.value``) and the RTL by the
top-level wire they drive (``cap_lba_base``, ``cap_ring_base``,
``pb_ring_base``). On run ``eco-row`` the check listed the 32 bits of
``u_cfg_regs.u_wr_deadline.value`` both as only in the RTL and as only in the
final netlist, under the same name. ``equiv`` proves the final netlist equal to
the synthesized one (840 outputs, 16,782 registers, 2,264 macro inputs), and
gate simulation passes all eight bench runs on both netlists. The row in
``signoff/pending`` is therefore a ``tool:`` row, and the lockstep simulation
(``tb/lockstep``) stands in for the check.

Power of the macros. Sign-off gives 125.9 mW for the twenty macros, where the
specified figures (5, 3 and 2 mW a macro) add up to 80 mW. The check adds the
specified figure to each macro's own Liberty power, which the fakeram views
give as about 2.3 mW a macro at the workload's activity. From
``power/instances.tsv`` of run ``eco-band``::

    20 macros, internal 43.20 mW, switching 0.088 mW, leakage 2.58 mW, total 45.87 mW

and 45.87 + 80 = 125.87 mW, the figure reported. The fakeram views have a
single typical corner, so this part rests on an estimate.
