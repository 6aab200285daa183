Missouri-RPE integration notes
==============================

``rpe_top`` sits between the capture link and the playback link on the west,
a DRAM system port on the east, and the NVMe queues and the configuration bus
on the north. It is a flat block of 290.304 x 207.360 um on ASAP7 with signals
on M1 to M7 and power on M8 and M9. The default build has six capture and six
playback streams (``STREAMS`` = 6), and software reads the count from
``PARAMS``. These notes cover what the chip around it has to provide.

The figures come from run ``release-1.3`` of release 1.3, which is ``make
signoff`` from an empty build folder in a clean checkout of commit e2f610c.
They are read from the routed database of that run (``6_final.odb``), from
sign-off's output on it and from ``make integration-figures``, which times
each corner in an OpenROAD session of its own with sign-off's SDC and SPEF.
The run ends SIGNOFF PASS, with setup met by +10.1 ps at SS, hold by +2.2 ps
at FF, 36.3 ps of clock slew at TT and 94.0 ps of clock skew
(``runs/release-1.3.rst``). The pins are those of release 1.2. The clock
latencies, the skew window between the clocks and the scan chains changed
with the clock tree of release 1.3.

Pins
----

The pins of each interface are spread evenly in bit order along their segment.
West and east pins are on M4 and north pins on M5. The south edge has no pins,
because the macro row stands along it, and the west and east pins keep above
that row.

.. list-table:: Pins of run ``release-1.3``, positions in um from the south-west corner (y on the west and east edges, x on the north edge)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - From
     - To
   * - ``pb_*``
     - west
     - M4
     - 327
     - 88.236
     - 145.596
   * - ``cap_*``
     - west
     - M4
     - 327
     - 145.788
     - 203.100
   * - ``m_axi_r*``
     - east
     - M4
     - 261
     - 88.236
     - 126.444
   * - ``m_axi_w*``
     - east
     - M4
     - 259
     - 126.588
     - 164.796
   * - ``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*``
     - east
     - M4
     - 88
     - 165.084
     - 203.004
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - M5
     - 16
     - 9.132
     - 158.124
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_mode``,
       ``scan_en``
     - north
     - M5
     - 6
     - 142.668
     - 147.660
   * - ``s_axil_*``
     - north
     - M5
     - 106
     - 250.236
     - 262.716
   * - ``nvme_*``
     - north
     - M5
     - 196
     - 262.812
     - 286.092

``clk`` (x = 142.668) and ``cfg_clk`` (x = 143.676) stand side by side at the
middle of the north edge, so that both trees start from the same place. The
scan pairs are spread west of the index macros, ``scan_in[i]`` just west of
``scan_out[i]``.

Clocks
------

``cfg_clk`` must be ``clk`` divided by two in the chip clock controller, with
its rising edges aligned to rising edges of ``clk`` at the block's pins. Paths
between the two clocks are timed as synchronous and there is no synchronizer
between them, so ``cfg_clk`` must not come from another source or from a
free-running divider with an unknown phase. In ``shift`` both clocks run at
5 ns with their rising edges together, so the controller must stop dividing
for scan.

The block builds both trees itself. The ``cfg_clk`` tree is delayed to the
insertion delay of the ``clk`` tree, so both clocks have about the same
latency. The table gives the register clock latency from each clock pin as
``scripts/clock_report.tcl`` measures it. Slow figures are the latest
arrivals at SS and fast figures the earliest at FF, each with the 5% derate
of the SDC.

.. list-table:: Register clock latency in ps, run ``release-1.3`` (routed database, extracted SPEF)
   :header-rows: 1

   * - Sinks
     - Pins
     - Slow min
     - Slow mean
     - Slow max
     - Fast min
     - Fast mean
     - Fast max
   * - ``clk`` registers
     - 18,450
     - 370.9
     - 405.2
     - 465.7
     - 198.2
     - 215.6
     - 252.2
   * - ``clk`` port registers
     - 2,230
     - 376.5
     - 394.1
     - 448.2
     - 202.4
     - 211.4
     - 241.1
   * - ``clk`` macro clock pins
     - 20
     - 394.7
     - 427.7
     - 495.1
     - 211.0
     - 229.6
     - 266.8
   * - ``cfg_clk`` registers
     - 92
     - 407.7
     - 419.2
     - 449.0
     - 215.0
     - 221.6
     - 239.0

