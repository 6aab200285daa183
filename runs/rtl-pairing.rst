RTL check on synthesis variants
===============================

The sign-off command's ``rtl`` check fails the same way on the final and on the
synthesized netlist (run ``eco-row``), so two synthesis variants of the frozen
RTL were compared with the RTL on their synthesized netlists alone. Each ran
``make synth`` with one setting changed on the command line, then
``signoff run --only rtl`` on a copy of ``signoff/rpe_top.toml`` whose ``odb``
was the synthesized database ``1_synth.odb``.

==========================  =======  =======  ==========  =========  ========
Synthesis                   Cells    Outputs  Next states  Macro      Unpaired
                                     differ   differ       inputs     (RTL /
                                                           differ     netlist)
==========================  =======  =======  ==========  =========  ========
Flow setting (hierarchical)  86,439  1        2,046       40         146 / 150
``SYNTH_ARGS=-noabc -nofsm``  86,439  1        2,046       40         146 / 150
``SYNTH_HIERARCHICAL=0``     79,062  5        1,735       48         236 / 235
==========================  =======  =======  ==========  =========  ========

``-nofsm`` changed nothing. The hierarchical flow extracts state machines in
its first ``synth`` pass, which does not take ``SYNTH_ARGS``, so
``u_cfg_axil.state`` was still recoded from 2 to 4 flops. Flat synthesis gave
9% fewer cells and 236 unpaired registers, among them more configuration
words, which the RTL names by the top-level wires ``cap_region_extents``,
``cap_ring_base`` and ``pb_ring_base``. Which words stay unpaired changes from
run to run. Neither variant was taken into the flow. The check's row in
``signoff/pending`` is a ``tool:`` row, and the lockstep simulation
(``tb/lockstep``) stands in for it.

Register names before flop mapping
----------------------------------

The sign-off manual suggests ``splitnets; rename -wire t:*DFF*`` ahead of
``dfflibmap`` so that flops keep their names. The flow's synthesis script
already runs ``rename -wire`` on the whole design at that point (its Tcl
wrapper is called ``renames``, because Yosys's ``rename`` clashes with Tcl's).
In a scratch Yosys run on a small module, the stock form and the suggested
one gave the same flop names. In the synthesized netlist of the flow setting,
16,802 of the 16,815 flops carry their RTL register names, for example
``value[0]$_SDFF_PP0_`` inside ``u_cfg_regs.g_capture[5].u_lba_base_high``. The
other 13 (in ``u_ra_engine.u_burst_queue`` and ``u_cap_packer``) have no
source attribute and are made after the rename. No flow variable reaches the
point between the rename and ``dfflibmap`` in any case, so the trial was not
synthesized.

The unpaired names therefore do not come from synthesis. The configuration
words keep their instance names in the netlist (``u_cfg_regs.u_rd_deadline.value``),
and the check pairs the same words of the other streams. For some words it
takes the RTL name from the top-level bus that the ``gated_register`` output
drives (``rd_deadline``, ``cap_lba_base[80:95]``, ``pb_ring_base[140:159]``),
so the two names of one register do not meet. The rest are real changes of
encoding: ``u_cfg_axil.aw_ready_reg`` is merged into ``w_ready_reg``, which is
written the same in every branch, and ``u_cfg_axil.state`` (2 to 4 flops),
``u_cfg_regs.phase`` (3 to 5), ``u_ra_engine.nvme_state`` and
``divide_state`` are recoded by the first ``synth`` pass. The row stays a
``tool:`` row. The lockstep simulation now runs four seeds of 20,000 compared
cycles each, the check's own bar for the random runs that decide its
undecided points.
