Missouri-RPE integration notes
==============================

``rpe_top`` sits between the capture link and the playback link on the west,
a DRAM system port on the east, and the NVMe queues and the configuration bus
on the north. It is a flat block on ASAP7 with signals on M1 to M7 and power
on M8 and M9. The default build has six capture and six playback streams
(``STREAMS`` = 6), and software reads the count from ``PARAMS``. These notes
cover what the chip around it has to provide.

AXI4 master tie-offs
--------------------

The AXI4 master carries only the address, data, last, valid, ready and
response signals. The others are fixed and must be tied at the
interconnect as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
     - Reason
   * - ``AWID``, ``ARID``
     - 0
     - One ID per direction, so B and R return in order
   * - ``AWLEN``
     - 15
     - Every write is a 16-beat packet
   * - ``ARLEN``
     - 3
     - Every read is a 4-beat refill
   * - ``AWSIZE``, ``ARSIZE``
     - 5
     - 32-byte beats
   * - ``AWBURST``, ``ARBURST``
     - INCR (2'b01)
     - 
   * - ``WSTRB``
     - all ones
     - Full beats only
   * - ``AWCACHE``, ``ARCACHE``
     - 4'b0010
     - Normal non-cacheable non-bufferable
   * - ``AWPROT``, ``ARPROT``, ``AWLOCK``, ``ARLOCK``, ``AWQOS``,
       ``ARQOS``, ``AWREGION``, ``ARREGION``
     - 0
     - 
   * - ``BID``, ``RID``, user signals
     - ignored
     - 

Writes must be non-bufferable because the engine queues the NVMe write of a
slot as soon as the last B of that slot returns. The SSD then reads the slot
through another port, so B must only come once the data is visible there.
Writes are 512-byte aligned and reads 128-byte aligned, so no burst crosses
a 4 KiB boundary. The engine keeps at most 64 write bursts waiting for B and
192 read bursts waiting for R, and accepts B and R in every cycle out of
reset. A B with no burst outstanding is ignored.

Resets
------

Each reset is also the reset of the interfaces its domain owns, as the AXI
reset rule requires, so the far side must be reset with it and for at least
as long.

.. list-table::
   :header-rows: 1

   * - Interface
     - Reset
     - Far side reset with it
   * - Capture AXI4-Stream
     - ``rst_n``
     - Capture link endpoint. A packet in progress is abandoned and the link
       starts the next one at a packet boundary.
   * - Playback AXI4-Stream
     - ``rst_n``
     - Playback endpoint, which discards a partial packet
   * - DRAM AXI4 master
     - ``rst_n``
     - DRAM system port. Outstanding bursts and their responses are dropped,
       and no response of a burst from before the reset may arrive after
       it.
   * - NVMe command and completion
     - ``rst_n``
     - SSD queues of this engine. Outstanding commands are aborted without
       completions, and no DMA of theirs may touch the rings after the
       reset.
   * - AXI4-Lite slave
     - ``cfg_rst_n``
     - The configuration master

Minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 16 ``cfg_clk``
cycles for ``cfg_rst_n``, both 40 ns with the clocks running. Both inputs
are asynchronous and are synchronized inside the block, and they may overlap
in any way.

``rst_n`` alone clears every configuration register and stops every stream,
so software must program the engine again afterwards. The AXI4-Lite port
stays up, because its master is not reset, and it behaves as follows while
the ``clk`` domain is in reset:

* It accepts no new access, except at most one at the ``cfg_clk`` edge in
  which it first sees the reset, and answers that one with SLVERR.
* An access still waiting for the engine is answered with SLVERR (read data
  0). An answer given before the reset stands.
* A B or R response that is already valid stays valid until the master
  takes it.

The configuration master must therefore expect SLVERR around an ``rst_n``
and repeat the access once the engine is out of reset.

``cfg_rst_n`` alone leaves the engine running with its configuration. An
access that has already reached the engine still completes there (a write
is applied, a ``SEEK`` starts) but gets no response, and the master, which
is reset with the port, must not wait for one. The readies and response
valids fall at once.

Clocking of ``cfg_clk``
-----------------------

``cfg_clk`` must be ``clk`` divided by two in the chip clock controller, with
its rising edges aligned to rising edges of ``clk`` at the block's pins.
Paths between the two clocks are timed as synchronous, and there is no
synchronizer between them, so ``cfg_clk`` must not come from another source
or a free-running divider with an unknown phase. The AXI4-Lite ports are
timed against ``cfg_clk`` with 1.25 ns of input and output delay. The
``cfg_clk`` tree is built inside the block to the insertion delay of the
``clk`` tree. In ``shift`` mode both clocks run at 5 ns in phase.

DRAM and SSD budgets
--------------------

The read-ahead margin in the specification assumes 640 cycles of DRAM read
latency. The DRAM system must keep these totals over a whole session,
because lost bandwidth is never made up while every stream runs at full
rate:

* Read stalls, counting every cycle by which read data comes later than
  640 cycles after its request, under 66 cycles in total with six streams
  playing and 36 with twelve, to hold 25% of the share. Underruns start at
  about 318 and 288 cycles. The specification's section Read stalls gives
  the figure for every P.
* Write stalls, counting every cycle in which W is not accepted while the
  engine has a beat to send, under about 480 cycles in total at full
  capture rate. Beyond that, capture packets are dropped and counted.

The SSD system sees one 4 KiB command every 64 cycles at full rate in both
directions. It must:

* complete each write within about 15 x 128C cycles of the command for C
  capture streams at full rate (11,520 at six), or capture stalls behind
  the ring slot;
* complete each read within about 14 x 128P cycles (10,752 at P = 6);
* make the data of a read visible in DRAM to the engine's AXI reads before
  it returns the completion;
* echo the CID unchanged. Completions may come in any order.

Programming
-----------

A typical start looks like this:

1. Write the ring base and LBA base registers of each stream, and
   ``CAP_REGION(s)`` of at least E extents (``PARAMS`` [15:8]). Set the
   region before the stream first captures and leave it until the next
   ``rst_n``, because the engine advances the region slot one extent at a
   time from reset.
2. Lower ``WR_DEADLINE`` and ``RD_DEADLINE`` if fewer streams share the
   link than the reset values suit (see the specification's SSD service
   times).
3. Set ``CAP_ENABLE``.
4. For each playback stream, write ``SEEK_TIME_LO`` and ``SEEK_TIME_HI``,
   then ``SEEK``, and poll ``SEEK_STATUS`` until done is set. Check that
   out of range is clear and that the playback stream field names this
   stream, since done belongs to the last result.
5. Write ``PB_START`` with the mask of streams to play. Each stream then
   stays silent until its share of the read-ahead buffer has landed, about
   1,700 cycles.

Every stream of the mask needs a position from an in-range seek, made
before the start. A stream without one is ranked and takes its share, but
does not play. A seek of a playing stream moves it at once, and it goes
silent until its share has landed again.

To stop, write ``PB_STOP`` with a mask. Stopping a playing stream clears its
position, so it must be sought again before the next ``PB_START``. A new
``PB_START`` is refused with SLVERR until every stream has stopped. Change
ring and LBA registers only while the stream concerned is stopped.

Scan
----

Scan flops are swapped in and stitched into eight chains after placement,
with lengths within 5% of one another. ``scan_mode`` is held at 1 for the
whole test and bypasses the reset synchronizers. ``scan_en`` selects shift
and also opens every clock gate. Shift runs at 200 MHz with ``clk`` and
``cfg_clk`` both at 5 ns. ``scan_in[7:0]`` and ``scan_out[7:0]`` have 40% of
the period as input and output delay. In functional use ``scan_mode`` and
``scan_en`` must be tied to 0.

Hand-off views
--------------

``make views`` builds the views below from the routed database into the
flow's ``views`` folder. Each corner is written in an OpenROAD session of its
own, because with both corners loaded the fast model takes the slow clock to
output and hides hold at the level above.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``rpe_top.gds``
     - Routed layout of ``rpe_top``
   * - LEF
     - ``rpe_top.lef``
     - Abstract with signal pins on the west, east and north edges, the
       ``VDD`` and ``VSS`` pins and obstructions on M1 to M9
   * - Liberty
     - ``rpe_top_slow.lib``, ``rpe_top_fast.lib``
     - Timing models at the slow and fast corners in functional mode
       (``scan_en`` and ``scan_mode`` at 0), written from the functional SDC
       without its driving cell, so that the port's own driver is not counted
       twice
   * - Netlist
     - ``rpe_top.v``, ``rpe_top_pg.v``
     - Verilog of the routed design without and with supply pins and
       physical cells, the fakeram macros as black boxes
   * - SPEF
     - ``rpe_top_slow.spef``, ``rpe_top_fast.spef``
     - Parasitics extracted from the routed design. The kit has one set of
       extraction rules, so both files are the same.
   * - SDC
     - ``rpe_top.sdc``
     - The functional constraints as read in the slow session, with
       propagated clocks and no driving cell

The timing models do not carry the SDC's derates (``write_timing_model``
leaves them out), so the level above must apply its own 5% OCV and the 10% on
the fakeram macros. The shift-mode constraints are ``constraints/rpe_top_shift.sdc``.

The fakeram macros have a single typical timing view, so timing in the
Liberty and SDC views rests partly on an estimate.