The port registers of ``clk`` lie -28.6 to +43.0 ps from the mean of all
``clk`` registers at SS, and those of ``cfg_clk`` -11.5 to +29.8 ps from theirs.
Sign-off's clocks check of the same run passed with 40.3 ps against 62.5 ps
for ``clk`` and 27.9 ps against 125 ps for ``cfg_clk``, and with 94.0 ps of
clock skew. The far context and ring registers of the capture streams, the
latest on release 1.2, now hang on copies of their clock gates placed beside
them. In sign-off's latencies at SS the latest ``clk`` registers are the
packer's write-queue registers and the scheduler's queue write data
(438 ps).

Skew between the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must deliver the two rising edges to the block's pins close
together. When ``cfg_clk`` comes d ps after ``clk``, paths from ``clk`` to
``cfg_clk`` lose d of hold slack and paths from ``cfg_clk`` to ``clk`` lose d
of setup slack. When it comes d ps before, the other two slacks shrink. The
worst slacks between the clocks bound the skew the chip may add.

.. list-table:: Worst slack between the clocks in ps, run ``release-1.3`` (``make integration-figures``)
   :header-rows: 1

   * - From
     - To
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Path of the worst hold
   * - ``clk``
     - ``cfg_clk``
     - +512.0
     - +18.6
     - +4.3
     - ``u_cfg_regs/req_rdata[18]`` to ``u_cfg_axil/s_axil_rdata[18]``
   * - ``cfg_clk``
     - ``clk``
     - +27.9
     - +91.4
     - +30.1
     - ``u_cfg_axil/req_valid`` to ``u_cfg_regs/orphan``

Hold at FF binds on both sides, and the setup of ``cfg_clk`` to ``clk`` at
SS (+27.9 ps) comes next on the late side. ``cfg_clk`` may
therefore arrive at most 4.3 ps after ``clk`` and at most 30.1 ps before it
at the pins. This comes on top of the
10 ps hold uncertainty that sign-off already holds. The late side is tight,
so the chip clock controller should take ``cfg_clk`` from the same branch as
``clk`` and let it come early rather than late.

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

Both inputs are asynchronous and active low. Each goes through a reset
synchronizer (``rst_sync``) whose first two flops are set at once by the pin
and released on the clock. Their output closes the port handshakes of the
domain at once. Two more flops then give the logic reset, so every register
is cleared on a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Needed by the block
   * - ``rst_n``
     - 32 ``clk`` cycles (40 ns), both clocks running
     - 4 ``clk`` edges
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles (40 ns), both clocks running
     - 3 ``cfg_clk`` edges

The minimums are those of the Missouri-RPE specification (section Minimum
reset lengths). The
register file relies on the ``cfg_rst_n`` minimum, because it finishes a
withdrawn write from the front end's request registers. Both come to 40 ns,
so one pulse of that length may drive both resets. After ``rst_n`` rises, the
port slices raise their ready at the fifth ``clk`` edge, and the first
transfer can complete at the sixth. Bench run ``test=resets`` applies each
reset alone and both together in mid-traffic at exactly these lengths.

``rst_n`` alone
~~~~~~~~~~~~~~~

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

