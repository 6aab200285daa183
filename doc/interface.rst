Missouri-RPE interface
======================

``rpe_top`` has two stream ports on the west edge, a DRAM master on the
east, and the NVMe and configuration ports on the north. Every port meets
a register slice at the boundary. The channels that the block always accepts
(capture, B, R and the NVMe completion) pass one register stage, and their
ready is a register that is high out of reset. The channels that the far side
can stall (AW, W, AR, the NVMe command and playback) pass a two-entry skid
slice whose own ready is registered. The ready that such a slice receives
(for example ``m_axi_wready``) enables the load of its output register in the
same cycle, so these inputs see one gate level and a buffer tree before the
register.
Port widths do not depend on ``STREAMS``. Register addresses and reset
values below are those of the default build (``STREAMS`` = 6).

Ports
-----

.. list-table:: Interfaces, edges and port budgets
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Clock
     - Reset
     - Input and output delay
   * - Capture AXI4-Stream slave
     - ``cap_``
     - west
     - ``clk``
     - ``rst_n``
     - 500 ps
   * - Playback AXI4-Stream master
     - ``pb_``
     - west
     - ``clk``
     - ``rst_n``
     - 560 ps
   * - DRAM AXI4 master
     - ``m_axi_``
     - east
     - ``clk``
     - ``rst_n``
     - 680 ps
   * - NVMe command and completion
     - ``nvme_cmd_``, ``nvme_cpl_``
     - north
     - ``clk``
     - ``rst_n``
     - 625 ps
   * - AXI4-Lite slave
     - ``s_axil_``
     - north
     - ``cfg_clk``
     - ``cfg_rst_n``
     - 1.25 ns
   * - Clocks, resets and scan
     - 
     - north
     - 
     - 
     - scan ports 40% of the period

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.25 ns (5 ns in ``shift``)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``cfg_clk`` domain, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in ``shift``, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs

Capture AXI4-Stream slave
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cap_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``cap_tready``
     - out
     - 1
     - ``clk``
     - High whenever the ``clk`` domain is out of reset
   * - ``cap_tdata``
     - in
     - 256
     - ``clk``
     - Sixteen 16-bit samples
   * - ``cap_tuser``
     - in
     - 64
     - ``clk``
     - Timestamp, read on the first beat of a packet only
   * - ``cap_tid``
     - in
     - 4
     - ``clk``
     - Capture stream
   * - ``cap_tlast``
     - in
     - 1
     - ``clk``
     - Last (sixteenth) beat of a packet

Playback AXI4-Stream master
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pb_tvalid``
     - out
     - 1
     - ``clk``
     - Beat valid
   * - ``pb_tready``
     - in
     - 1
     - ``clk``
     - Back-pressure, stalls the playback rotation
   * - ``pb_tdata``
     - out
     - 256
     - ``clk``
     - Recorded beat
   * - ``pb_tuser``
     - out
     - 64
     - ``clk``
     - Rebuilt timestamp of this beat
   * - ``pb_tid``
     - out
     - 4
     - ``clk``
     - Playback stream
   * - ``pb_tlast``
     - out
     - 1
     - ``clk``
     - Sixteenth beat of the stream's packet

DRAM AXI4 master
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - ``clk``
     - Write address handshake
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - Byte address of a 16-beat write burst, 512-byte aligned
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - ``clk``
     - Write data handshake
   * - ``m_axi_wdata``
     - out
     - 256
     - ``clk``
     - Write data, all bytes valid
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - Sixteenth beat of the burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - ``clk``
     - Write response handshake, ``bready`` high out of reset
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - Write response, other than OKAY counted in ``CAP_WRITE_ERRORS``
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - Read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - Byte address of a 4-beat read burst, 128-byte aligned
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - Read data handshake, ``rready`` high out of reset
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     - Read data
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - Read response, other than OKAY counted in ``RD_ERRORS``
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - Fourth beat of the burst

The ID, length, size, burst, strobe, cache and protection signals are not
ports. Their fixed values are in AXI4 master tie-offs of the Missouri-RPE
integration notes. One ID is used for
reads and one for writes, so read data and write responses return in order.
Data with an error response is used anyway. A BRESP error counts once per
response and an RRESP error once per beat. A B with no burst outstanding is
ignored. At most 64 write bursts wait for B and 192 read bursts for R.

