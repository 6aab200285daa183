Missouri-RPE design review
==========================

The architecture plan was reviewed before design work by working concrete
cases through it, and each fault below was shown with a failing case.
DR-1 to DR-17 come from the review of the first plan, and SR-1 to SR-6 from
the review of the fixed plan.

The last column names the testbench run (``test=NAME``) or the flow check
that covers each case. The bench was run under sign-off at
``STREAMS`` = 8 (commit 6e93664) and again at the default of six (commit
a3f63dc), where every run passed. The reference model and the SSD, DRAM and handshake
checkers of the testbench are active in every run. A check marked not yet
run has no result, and a case marked not covered has no test yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - A north row of four 256x64 and four 128x64 macros needs about 174 um
       with channels, but the west strip and six 256x128 columns leave
       139.7 um for three channels and the east region.
     - serious
     - Index pairs on the north edge, descriptor pairs directly south of
       them (about 83 x 64 um). The 256x128 macros later moved from six
       columns of two to one row along the south edge, because global
       routing overflowed over the columns (``runs/grt-columns.rst``).
     - ``make check-place`` and the CI floorplan check
       ``scripts/check_floorplan.py`` on the placed database. Global routing
       of the macro row ends with no overflow (``runs/place-row.rst``).
   * - DR-2
     - A registered ready or valid completes one transfer at the first edge
       after a reset asserts, and the slice that took it is then cleared.
     - serious
     - Every ``clk`` port handshake output is ANDed after its register with
       the immediate reset. The AXI4-Lite port is treated in SR-5.
     - ``test=resets``, with the bench's checker failing any handshake
       while its reset is asserted, and resets at a random phase in
       mid-traffic
   * - DR-3
     - ``rst_n`` alone after 7 of 16 W beats leaves the interconnect waiting
       for 9 beats and 660 old read beats are taken as new, and
       ``cfg_rst_n`` alone leaves the AXI4-Lite master waiting.
     - serious
     - Each reset also resets the far side of its interfaces, as stated in
       the specification and the integration notes. The testbench resets its
       models with the block.
     - ``test=resets``, each reset alone and both together in mid-traffic
       with reads and NVMe commands outstanding, and an access in the first
       cycle after each reset. The reset is not swept over the beats of a W
       burst.
   * - DR-4
     - With shares fixed at 1024 / ``STREAMS`` and 7 of 8 streams playing,
       the lowest level is 28.7 beats (22%), and at ``STREAMS`` = 12 with
       eight playing it falls below zero.
     - serious
     - Shares and pacing follow P, the streams started together.
     - ``test=fewer`` (P = 5, 4 and 3, a stream stopped mid-run) and
       ``test=workload``
   * - DR-5
     - After a seek the empty stream asked for its whole share at once and
       every other stream lost 13 to 16 beats of level for good (40 fell to
       24 to 27).
     - serious
     - Silent preroll until the share has landed, refills paced at the
       stream's drain rate, and the workload starts from a full preroll.
     - ``test=seeks``, seeks of playing streams under traffic, with the
       other streams' lowest level held to 25%
   * - DR-6
     - An old NVMe read still in flight after a seek lands in a ring slot
       after the new read of that slot, so old data plays with new
       timestamps.
     - serious
     - Busy flag per ring slot, set at issue and cleared by that read's
       completion whatever the stream has done since. A seek marks busy
       slots stale, and a stale completion fills nothing. New reads wait for
       a busy slot.
     - ``test=seeks``, stale-slot case with old reads held back by the SSD
       model and the played data checked, and ``make model``
   * - DR-7
     - Eight seeks written 4 to 6 cycles apart, with about 16 cycles per
       search, so the second result comes 26 cycles after its write.
     - serious
     - One seek at a time. The ``SEEK`` write waits on the AXI4-Lite port and
       latency counts from acceptance by the search unit.
     - ``test=seeks``, one ``SEEK`` per stream written back to back (at
       eight streams the longest gap between responses was 22 cycles), and
       ``FIGURE seek_cycles_max`` of ``test=workload`` (20 cycles at eight
       streams)
   * - DR-8
     - The kit's 256x128 and 256x64 models OR each write into the old word,
       so an address rewritten 39 times reads back a mix.
     - serious
     - Plain models of all three macros, named in the sign-off
       configuration.
     - Played data compared in every run, and ``make sram-test``, which
       writes two values to one address of each wrapper and reads back the
       second. ``make sram-test-selftest`` requires it to fail on the kit's
       256x128 and 256x64 models, which return all ones once a word of 0xA
       nibbles is written over one of 0x5 nibbles.
   * - DR-9
     - The twelve 256x128 macros put 60 mW into about 0.022 mm2. Scaled from
       the kit's 2.7% at 1.6 W/mm2 the drop under the array is about 4.6%
       before cell power.
     - serious
     - Dense M6 and M7 and widest M8 and M9 straps over the array, each bump
       fed across its pad.
     - Sign-off IR drop with the bump feed points and workload activity on
       the routed database. With 0.8 um M8 outside the array, VDD dropped
       3.29% at the queue macros (``runs/signoff-eco-row.rst``). With 1.6 um
       M8 over the whole core it passes: 2.22% on VDD and 2.32% on VSS
       (``runs/signoff-clean-band.rst``).
   * - DR-10
     - The 2,244 macro inputs need 3 to 5 hold buffers each at FF, so a
       synthesized 50,000 cells places at 60,000 to 65,000.
     - serious
     - ``STREAMS`` set from placed counts, which are about 10% above the
       synthesized ones, and the default lowered to six. Macro clock pins
       hang on the register tree after CTS.
     - Trial placement at ``STREAMS`` = 8 (105,053 cells synthesized,
       116,222 placed) and placement at ``STREAMS`` = 6 (93,285 and
       102,385). After the always-ready port slices lost their skid
       registers, 86,439 synthesized and 95,874 placed, and the tree step
       added 1,906 hold buffers (``runs/place-row.rst``).
   * - DR-11
     - ``nvme_cmd_ready`` low for 2,000 cycles then high, and the two-stage
       tree still names the queue just popped, so a head goes out twice or
       ahead of an earlier deadline.
     - serious
     - After an issue both tree stages are held invalid until the popped
       queue's new head has loaded (7 cycles, or 8 when a push into the
       same direction meets the issue, against one issue needed every 64).
     - ``test=backpressure``, 2,000-cycle hold-off on ``nvme_cmd_ready``,
       with the SSD model failing a CID issued twice. Issue order across
       streams and the equal-deadline tie are not checked at the ports.
   * - DR-12
     - A per-stream gate opened only on a state change, so from a random or
       all-ones start a disabled stream kept its pointers after reset.
     - serious
     - Every per-stream gate is enabled while its domain is in reset.
     - ``test=resets`` on RTL, and the seven bench runs of that commit on the
       synthesized netlist from three random starts and from all ones
       (sign-off gatesim, commit ec75b20). The four-state reset simulation
       (``tb/reset_4state``) found ``pb_tlast``, ``pb_tid``,
       ``m_axi_wlast`` and the AXI4-Lite response codes unknown after reset.
       They were reset or gated (commit ec75b20), and the simulation of the
       synthesized netlist then passed.
   * - DR-13
     - Rounding the index ring up to a power of two gives 256 entries at six
       streams, 1,536 in a 1,024-entry memory.
     - minor
     - Rounded down, 128 entries at six to eight streams and 64 at nine to
       twelve.
     - ``scripts/lint.sh``, which elaborates ``rpe_top`` at ``STREAMS`` = 6,
       8 and 12. No assertion on the last ring is built.
   * - DR-14
     - With writes on even cycles only, a one-cycle gap between packets
       completes a pair in a read cycle while the next beat arrives.
     - minor
     - 256-bit spill register on the write side.
     - ``test=gaps`` and ``test=backpressure``, capture with random gaps
   * - DR-15
     - The index holds only the newest 128 extents, a lost packet shifts
       every rebuilt timestamp after it, and a stop mid-extent lost up to
       1 MiB.
     - minor
     - Out-of-range seek status, a count of ``tuser`` mismatches, and a
       short NVMe write and index entry for the last partial extent.
     - ``test=gaps``, seeks beyond the window checked against the index,
       timestamp jumps, stops and restarts in mid-extent, and
       ``test=seeks`` out of range
   * - DR-16
     - Staging and the AXI write channel both run at one beat per cycle, so
       staging absorbs about 500 stall cycles per session in all, and read
       stalls also cost margin for good.
     - minor
     - Both budgets are stated as session totals, with an overflow counter.
     - ``test=backpressure``, two separate write stalls at full capture
       rate, and ``test=errors``, staging overflow behind a long write
       stall
   * - DR-17
     - Each channel faces four macros (1,068 pins, not 530), the port needs
       a command every 64 cycles, and the latency leaves 108 beats of
       slack, not 128.
     - minor
     - Figures corrected. With the macro row a channel faces two macros,
       534 pins along 84 um.
     - None needed beyond the runs above
   * - SR-1
     - With six, seven or ten streams playing, a share rounded to pairs
       (170, 146, 102 beats) cannot be reached in 4-beat refills, so the
       preroll never ends.
     - serious
     - Shares rounded down to whole 4-beat bursts (168, 144, 128, 112, 100,
       92 and 84 beats at P = 6 to 12). The 25% margin holds at every P.
     - ``test=fewer`` (P = 3, 4 and 5) and ``test=workload`` (P =
       ``STREAMS``). P = 6 and 7 ran in ``test=fewer`` at the ``STREAMS`` = 8
       build (commit 6e93664). ``make bench-streams12`` runs both at
       ``STREAMS`` = 12, where the lowest level was 28.6% of the share at
       P = 12 and 30.4%, 30.0% and 30.4% at P = 11, 10 and 9, with no
       underrun.
   * - SR-2
     - A playback stream on the newest extent drains faster than capture
       records, overtakes it and reads unwritten SSD blocks, which return
       the previous lap with good status.
     - serious
     - Written end per capture stream. Playback reads only below it and
       waits silently there.
     - Every run, with the reference model failing an NVMe read at or past
       the written end, ``test=workload``, which plays close behind capture,
       and ``make model``. ``test=follow`` plays P = 1 two blocks behind the
       newest extent, with ``at recorded end`` seen set while the stream
       waits silent there and clear once back-pressure has let capture run
       ahead of its full ring.
   * - SR-3
     - The NVMe write of a slot could issue after its last W beat but before
       its B, so the SSD may fetch old bytes.
     - serious
     - The NVMe write is queued only after the B of every burst of the
       block.
     - Every run, with a DRAM model whose data is visible only at B and an
       SSD model failing an NVMe write issued before the B responses of its
       slot. ``test=gaps`` delays B by 20 to 160 cycles. ``make model``.
   * - SR-4
     - A stop 100 KiB into an extent leaves a short extent, and replay sends
       its stale 924 KiB with timestamps counted on. A lost packet shifted
       the timestamps of the rest of its extent.
     - serious
     - A gap or stop closes the extent short and the next packet opens a
       new extent with its own index entry. The packer writes every closed
       extent's length into a table of 16-bit fields above the timestamps,
       which fits because ``E`` is 128 at six streams and 64 at seven to
       twelve. Playback reads only the recorded blocks and packets of an
       extent and reloads the timestamp from the index at the first beat of
       the next.
     - ``test=gaps`` covers closing at a gap and at a stop. ``test=replay``
       replays across stops, one-packet extents, the end of a full extent
       and overflow gaps, and from seeks into the gaps, with data and
       timestamps compared beat by beat. ``test=gaps`` and ``test=errors``
       cross short extents while capture runs. On the RTL before the
       length table all three fail at the first NVMe read past the end of a
       short extent.
   * - SR-5
     - With ``s_axil_bvalid`` waiting, ``rst_n`` alone dropped it before its
       handshake, lost accepted accesses with no answer, and its
       asynchronous gate could make the two sides disagree on ``awready``.
     - serious
     - AXI4-Lite readies gated by the ``cfg_clk`` reset only and closed on a
       ``cfg_clk`` edge while ``clk`` is in reset. Every accepted access is
       answered, with SLVERR if its ``clk`` side was lost. Response valids
       are not gated by ``rst_n``.
     - ``test=resets``, ``rst_n`` alone in mid-traffic with a write in
       flight, and the sweep of the reset over 14 offsets of a write and a
       read. A ``SEEK`` waiting behind another when ``rst_n`` alone falls is
       answered SLVERR and leaves no position, at three reset delays.
   * - SR-6
     - ``cfg_rst_n`` falling near a ``cfg_clk`` edge reaches the synchronous
       resets at different times, so ``clk`` can apply a request with a
       half-reset address or value.
     - serious
     - The logic resets are synchronized on assertion as well as release.
       The immediate reset closes the AXI4-Lite readies, so a ``cfg_rst_n``
       near an accepting edge can still leave the front end's state and
       request registers mixed. An accepted access therefore waits two
       more ``cfg_clk`` edges, through Gray-coded states, and goes to
       ``clk`` only if the synchronized reset has not been seen by then.
     - ``test=resets``, ``cfg_rst_n`` alone swept over 14 offsets of a
       write and a read with the register read back. ``test=reset_race``
       mixes old and new values of every front-end flop at the accepting
       edge in 64 trials and reads every configuration word back. The reset
       paths are ordinary synchronous paths from the ``rst_sync`` outputs,
       timed in sign-off's setup and hold items in both modes at every
       corner.