``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` alone leaves the engine running with its configuration. An
access that has already reached the engine still completes there (a write
is applied, a ``SEEK`` starts) but gets no response, and the master, which
is reset with the port, must not wait for one. An access that has not
reached the engine is lost whole. The readies and response valids fall at
once. An access reaches the engine two ``cfg_clk`` edges after its accept,
once the front end has checked that its own reset was not seen, so a
``cfg_rst_n`` that falls near the accepting edge can never apply a half-taken
access.

Both together
~~~~~~~~~~~~~

The two resets may overlap in any way. With both low, every port is closed,
the engine and every configuration register are cleared, and the AXI4-Lite
master is reset with the port. After both rise, the AXI4-Lite readies rise at
the first ``cfg_clk`` edge that sees both logic resets released and an access
presented, so the first access after a common reset needs no retry.

In ``shift`` and with ``scan_mode`` at 1, the synchronizers are bypassed and
the two pins drive the logic resets directly.

Port timing
-----------

Every port has a register slice at the boundary. Inputs and outputs are
timed against the clock at the block's mean register latency (the SDC's
``at_mean_arrival``), so the far-side registers must be clocked at that
latency. Sign-off measured the mean clock arrival at 385.2 ps for ``clk``
and 397.3 ps for ``cfg_clk`` at SS, and at 234.1 and 236.5 ps at FF. Sign-off assumes a ``BUFx4_ASAP7_75t_L`` driving every
input and 5 fF on every port.

.. list-table:: Port budgets of the functional and shift SDCs, in ps of the far side
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``cap_*``
     - ``clk``
     - 500, 0
     - 500, 0
   * - ``pb_*``
     - ``clk``
     - 560, 0
     - 560, 0
   * - ``m_axi_*``
     - ``clk``
     - 680, 0
     - 680, 0
   * - ``nvme_*``
     - ``clk``
     - 625, 0
     - 625, 0
   * - ``s_axil_*``
     - ``cfg_clk``
     - 1,250, 0
     - 1,250, 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 40% of the period, 0
     - 40% of the period, 0

A channel that the block receives through a plain register stage lands in
flops with no logic before them. A channel that it sends through a skid slice
leaves from flops, but the far side's ready drives the load enables of both
data registers of the slice, so that ready is not registered. Every valid and
ready output is its flop ANDed with the immediate reset of its domain.

.. list-table:: Registers behind the ports (``rtl/rpe_top.sv``)
   :header-rows: 1

   * - Channel
     - Slice
     - Inputs
     - Outputs
   * - Capture stream
     - ``u_cap_slice``, plain stage
     - registered
     - ``cap_tready`` registered
   * - Playback stream
     - ``u_pb_slice``, skid
     - ``pb_tready`` to the enables of 650 flops
     - registered
   * - DRAM AW
     - ``u_aw_slice``, skid
     - ``m_axi_awready`` to the enables of 80 flops
     - registered
   * - DRAM W
     - ``u_w_slice``, skid
     - ``m_axi_wready`` to the enables of 514 flops
     - registered
   * - DRAM B
     - ``u_b_slice``, plain stage
     - registered
     - ``m_axi_bready`` registered
   * - DRAM AR
     - ``u_ar_slice``, skid
     - ``m_axi_arready`` to the enables of 80 flops
     - registered
   * - DRAM R
     - ``u_r_slice``, plain stage
     - registered
     - ``m_axi_rready`` registered
   * - NVMe command
     - ``u_cmd_slice``, skid
     - ``nvme_cmd_ready`` to the enables of 256 flops
     - registered
   * - NVMe completion
     - ``u_cpl_slice``, plain stage
     - registered
     - ``nvme_cpl_ready`` registered
   * - AXI4-Lite
     - ``u_cfg_axil`` on ``cfg_clk``
     - valids and readies into its state machine, address and data into
       request registers loaded on acceptance
     - registered

The unregistered readies have the least setup margin of their interfaces.
The table gives the worst slack of each interface with the budgets above,
which include the 30 ps setup and 10 ps hold uncertainty and the 5% derates.

.. list-table:: Worst port slack in ps, run ``release-1.3`` (``make integration-figures``)
   :header-rows: 1

   * - Interface
     - Input setup at SS
     - Input hold at FF
     - Output setup at SS
     - Output hold at FF
   * - ``cap_*``
     - +337.6
     - +7.3
     - +311.6
     - +42.5
   * - ``pb_*``
     - +34.9 (``pb_tready``)
     - +28.1
     - +271.9
     - +35.4
   * - ``m_axi_*``
     - +10.1 (``m_axi_arready``)
     - +8.2
     - +122.7
     - +36.8
   * - ``nvme_*``
     - +10.7 (``nvme_cmd_ready``)
     - +14.9
     - +217.2
     - +41.0
   * - ``s_axil_*``
     - +625.2
     - +18.5
     - +935.6
     - +47.3

Sign-off's slack check of the run agrees to 0.1 ps. The worst output setup
of the ``clk`` ports starts at the synchronizer flop that gates the
handshakes. On run ``release`` the enables behind ``pb_tready`` and
``nvme_cmd_ready`` were reached through chains of seven small buffers that
repair put in for slew. On run ``release-1.3`` ``m_axi_arready`` and
``nvme_cmd_ready`` have the least setup margin, and ``m_axi_arready`` into the
read address slice is the worst setup path of the block.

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
* complete each read within about 14 x 128P cycles (10,752 at P = 6) once
  the stream's ring has filled;
* after a start or seek, complete read k of a stream within about
  128P x (k - 1) + 660 cycles of the completion of its first read, for
  every read whose block starts at or past the end of the stream's share
  (2,196 cycles for read 3 at P = 6, 1,684 for read 2 at P = 8 and 2,196
  for read 2 at P = 12). Each cycle later costs the stream 1/P beat of
  level for the rest of the session. The table gives the figure for
  every P;
* make the data of a read visible in DRAM to the engine's AXI reads before
  it returns the completion;
* echo the CID unchanged. Completions may come in any order.

.. list-table:: SSD reads after a start or seek
   :header-rows: 1

   * - P
     - Share (beats)
     - First read past the share
     - Latest completion after read 1 (cycles)
     - Added for each later read (cycles)
   * - 1
     - 1,024
     - 9
     - 1,684
     - 128
   * - 2
     - 512
     - 5
     - 1,684
     - 256
   * - 3
     - 340
     - 4
     - 1,812
     - 384
   * - 4
     - 256
     - 3
     - 1,684
     - 512
   * - 5
     - 204
     - 3
     - 1,940
     - 640
   * - 6
     - 168
     - 3
     - 2,196
     - 768
   * - 7
     - 144
     - 3
     - 2,452
     - 896
   * - 8
     - 128
     - 2
     - 1,684
     - 1,024
   * - 9
     - 112
     - 2
     - 1,812
     - 1,152
   * - 10
     - 100
     - 2
     - 1,940
     - 1,280
   * - 11
     - 92
     - 2
     - 2,068
     - 1,408
   * - 12
     - 84
     - 2
     - 2,196
     - 1,536

Sustained run
-------------

Bench run ``test=workload`` records and plays all six streams at full rate at
the same time for a 40,000-cycle window, with a constant DRAM read latency of
640 cycles. The figures below are from that run under sign-off
(``signoff run``) on the RTL of run ``release-1.3``. The read-ahead
level of a stream is the R beats taken for it less the playback beats sent,
and its share is 168 beats at P = 6.

.. list-table:: Sustained run
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Window
     - 40,000 ``clk`` cycles (50 us), six streams capturing and six playing
     - ``test=workload``
   * - DRAM read latency
     - 640 cycles
     - ``test=workload``
   * - Capture and playback at once
     - 25.6 GB/s each
     - ``test=workload``
   * - Underruns
     - 0
     - ``test=workload``
   * - Lowest read-ahead level, stream 0
     - 54 beats, 32.1% of its share
     - ``test=workload``
   * - Lowest read-ahead level, stream 1
     - 54 beats, 32.1% of its share
     - ``test=workload``
   * - Lowest read-ahead level, stream 2
     - 58 beats, 34.5% of its share
     - ``test=workload``
   * - Lowest read-ahead level, stream 3
     - 58 beats, 34.5% of its share
     - ``test=workload``
   * - Lowest read-ahead level, stream 4
     - 58 beats, 34.5% of its share
     - ``test=workload``
   * - Lowest read-ahead level, stream 5
     - 56 beats, 33.3% of its share
     - ``test=workload``
   * - Activity of the power figure
     - ``test=workload`` on the final netlist, the whole run of 47,413
       ``clk`` cycles (59,267 ns) from reset, of which the window is about
       84%
     - ``release-1.3`` (sign-off power check)

The specification asks for at least 25% of the share and expects 53 beats
(31.5%) at P = 6.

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

Power
-----

Sign-off computes power at TT in ``func`` from the activity of
``test=workload`` on the final netlist (see Sustained run). That simulation
has no cell delays, so glitch power is left out.

.. list-table:: Power at TT in mW, run ``release-1.3`` (sign-off power check and its ``instances.tsv``)
   :header-rows: 1

   * - Part
     - Power
   * - Clock tree
     - 12.1
   * - Registers
     - 14.3
   * - Other logic
     - 8.3
   * - Standard cells in all (dynamic 34.5, leakage 0.23)
     - 34.7
   * - Macros as the fakeram Liberty views give them (leakage 2.58)
     - 45.9
   * - Macros as specified
     - 80.0
   * - Total
     - 160.6

The specification assumes 5 mW for each of the twelve 256x128 macros, 3 mW
for each of the four 256x64 and 2 mW for each of the four 128x64, 80 mW in
all. Sign-off adds this figure to each macro's own Liberty power, so its macro
power of 125.9 mW is 45.9 + 80 mW, and the macros are partly counted twice.
With the macros at the specified 80 mW alone the block draws 114.7 mW. The
fakeram views have a single typical corner, so every macro figure is an
estimate. Leakage of the whole block is 2.8 mW. The run took 9,519 nJ over
59,267 ns.

IR drop
~~~~~~~

The static analysis loads the grid with the 160.6 mW above at 0.70 V. It
feeds each rail from ideal supplies on M9 under the chip's bumps, so it
assumes no drop at all between the supply and a feed point. The package and
bump drop of the chip comes on top, and the whole 3% limit belongs to the
block.

.. list-table:: Bumps and drop, run ``release-1.3`` (``signoff/rpe_top_sources.toml`` and sign-off's ir check)
   :header-rows: 1

   * - Rail
     - Bumps over the block (um)
     - Feed points
     - Worst drop
     - At
   * - ``VDD``
     - 24, at x = 14.66 + 50i (i = 0 to 5), y = 14.66 + 50j (j = 0 to 3)
     - 108
     - 2.33% (16.3 mV)
     - a clock buffer beside index macro ``u_idx_search/g_bank[2]`` (225.0, 203.3)
   * - ``VSS``
     - 20, at x = 39.66 + 50i (i = 0 to 4), y = 39.66 + 50j (j = 0 to 3)
     - 84
     - 2.31% (16.2 mV)
     - staging macro ``u_cap_packer/u_staging/g_bank[3]`` (279.2, 44.1)

Each bump is a 16 um pad fed at three points 5.33 um apart along every M9
strap of its rail under the pad. The chip must place its bumps of both rails
on this plan, or the drop must be analysed again with its own feed points
(``make sources`` writes them from the placed database).

Scan
----

Scan flops are swapped in and stitched into eight chains after placement, and
the chains are stitched again in the order of the clock tree once it is built.
``scan_in[i]`` feeds chain i and ``scan_out[i]`` gives back the bit taken in
at ``scan_in[i]`` as many cycles earlier as the chain is long, with the same
polarity. ``scan_mode`` is held at 1 for the whole test and bypasses the
reset synchronizers, so ``rst_n`` and ``cfg_rst_n`` drive the logic resets
directly and must be held steady through shift and capture. ``scan_en``
selects shift and also opens every clock gate. Sign-off times it in
``shift`` at 5 ns, setup and hold, from the port to the scan enable of every
scan flop and the test enable of every clock gate, with the budget in the
port table above. The flow builds the enable tree itself (853 buffers on
run ``release-1.4``), and on that run sign-off's ``shift`` setup report reads
+2,299.6 ps at SS as the worst slack from ``scan_en``, at the test enable of
``u_cap_packer/u_staging/u_spill_gate/u_icg``, with ``shift`` hold met. In
functional use ``scan_mode`` and ``scan_en`` must be
tied to 0.

.. list-table:: Scan of run ``release-1.3`` (``scan_chains.txt``, the stitch log and sign-off)
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, lengths 2,317 and 2,318 (chain 7), 18,537 flops in all
   * - Lockup latches
     - 1 DLLx2, in chain 0 after its 89 ``cfg_clk`` flops
   * - Not on a chain
     - The four release flops of the two reset synchronizers (asynchronous
       set) and the twenty SRAM macros
   * - Shift
     - 200 MHz, ``clk`` and ``cfg_clk`` both 5 ns with rising edges together
       (``constraints/rpe_top_shift.sdc``)
   * - Scan port budget
     - 2 ns (40% of the period) input and output delay
   * - Shift timing
     - setup +2,148 ps at SS, hold +2.2 ps at FF

The SRAM macros have no test logic, so scan does not cover them.

Known limits
------------

The Missouri-RPE specification lists the limits in its section Known limits.
In short:

* A seek into the gap behind a short extent reports that extent, but
  playback starts at block 0 of the next extent.
* The index keeps the newest 128 extents per stream at six streams and 64 at
  seven to twelve, about 31 ms of recording with six streams sharing the
  link. An older seek returns out of range.
* A stream sought to less than one share before the end of a recording that
  is still enabled stays silent until capture writes more or its share
  fills.
* ``CAP_REGION(s)`` must be at least E extents and must not change after
  capture has started. Playback that falls a whole region behind capture
  reads the newer lap unchecked.
* The DRAM read and write stall budgets are totals per session, not per
  stall.

Hand-off views
--------------

``make views`` builds the views below from the routed database into the
flow's ``views`` folder, and ``scripts/check_views.py`` reads each one back.
Each corner is written in an OpenROAD session of its own, because with both
corners loaded the fast model takes the slow clock to output and hides hold
at the level above.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Database
     - ``rpe_top.odb``
     - The routed and filled database as signed off
   * - GDS
     - ``rpe_top.gds``, ``rpe_top_layers.txt``
     - Routed layout of ``rpe_top``, and the name, GDS layer and datatype of
       each of its 43 layers, read from the GDS. Layer 31/0 holds the 20
       macro halo blockages and is named by neither map.
   * - LEF
     - ``rpe_top.lef``
     - Abstract with 1,586 signal pins on the west and east edges (M4) and
       the north edge (M5), ``VDD`` and ``VSS`` pins on the M8 and M9 straps,
       and obstructions on M1 to M7
   * - Liberty
     - ``rpe_top_slow.lib``, ``rpe_top_fast.lib``
     - Timing models at the slow (0.63 V) and fast (0.77 V) corners in
       functional mode (``scan_en`` and ``scan_mode`` at 0), written from the
       functional SDC without its driving cell, so that the port's own driver
       is not counted twice. ``VDD`` and ``VSS`` are supply pins.
   * - Netlist
     - ``rpe_top.v``, ``rpe_top_pg.v``
     - Verilog of the routed design with its scan chains, for simulation
       without supply pins, and with supply pins and physical cells, the
       fakeram macros as black boxes
   * - SPEF
     - ``rpe_top_slow.spef``, ``rpe_top_fast.spef``
     - Parasitics extracted from the routed design. The kit has one set of
       extraction rules, so both files are the same.
   * - SDC
     - ``rpe_top_func.sdc``, ``rpe_top_shift.sdc``
     - The constraints of each mode as sign-off reads them, flat, with
       propagated clocks and the driving cells
   * - Chip clocks
     - ``rpe_top_clocks.sdc``
     - ``clk`` at 1.25 ns and ``cfg_clk`` as a clock generated from it,
       divided by two with rising edges together, written against the
       block's ports. At the chip level the source is the clock controller's
       output.

The timing models do not carry the SDC's derates (``write_timing_model``
leaves them out), so the level above must apply its own 5% OCV and the 10% on
the fakeram macros. In run ``release-1.3`` the models' port arcs were 18 to 67 ps
shorter than sign-off's internal port delays for that reason (views check).

The fakeram macros have a single typical timing view, so timing in the
Liberty and SDC views rests partly on an estimate.