NVMe command and completion ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``nvme_cmd_valid``, ``nvme_cmd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Command handshake
   * - ``nvme_cmd_data``
     - out
     - 128
     - ``clk``
     - Command descriptor
   * - ``nvme_cpl_valid``, ``nvme_cpl_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Completion handshake, ``ready`` high out of reset
   * - ``nvme_cpl_data``
     - in
     - 64
     - ``clk``
     - Completion

AXI4-Lite slave
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - Byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Must be 4'hF
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - Byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - Read response

Stream packets
--------------

A capture packet is 16 beats of one ``cap_tid`` with ``cap_tlast`` on beat
16. Beat ``i`` (0 to 15) has timestamp ``tuser(beat 0) + i``, and the
``tuser`` of later beats is not read. A packet is dropped whole and counted
in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
     - Beats discarded
   * - ``cap_tid`` >= ``STREAMS``, or the stream not enabled in
       ``CAP_ENABLE`` at the first beat
     - ``CAP_PROTOCOL_ERRORS``
     - the packet
   * - ``cap_tlast`` before beat 16
     - ``CAP_PROTOCOL_ERRORS``
     - the packet
   * - ``cap_tlast`` missing on beat 16
     - ``CAP_PROTOCOL_ERRORS``
     - up to and including the next ``cap_tlast``
   * - ``cap_tid`` changes inside the packet
     - ``CAP_PROTOCOL_ERRORS``
     - up to and including the next ``cap_tlast``
   * - No free staging slot at the first beat
     - ``CAP_OVERFLOW``, once
     - up to and including the packet's ``cap_tlast``

A playback packet is 16 beats of one ``pb_tid`` with ``pb_tlast`` on beat
16. Streams are interleaved a pair (two beats) at a time, so beats of
different ``pb_tid`` values mix on the port, as AXI4-Stream allows.
``pb_tuser`` is the timestamp of the beat, counted on by one per beat from
the seek result and reloaded from the index at the first beat of every
later extent. Playback sends exactly the recorded packets of each extent,
so a short extent is followed at once by the first packet of the next.

NVMe formats
------------

Every command moves one 4 KiB block between the SSD and a DRAM ring slot.

