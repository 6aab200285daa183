RTL comparison and register pairing
===================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. On release 1.0 (run ``release``) it left 78 registers of the RTL and
77 of the netlist without a partner, then reported everything they fed as
different: the output ``s_axil_awready``, 3,521 register next states and 296
macro inputs, most of them the address, data and enables of the index banks.
The row stood in ``signoff/pending`` as a ``tool:`` row. This record sorts the
unpaired registers by cause and gives the fix that closed the check.

Causes
------

Each unpaired register was traced in the RTL and in the netlists of run
``release``. A synthesis column is ``signoff run --only rtl`` on a copy of
``signoff/rpe_top.toml`` whose ``odb`` is the synthesized database
``1_synth.odb``. The last column is sign-off's own run on the final database
of release 1.1 (runs ``release-1.1b`` and ``release-1.1``, ``release-1.1.rst``).

.. list-table:: Unpaired registers by cause, RTL / netlist
   :header-rows: 1

   * - Cause
     - Release 1.0, synthesis
     - Release 1.0, final
     - Pinned encoding, synthesis
     - Release 1.1, final
   * - Recoded state machine
     - 5 / 16
     - 5 / 16
     - 0 / 0
     - 0 / 0
   * - Merged or removed register
     - 27 / 0
     - 27 / 0
     - 0 / 0
     - 0 / 0
   * - Register made by synthesis without a source name
     - 0 / 13
     - 0 / 13
     - 0 / 0
     - 0 / 0
   * - Scan lockup latch
     - 0 / 0
     - 0 / 2
     - 0 / 0
     - 0 / 2
   * - Clock-gated configuration word named by its output bus
     - 106 / 106
     - 46 / 46
     - 0 / 0
     - 0 / 0
   * - Other
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Total
     - 138 / 135
     - 78 / 77
     - 0 / 0
     - 0 / 2

The classes are as follows.

Recoded state machines
  Yosys's ``fsm`` pass, which runs in the first ``synth`` pass of the
  hierarchical flow and takes no ``SYNTH_ARGS``, recoded ``u_cfg_axil.state``
  from 2 to 4 flops and ``u_cfg_regs.phase`` from 3 to 5, and added flops to
  ``u_ra_engine.nvme_state``, ``divide_state`` and ``length_state``,
  ``u_pb_output.lookup_state`` and ``u_cfg_regs.decode_group``.

Merged or removed registers
  The netlist has no flop of these names: ``u_cfg_axil.aw_ready_reg``, which
  is written exactly as ``w_ready_reg`` in every branch, bits 2 to 8 of
  ``u_ra_engine.fill_limit`` and of ``bw_addr``, bit 7 of ``quads_last`` and
  ``mark_quad``, ``u_idx_search.search_macro``, bit 1 of ``rewrite_macro``
  and ``length_lookup_bank``, ``u_cfg_regs.decode_index[1:0]`` and
  ``decode_offset[2]``, ``u_edf_sched.group_stream[6]``, ``cmd_data[0]`` and
  ``u_pb_output.pop_valid``.

Registers made by synthesis
  Eight flops in ``u_ra_engine.u_burst_queue`` (``_6134_`` to ``_6141_``) and
  five in ``u_cap_packer`` (``_31516_`` to ``_31520_``) have no source name,
  because synthesis makes them after the flow's ``rename -wire``.

Scan lockup latches
  ``scan_lockup_4_2`` and ``scan_lockup_6_89`` join the ``clk`` and
  ``cfg_clk`` parts of two scan chains and exist only in the final netlist.

Clock-gated configuration words
  For some ``gated_register`` words of ``u_cfg_regs`` the check named the RTL
  register by the top-level bus that the word drives (``cap_region_extents``,
  ``cap_lba_base``, ``cap_ring_base``, ``pb_ring_base``, ``cap_enable``) and
  the netlist register by its instance (``u_cfg_regs.u_cap_enable.value``).
  The same words of other streams were paired, and which words stayed
  unpaired changed between the synthesized and the final netlist of one run
  (``g_capture[0].u_region`` on one, ``g_capture[1].u_region`` on the
  other). In a plain Yosys elaboration of the RTL (``proc``, ``flatten``,
  ``opt_clean``, ``techmap``) every one of these flops keeps its instance
  name, so the RTL gives each word one name.

Fix
---

The state registers now keep their written encoding through synthesis. Each
of the eleven registers that Yosys's ``fsm_detect`` takes for a state machine
carries ``(* fsm_encoding = "none" *)``, which the SystemVerilog front end
passes on and which makes the ``fsm`` pass leave the register alone. Function
and encoding are unchanged. Synthesis then gave 99,247 cells against 99,011.

With the encoding pinned, the check paired every register of the synthesized
netlist and passed, and it did the same on the placed database after scan
stitching and on the final database, where only the two lockup latches stand
alone::

    PASS  rtl          7 of 7 items passed, 398 s
        note: not a full proof: 170 of 59254 compare points rest on 20000 random cycles (u_ar_slice.g_skid.skid_data[0], ...)

Every other class closed with the state machines. The merged, removed and
made registers need no ``[[retimed]]`` entry, because the check leaves none
of them unpaired, and a register that synthesis left alone never goes in
``[[retimed]]``. The configuration words were not renamed. Two trials were
synthesized before the result above was known and were not taken further:
``(* keep *)`` on the wrapper's output ``value`` gave the same 99,247 cells,
and a separate ``stored`` register behind ``assign value = stored`` with
``(* keep *)`` gave 854 cells more. Neither was compared.

The 170 points that rest on random cycles are bits of the skid registers of
the port slices, one bit of each entry of ``u_cap_packer.burst`` and
``descriptor``, and the top bit of several four-bit stream fields
(``u_cfg_regs.decode_stream[3]``, ``u_idx_search.source[3]``).

Earlier trials
--------------

Before the cause was found, two synthesis variants were compared on their
synthesized netlists. ``SYNTH_ARGS=-noabc -nofsm`` changed nothing, because
the pass that recodes the state machines does not take ``SYNTH_ARGS``.
``SYNTH_HIERARCHICAL=0`` gave 79,062 cells and 236 / 235 unpaired registers.
Neither went into the flow.
