Missouri-RPE design review
==========================

The architecture plan was reviewed before design work by working concrete
cases through it, and each fault below was shown with a failing case.
DR-1 to DR-17 come from the review of the first plan, and SR-1 to SR-6 from
the review of the fixed plan. The testbench and the flow have not been run
yet, so every entry in the last column is planned and none is a result.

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
     - Index pairs on the north edge of the east region, descriptor pairs
       directly south of them (about 80 x 65 um).
     - Floorplan script with ``check_placement``, floorplan check in CI
   * - DR-2
     - A registered ready or valid completes one transfer at the first edge
       after a reset asserts, and the slice that took it is then cleared.
     - serious
     - Every ``clk`` port handshake output is ANDed after its register with
       the immediate reset. The AXI4-Lite port is treated in SR-5.
     - ``test=reset``, assertion that no handshake completes while a reset
       input is low, resets at random phases under traffic
   * - DR-3
     - ``rst_n`` alone after 7 of 16 W beats leaves the interconnect waiting
       for 9 beats and 660 old read beats are taken as new, and
       ``cfg_rst_n`` alone leaves the AXI4-Lite master waiting.
     - serious
     - Each reset also resets the far side of its interfaces, as stated in
       the specification and the integration notes. The testbench resets its
       models with the block.
     - ``test=reset``, each reset alone in each beat of a W burst with reads
       and NVMe commands outstanding, and an access in the first cycle after
       each reset
   * - DR-4
     - With shares fixed at 1024 / ``STREAMS`` and 7 of 8 streams playing,
       the lowest level is 28.7 beats (22%), and at ``STREAMS`` = 12 with
       eight playing it falls below zero.
     - serious
     - Shares and pacing follow P, the streams started together.
     - ``test=streams`` with P below ``STREAMS`` and a stream stopped
       mid-run, ``test=workload``
   * - DR-5
     - After a seek the empty stream asked for its whole share at once and
       every other stream lost 13 to 16 beats of level for good (40 fell to
       24 to 27).
     - serious
     - Silent preroll until the share has landed, refills paced at the
       stream's drain rate, and the workload starts from a full preroll.
     - ``test=seek`` under full traffic, reading the other streams' lowest
       level
   * - DR-6
     - An old NVMe read still in flight after a seek lands in a ring slot
       after the new read of that slot, so old data plays with new
       timestamps.
     - serious
     - Busy flag per ring slot, set at issue and cleared by that read's
       completion in any epoch. New reads and read-ahead wait for it.
     - ``test=seek`` with the SSD model holding an old read past a new one
       to the same slot, data checked, and ``make model``
   * - DR-7
     - Eight seeks written 4 to 6 cycles apart, with about 16 cycles per
       search, so the second result comes 26 cycles after its write.
     - serious
     - One seek at a time. The ``SEEK`` write waits on the AXI4-Lite port and
       latency counts from acceptance by the search unit.
     - ``test=seek``, eight back-to-back seeks, ``FIGURE seek_cycles_max``
   * - DR-8
     - The kit's 256x128 and 256x64 models OR each write into the old word,
       so an address rewritten 39 times reads back a mix.
     - serious
     - Plain models of all three macros, named in the sign-off
       configuration.
     - ``test=workload`` data compare. The wrapper test with two writes to
       one address is not built yet.
   * - DR-9
     - The twelve 256x128 macros put 60 mW into about 0.022 mm2. Scaled from
       the kit's 2.7% at 1.6 W/mm2 the drop under the array is about 4.6%
       before cell power.
     - serious
     - Dense M6 and M7 and widest M8 and M9 straps over the array, each bump
       fed across its pad.
     - signoff ir (not yet run), with bump sources and workload activity
   * - DR-10
     - The 2,244 macro inputs need 3 to 5 hold buffers each at FF, so a
       synthesized 50,000 cells places at 60,000 to 65,000.
     - serious
     - ``STREAMS`` set from the synthesized count plus tree, repair and hold
       buffers and rechecked after the first full pass. Macro clock pins
       hang on the register tree after CTS.
     - Cell count after hold repair in the run records (not yet run)
   * - DR-11
     - ``nvme_cmd_ready`` low for 2,000 cycles then high, and the two-stage
       tree still names the queue just popped, so a head goes out twice or
       ahead of an earlier deadline.
     - serious
     - The popped queue is masked in both stages until its new head is
       loaded.
     - ``test=backpressure`` on the command port, with the SSD model
       rejecting duplicate CIDs and the reference model checking each issue
   * - DR-12
     - A per-stream gate opened only on a state change, so from a random or
       all-ones start a disabled stream kept its pointers after reset.
     - serious
     - Every per-stream gate is enabled while its domain is in reset.
     - ``test=reset`` on the netlist from random and all-ones starts, and the
       four-state reset simulation (neither run yet)
   * - DR-13
     - Rounding the index ring up to a power of two gives 256 entries at six
       streams, 1,536 in a 1,024-entry memory.
     - minor
     - Rounded down, 128 entries at six to eight streams and 64 at nine to
       twelve.
     - Elaboration at ``STREAMS`` = 6, 9 and 12 with an assertion on the
       last ring (not built yet)
   * - DR-14
     - With writes on even cycles only, a one-cycle gap between packets
       completes a pair in a read cycle while the next beat arrives.
     - minor
     - 256-bit spill register on the write side.
     - ``test=capture`` with random gaps
   * - DR-15
     - The index holds only the newest 128 extents, a lost packet shifts
       every rebuilt timestamp after it, and a stop mid-extent lost up to
       1 MiB.
     - minor
     - Out-of-range seek status, a count of ``tuser`` mismatches, and a
       short NVMe write and index entry for the last partial extent.
     - ``test=seek`` beyond the window, ``test=capture`` with a ``tuser`` gap
       and a stop mid-extent
   * - DR-16
     - Staging and the AXI write channel both run at one beat per cycle, so
       staging absorbs about 500 stall cycles per session in all, and read
       stalls also cost margin for good.
     - minor
     - Both budgets are stated as session totals, with an overflow counter.
     - ``test=backpressure``, two separated ``m_axi_wready`` stalls at full
       capture rate
   * - DR-17
     - Each channel faces four macros (1,068 pins, not 530), the port needs
       a command every 64 cycles, and the latency leaves 108 beats of
       slack, not 128.
     - minor
     - Figures corrected.
     - None needed beyond the runs above
   * - SR-1
     - With six, seven or ten streams playing, a share rounded to pairs
       (170, 146, 102 beats) cannot be reached in 4-beat refills, so the
       preroll never ends.
     - serious
     - Shares rounded down to whole 4-beat bursts (168, 144, 128, 112, 100,
       92 and 84 beats at P = 6 to 12). The 25% margin holds at every P.
     - ``test=streams``, start and seek at every P up to ``STREAMS``, and
       at ``STREAMS`` = 12 for P above 8
   * - SR-2
     - A playback stream on the newest extent drains faster than capture
       records, overtakes it and reads unwritten SSD blocks, which return
       the previous lap with good status.
     - serious
     - Written end per capture stream. Playback reads only below it and
       waits silently there.
     - ``test=seek`` with P = 1 on the newest extent under full capture,
       and ``make model``
   * - SR-3
     - The NVMe write of a slot could issue after its last W beat but before
       its B, so the SSD may fetch old bytes.
     - serious
     - The NVMe write is queued only after the B of every burst of the
       block.
     - ``test=capture`` with a DRAM model whose data is visible only at B,
       and ``make model``
   * - SR-4
     - A stop 100 KiB into an extent leaves a short extent, and replay sends
       its stale 924 KiB with timestamps counted on. A lost packet shifted
       the timestamps of the rest of its extent.
     - serious
     - Partly fixed. A gap or stop closes the extent short and the next
       packet opens a new extent with its own index entry, so recording is
       right. Playback does not know a short extent's length, because the
       64-bit entry has no room and a length table does not fit, so replay
       still sends the stale remainder. Open, listed in the specification's
       known limits.
     - ``test=capture`` covers closing at a gap and at a stop. Replay across
       a short extent is open and has no test.
   * - SR-5
     - With ``s_axil_bvalid`` waiting, ``rst_n`` alone dropped it before its
       handshake, lost accepted accesses with no answer, and its
       asynchronous gate could make the two sides disagree on ``awready``.
     - serious
     - AXI4-Lite readies gated by the ``cfg_clk`` reset only and closed on a
       ``cfg_clk`` edge while ``clk`` is in reset. Every accepted access is
       answered, with SLVERR if its ``clk`` side was lost. Response valids
       are not gated by ``rst_n``.
     - ``test=reset``, ``rst_n`` alone with a B waiting, with a ``SEEK``
       waiting, and in each cycle of a transfer between the clocks
   * - SR-6
     - ``cfg_rst_n`` falling near a ``cfg_clk`` edge reaches the synchronous
       resets at different times, so ``clk`` can apply a request with a
       half-reset address or value.
     - serious
     - The logic resets are synchronized on assertion as well as release.
       The immediate reset only gates ports.
     - ``test=reset``, ``cfg_rst_n`` alone in each cycle of a transfer with
       the configuration read back, and setup and hold on the reset paths
       in sign-off (not yet run)