.. list-table:: Command descriptor (``nvme_cmd_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [7:0]
     - Opcode
     - 0x01 write (DRAM to SSD), 0x02 read (SSD to DRAM)
   * - [23:8]
     - CID
     - Command identifier, below
   * - [31:24]
     - 
     - 0
   * - [79:32]
     - LBA
     - 48-bit block address in 4 KiB blocks
   * - [119:80]
     - DRAM address
     - 40-bit byte address of the ring slot, 4 KiB aligned
   * - [127:120]
     - 
     - 0

.. list-table:: Command identifier (CID)
   :header-rows: 1

   * - CID bits
     - Field
   * - [15]
     - Direction, 1 write, 0 read
   * - [14:12]
     - 0
   * - [11:8]
     - Stream
   * - [7:4]
     - 0
   * - [3:0]
     - Ring slot

.. list-table:: Completion (``nvme_cpl_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [15:0]
     - CID
     - Names the command
   * - [16]
     - Phase
     - Ignored
   * - [31:17]
     - Status
     - 0 is success
   * - [63:32]
     - 
     - Ignored

Completions may return in any order. A nonzero status is counted
(``CAP_WRITE_ERRORS`` for writes, ``RD_ERRORS`` for reads) and the command
is treated as done, so the data of a failed read is played. A CID with
nonzero reserved bits or a stream at or above ``STREAMS`` is dropped and
counted in ``UNEXPECTED_COMPLETIONS``. A completion for a slot with no
command outstanding is dropped and counted once, in ``CAP_WRITE_ERRORS`` for
a write and in ``UNEXPECTED_COMPLETIONS`` for a read, whatever its status.
A command counts as outstanding from its push into its scheduler queue, so
a completion that names a command not yet sent completes it. The SSD must
complete only commands that it has taken.

AXI4-Lite access
----------------

Registers are 32 bits at 4-byte aligned byte addresses. The front end holds
one access at a time. It waits until both AW and W are valid, raises both
readies at the next ``cfg_clk`` edge and takes AW and W together on the edge
after. A read is taken only while neither AW nor W is valid, so a write
presented on the same edge as a read goes first. The access is then served
on ``clk`` and answered on B or R.

The response is the first row of this table that applies.

.. list-table::
   :header-rows: 1

   * - Access
     - Effect
     - Response
   * - Unmapped address, whatever the strobe. An address with bits [1:0]
       nonzero, offsets 0x10 to 0x1C of a playback stream block and the
       blocks of streams at or above ``STREAMS`` are unmapped.
     - A read returns 0, a write is ignored
     - DECERR
   * - Write with ``s_axil_wstrb`` other than 4'hF
     - Ignored
     - SLVERR
   * - Write to a read-only register
     - Ignored
     - SLVERR
   * - Write refused by a register rule (``PB_START``, ``SEEK``)
     - Ignored
     - SLVERR
   * - Access still waiting for the ``clk`` side when the front end sees the
       ``clk`` reset, including one whose result arrives in that cycle
     - Nothing of it survives the reset. A read returns 0
     - SLVERR
   * - Read of a write-only register
     - Returns 0
     - OKAY
   * - Any other read or write
     - As in the register table
     - OKAY

Registers
---------

Registers sit on ``clk`` and are reset by ``rst_n``. Bits not listed read 0
and ignore writes. A configuration register takes effect at the next address
or LBA that the engine computes, and software changes a stream's ring and
LBA registers only while that stream is stopped. ``CAP_REGION(s)`` is set
before the stream's capture starts and left alone until the next ``rst_n``.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52504501
     - Block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x00108006
     - [3:0] ``STREAMS``, [15:8] index entries per stream (E), [23:16]
       queue entries per stream (Q)
   * - 0x010
     - ``CAP_ENABLE``
     - RW
     - 0
     - [STREAMS-1:0] capture stream enables
   * - 0x014
     - ``PB_START``
     - WO
     - 
     - [STREAMS-1:0] start mask, higher bits ignored. SLVERR and ignored
       while any stream plays, or when no bit below ``STREAMS`` is set
   * - 0x018
     - ``PB_STOP``
     - WO
     - 
     - [STREAMS-1:0] stop mask, higher bits ignored
   * - 0x01C
     - ``PB_STATUS``
     - RO
     - 0
     - [STREAMS-1:0] playing mask, [27:24] P
   * - 0x020
     - ``SEEK_TIME_LO``
     - RW
     - 0
     - Target timestamp [31:0]
   * - 0x024
     - ``SEEK_TIME_HI``
     - RW
     - 0
     - Target timestamp [63:32]
   * - 0x028
     - ``SEEK``
     - WO
     - 
     - [3:0] playback stream, [11:8] source capture stream. Starts a seek
       with the target in ``SEEK_TIME_LO`` and ``SEEK_TIME_HI``. The B
       response waits until the search unit accepts it. Either stream at or
       above ``STREAMS`` gives SLVERR and the write is ignored
   * - 0x02C
     - ``SEEK_STATUS``
     - RO
     - 0
     - [0] done, [1] out of range, [7:4] playback stream, [11:8] source
       stream, [23:16] block. Done clears when the search unit accepts a
       ``SEEK`` (before its B response) and sets with the result. The other
       fields are those of the last result
   * - 0x030
     - ``SEEK_EXTENT``
     - RO
     - 0
     - Extent of the last result
   * - 0x040
     - ``RD_DEADLINE``
     - RW
     - 0x00001000 (4,096)
     - NVMe read deadline in ``clk`` cycles
   * - 0x044
     - ``WR_DEADLINE``
     - RW
     - 0x00002000 (8,192)
     - NVMe write deadline in ``clk`` cycles
   * - 0x080
     - ``CAP_OVERFLOW``
     - RO
     - 0
     - Capture packets dropped because staging was full
   * - 0x084
     - ``CAP_PROTOCOL_ERRORS``
     - RO
     - 0
     - Capture packets dropped for a protocol error
   * - 0x088
     - ``CAP_WRITE_ERRORS``
     - RO
     - 0
     - BRESP errors, NVMe write errors, write completions with no write
       outstanding
   * - 0x08C
     - ``PB_UNDERRUNS``
     - RO
     - 0
     - Missed pair slots of playing streams
   * - 0x090
     - ``RD_ERRORS``
     - RO
     - 0
     - RRESP error beats and NVMe read errors
   * - 0x094
     - ``UNEXPECTED_COMPLETIONS``
     - RO
     - 0
     - Read completions with no read outstanding, and bad CIDs

``PARAMS`` reads 0x00104008 at eight streams and 0x0008400C at twelve.
Counters are 32 bits and wrap.

.. list-table:: Capture stream registers, base 0x100 + 0x20 x s (0x100 to 0x1BC at six streams)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CAP_RING_BASE_LO(s)``
     - RW
     - 0
     - [31:12] ring base [31:12]
   * - 0x04
     - ``CAP_RING_BASE_HI(s)``
     - RW
     - 0
     - [7:0] ring base [39:32]
   * - 0x08
     - ``CAP_LBA_BASE_LO(s)``
     - RW
     - 0
     - LBA base [31:0]
   * - 0x0C
     - ``CAP_LBA_BASE_HI(s)``
     - RW
     - 0
     - [15:0] LBA base [47:32]
   * - 0x10
     - ``CAP_REGION(s)``
     - RW
     - 0
     - [15:0] SSD region size in extents (0 counts as 1)
   * - 0x14
     - ``CAP_TS_MISMATCH(s)``
     - RO
     - 0
     - Packets whose first ``tuser`` was not the expected value
   * - 0x18
     - ``CAP_EXTENTS(s)``
     - RO
     - 0
     - Extents opened since reset
   * - 0x1C
     - ``CAP_SHORT_LENGTH(s)``
     - RO
     - 0
     - [11:0] packets in the last extent closed short

.. list-table:: Playback stream registers, base 0x400 + 0x20 x p (0x400 to 0x4BC at six streams)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``PB_RING_BASE_LO(p)``
     - RW
     - 0
     - [31:12] ring base [31:12]
   * - 0x04
     - ``PB_RING_BASE_HI(p)``
     - RW
     - 0
     - [7:0] ring base [39:32]
   * - 0x08
     - ``PB_EXTENT(p)``
     - RO
     - 0
     - Extent of the stream's position (its next NVMe read)
   * - 0x0C
     - ``PB_STREAM_STATUS(p)``
     - RO
     - 0
     - [0] playing, [1] silent, [2] at recorded end (while playing)
   * - 0x10 to 0x1C
     - 
     - 
     - 
     - Unmapped

A ring is 16 slots of 4 KiB, 64 KiB from its base. P is the number of
streams in the ``PB_START`` mask. A stream of the mask that holds no
position from an in-range seek result is ranked but not started, so its
turns on the port pass empty. If no stream of the mask holds a position,
nothing starts, although the write is answered OKAY. P, the ranks and the
shares stay until every stream has stopped, and P then reads 0. Stopping a
playing stream clears its position, so it must be sought again before the
next ``PB_START``. A stop of a stream that does not play changes nothing.

Reset at the ports
------------------

While ``rst_n`` is low, or its logic reset has not yet released, no
``clk`` port completes a transfer. Counting the ``clk`` edges that sample
``rst_n`` high, the slice readies rise at edge 5 and the first transfer can
complete at edge 6. ``m_axi_bready``, ``m_axi_rready``, ``nvme_cpl_ready``
and ``cap_tready`` are then high whenever the ``clk`` domain is out of reset.
Valids out of the block stay low until the engine has something to send.

The AXI4-Lite readies are closed at once by ``cfg_rst_n``, and stay closed
while the front end sees the ``clk`` reset. They reopen at the first
``cfg_clk`` edge that sees both logic resets released and an access
presented. ``s_axil_bvalid`` and ``s_axil_rvalid`` fall at once with
``cfg_rst_n`` and are not affected by ``rst_n``.

Outcomes where requests meet
----------------------------

The table gives the outcome wherever two requests can meet on one address
or resource. Where it says the order is free, the testbench must accept
either order. Here a stream's drop event is a start, a stop or an in-range
seek result of a playing stream (see the specification's Read-ahead and
playback section).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two queue heads with equal deadlines
     - The lower queue index goes first, and the write queues (0 to
       ``STREAMS`` - 1) come before the read queues. At six streams write
       queue 5 goes ahead of read queue 0.
   * - A seek result and a ``PB_START`` that includes the same stream, in
       one cycle
     - The result is applied first. The stream starts at the new position,
       even if it held none before.
   * - A seek result and a stop of the same playback stream in one cycle
     - The stop is applied first. The stream stays stopped and holds the
       new position for a later ``PB_START``.
   * - A seek result that is out of range, for a playing or a stopped stream
     - Nothing changes in the stream. Only ``SEEK_STATUS`` reports it.
   * - A ``PB_STOP`` of a playing stream, then ``PB_START`` without a seek
     - The stop cleared the position, so the stream is ranked but does not
       play.
   * - A ``PB_STOP`` or an in-range seek result of a playing stream while
       beats of that stream are in the output path
     - Beats already taken into the output path, at most 7 of the stream,
       still leave on the playback port after the stop or seek, once
       ``pb_tready`` takes them.
   * - An NVMe read completion for a slot made stale by a drop event
     - It clears the slot's busy flag. The slot is not filled and its data
       is never read.
   * - An NVMe read completion for a slot that is not busy
     - Dropped and counted in ``UNEXPECTED_COMPLETIONS``.
   * - A DRAM read burst issued before its stream's last drop event
     - Its beats are dropped before the read-ahead buffer.
   * - A new NVMe read for a busy ring slot
     - It waits until the old read's completion clears the flag. After a
       drop event, new reads also wait at the stream's old landing slot
       until the dropped bursts have all arrived.
   * - Playback reaches the written end of its source stream
     - No read is issued at or past it. The stream shows ``at recorded
       end``, reads as silent once its level falls below 2, and plays
       again when its level reaches its share.
   * - Capture overflow
     - ``cap_tready`` stays high. The packet is discarded up to its
       ``cap_tlast`` and counted once in ``CAP_OVERFLOW``. The stream's next
       packet does not match the expected timestamp, so it is counted in
       ``CAP_TS_MISMATCH(s)`` and closes the extent short.
   * - A timestamp mismatch on a packet that opens an extent anyway
     - Counted in ``CAP_TS_MISMATCH(s)``. No extent is closed short.
   * - The next capture ring slot still waits for its NVMe write completion
     - The AW stage waits at the head of staging, and staging fills.
   * - ``CAP_ENABLE`` bit cleared during a packet of that stream
     - The falling edge is latched. The packet completes, and the extent
       closes short at its end.
   * - AXI4-Lite read and write presented on one ``cfg_clk`` edge
     - The write goes first, and a read of the same register returns the
       new value.
   * - A ``SEEK`` write while the search unit is busy
     - The write waits on the AXI4-Lite port, with no B response, until the
       unit accepts it. Other accesses wait behind it.
   * - An index write from the packer and a search probe on one macro in
       one cycle
     - The probe goes first and the write waits. A write to another index
       macro can proceed in the same cycle.
   * - A seek while an index write of the same capture stream is waiting
     - The order is free. The seek may or may not see the new extent.
   * - A seek to a time in the gap behind a short extent
     - ``SEEK_STATUS`` and ``SEEK_EXTENT`` report that extent and the block
       the time falls in. Playback starts at block 0 of the next extent,
       with its recorded timestamps, once the source has written it.
   * - Playback reaches the end of a short extent
     - The next packet sent is the first packet of the next extent, with
       the timestamp recorded for it. If that timestamp has not been read
       from the index yet, the stream's turn passes with nothing sent and
       no underrun counted.
   * - ``PB_START`` while a stream plays, or with no mask bit below
       ``STREAMS``
     - SLVERR, ignored.
   * - ``rst_n`` alone while an access passes between ``cfg_clk`` and
       ``clk``
     - The access is answered normally if its result reached the front end
       before the front end saw the reset, else with SLVERR (read data 0).
       At most one access is accepted at the ``cfg_clk`` edge in which the
       reset is first seen, and it gets SLVERR. A waiting response stays
       valid. Every register then holds its reset value.
   * - ``cfg_rst_n`` alone while an access passes between ``cfg_clk`` and
       ``clk``
     - A request that has reached ``clk`` is withdrawn but still finishes
       there. A write is applied whole and a ``SEEK`` still starts, with no
       response. A write that has not reached ``clk`` is lost whole. No
       register other than the one written changes. A read gets no
       response.
   * - An access in the first cycle after a reset
     - Accepted as soon as the ready rises (see Reset at the ports) and
       handled like any later access. Registers read their reset values.
