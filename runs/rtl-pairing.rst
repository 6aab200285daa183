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
