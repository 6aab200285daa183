Missouri-RPE specification
==========================

Design in brief
---------------

Missouri-RPE is the record and playback engine of the radar recorder chip.
Capture packets come in on a 256-bit AXI4-Stream port, wait in on-chip
staging and are written into one DRAM ring buffer per stream over a 256-bit
AXI4 master. NVMe write commands then move each 4 KiB block of a ring to the
SSDs. For playback, NVMe read commands bring recorded blocks back into a
second set of DRAM rings, a read-ahead engine copies them into on-chip
buffers, and the playback port sends them out on a second 256-bit
AXI4-Stream port. Both directions run at one beat per cycle at the same
time, 25.6 GB/s each at 800 MHz.

The block is implemented flat on ASAP7 as one level, ``rpe_top``, with the
approved cell list. The number of streams per direction is the parameter
``STREAMS`` (6 to 12, default 8). It sizes the per-stream state only, so
memories, data widths and throughput do not change with it. ``STREAMS`` is
chosen from the placed cell count after the first full pass, because clock
tree, repair and hold buffers add several thousand cells to the synthesized
count (see Cell list and Vt plan).

A short example of the data flow at the default size: capture stream 3
records continuously at one eighth of the link, so it fills one 4 KiB ring
slot every 1,024 cycles and one 1 MiB extent every 262,144 cycles. The
index gets one entry per extent. Later, software writes a target time to
the seek registers, the index search returns the extent and block that hold
it, and playback stream 0 starts reading from that block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - everything except the AXI4-Lite front end
   * - ``cfg_clk``
     - 2.5 ns
     - AXI4-Lite front end (``cfg_axil``)

The chip clock controller divides ``clk`` by two to make ``cfg_clk``, so
every rising edge of ``cfg_clk`` lines up with a rising edge of ``clk`` at
the ports. The clocks are related, every path between them is timed, and no
synchronizer sits between them. The ``cfg_clk`` tree is built to the
insertion delay of the ``clk`` tree to keep the skew between them small.
Timing closes at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Setup
uncertainty is 30 ps and hold uncertainty 10 ps.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are asynchronous at the port. Each goes through an ``rst_sync``
wrapper with two outputs:

* ``reset_now`` asserts at once and releases on the second edge of its
  clock. It only gates port handshakes.
* ``reset`` follows ``reset_now`` through two more flops, so it asserts and
  releases on clock edges. Every register uses it as a synchronous reset, or
  has no reset if it holds only data.

Because the logic reset is synchronous on assertion too, a register-to-register
transfer between ``cfg_clk`` and ``clk`` is either cleared whole or not at
all. No ASAP7 scan flop has an asynchronous reset, which is the other reason
for synchronous resets. Per-stream clock gates are enabled while their
domain is in reset, so the gated registers see their reset.

Every handshake output of the ``clk`` ports is ANDed after its register with
``reset_now`` inside the port slice. A registered ready or valid would
otherwise complete one transfer at the first edge after the reset asserts.
The AXI4-Lite readies are gated by the ``cfg_clk`` reset only. While the
``clk`` domain is in reset, the front end closes them itself on a
``cfg_clk`` edge and answers every access it has already accepted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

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

Counting the first ``clk`` edge after ``rst_n`` falls as edge 1, ``reset``
asserts after edge 2, the per-stream gates open, and edge 3 clears every
register. The AXI4-Lite front end sees the ``clk`` reset at its next
``cfg_clk`` edge, which is edge 3 or 4. The ``cfg_clk`` domain is clear at
its third edge in the same way. The specified minimums leave a wide margin
over this, and both come to 40 ns, so one pulse of that length may drive
both resets. The two resets may overlap in any way.

After ``rst_n`` rises, ``reset_now`` releases at the second ``clk`` edge
that samples it high and ``reset`` at the fourth. The port slices raise
their ready at the fifth edge, so the first transfer can complete at the
sixth. The AXI4-Lite readies rise at the first or second ``cfg_clk`` edge
after both logic resets have released.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone returns all engine state and every configuration register to
its reset value and stops every stream. Each reset is also the reset of the
interfaces that its domain owns, as the AXI reset rule requires, so the DRAM
system, the SSD queues and both stream endpoints are reset with ``rst_n``.
While the ``clk`` domain is in reset, no port accepts a transfer. The
AXI4-Lite port stays in the ``cfg_clk`` domain and behaves as follows:

* It can accept at most one access at the ``cfg_clk`` edge in which the
  ``clk`` reset is first seen, and answers it with SLVERR.
* An access accepted earlier is answered normally if its ``clk`` side work
  finished before the reset, and with SLVERR (read data 0) if that work was
  lost.
* ``s_axil_bvalid`` and ``s_axil_rvalid`` are not gated by ``rst_n``, so a
  response already waiting stays valid until the master takes it.

``cfg_rst_n`` alone resets the AXI4-Lite front end together with its master.
The engine keeps running with its configuration. A write that has already
reached ``clk`` is applied whole and gets no response. A read in flight is
dropped. The AXI4-Lite readies and response valids fall at once with
``cfg_rst_n``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 1.25 ns, ``cfg_clk`` 2.5 ns
     - ``scan_mode`` and ``scan_en`` at 0
   * - ``shift``
     - ``clk`` and ``cfg_clk`` both 5 ns (200 MHz)
     - ``scan_mode`` and ``scan_en`` at 1

In ``shift`` the clock gates pass the clock because ``scan_en`` drives their
test enable, and ``scan_mode`` bypasses the reset synchronizers so that
``rst_n`` and ``cfg_rst_n`` drive the logic resets directly. Scan flops are
swapped in and stitched into eight chains after placement, with lengths
within 5% of one another. Scan ports have 40% of the 5 ns period as input and output
delay. Every other port keeps its budget from the Interface document in both
modes.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Capture packer and index builder
     - ``cap_packer``, ``cap_staging``
     - Checks packets, pairs beats into staging, writes 16-beat bursts into
       the stream's DRAM ring, counts extents, writes one index entry per
       extent and queues the NVMe writes
   * - Index search
     - ``idx_search``
     - Binary search of one capture stream's index for a seek
   * - Deadline scheduler
     - ``edf_sched``
     - Per-stream write and read descriptor queues, earliest-deadline issue
       on the NVMe port, completion routing
   * - Read-ahead engine
     - ``ra_engine``, ``ra_buffer``
     - Playback positions, NVMe reads into the playback rings, 4-beat AXI
       reads into the read-ahead buffer
   * - Playback output
     - ``pb_output``
     - Rotation over the playing streams, bank read, timestamps and packets
   * - Configuration
     - ``cfg_axil``, ``cfg_regs``
     - AXI4-Lite front end on ``cfg_clk``, register file on ``clk``

Every port has an ``axi_slice`` register slice (two entries, registered
ready) at the boundary. SRAMs, clock gates and synchronizers sit behind the
wrappers ``sram_256x128``, ``sram_256x64``, ``sram_128x64``, ``clk_gate`` and
``rst_sync``.

Capture
~~~~~~~

A capture packet is 16 beats (512 bytes) of one stream. ``cap_tready`` is
high whenever the ``clk`` domain is out of reset, so the capture link never
stalls. A packet claims one of the 32 staging slots at its first beat and
commits at its sixteenth. A packet that finds no free slot, or breaks the
packet rules in the Interface document, is dropped whole and counted.

The packer sends each committed packet as one 16-beat AW/W burst. Stream
``s`` has a ring of 16 slots of 4 KiB at ``CAP_RING_BASE(s) + slot * 4096``,
and packet ``p`` of a block goes to ``slot address + p * 512``. Eight packets
make a block, 256 blocks make a 1 MiB extent, so an extent holds 2,048
packets. The first packet of an extent writes an index entry holding the
timestamp of its first beat. Block ``b`` of extent ``n`` is stored at

``LBA = CAP_LBA_BASE(s) + (n mod CAP_REGION(s)) * 256 + b``

where a region of 0 counts as 1. Only the first beat's ``tuser`` of a packet
is read, and beat ``i`` of the packet has timestamp ``tuser + i``. The
expected first timestamp of the next packet is this one plus 16. A packet
that differs is counted in ``CAP_TS_MISMATCH(s)`` (except the first after an
enable) and closes the current extent short before itself. The partial last
block is written out as a block, ``CAP_SHORT_LENGTH(s)`` takes the number
of packets that the closed extent holds, and the packet opens a new extent
with its own index entry. Clearing a stream's enable bit closes its extent
short in the same way at the next packet boundary, after any packet already
started.

Index search
~~~~~~~~~~~~

Capture stream ``s`` owns index entries ``[s * E, s * E + E)``, with ``E``
equal to 1024 / ``STREAMS`` rounded down to a power of two (128 at six to
eight streams, 64 at nine to twelve). Extent ``n`` is at entry
``s * E + (n mod E)``. The valid entries are the newest ``min(extents, E)``.

A seek names a playback stream, a source capture stream and a 64-bit target
time. The search finds the newest valid extent ``n`` with
``ts(n) <= target``. The result block is ``min(255, (target - ts(n)) >> 7)``
(128 beats to a block) and the result timestamp is ``ts(n) + block * 128``.
A target older than the oldest valid entry, or a stream with no extent yet,
gives an out-of-range result with extent, block and timestamp 0.

The search takes one seek at a time and probes once every two cycles. In the
first cycle the macro reads, and in the second the registered entry is
compared with the target and the next address goes straight to the macro
address pins. The latency budget from acceptance to the result is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Request register
     - 1
   * - Read of the oldest valid entry (range check)
     - 2
   * - Seven probes over 128 entries (six over 64)
     - 14
   * - Block offset and clamp
     - 1
   * - Result register
     - 1
   * - Total, against the 24 allowed
     - 19

The compare and next-address path cannot be pipelined, so the search logic
is placed beside the index macros. A seek write waits on the AXI4-Lite port
until the unit is free, and the latency counts from acceptance by the unit.

Deadline scheduler
~~~~~~~~~~~~~~~~~~

Each stream has a write queue and a read queue of ``Q`` entries (16 at six
to eight streams, 8 at nine to twelve) in the descriptor memories. A pushed
entry gets the deadline ``cycle counter + WR_DEADLINE`` or
``cycle counter + RD_DEADLINE``. The counter is 32 bits and free running,
and deadlines are compared as signed differences modulo 2^32.

The 2 x ``STREAMS`` head deadlines sit in registers and a two-stage
registered minimum tree picks the earliest. Ties go to the lower index, with
the write queues (index 0 to ``STREAMS`` - 1) ahead of the read queues. The
queue just popped is masked in both stages until its new head is loaded, so
a head held back by ``nvme_cmd_ready`` is not issued twice and a stale head
never goes ahead of an earlier deadline. The descriptor is built at issue
from the stored word and the ring base registers. Completions are decoded
and routed to the packer or the read-ahead engine in one cycle.

Read-ahead and playback
~~~~~~~~~~~~~~~~~~~~~~~

``PB_START`` starts the streams of its mask. P is the number of streams in
the mask, and each gets a rank in index order and a share of the read-ahead
buffer (see Buffer and throughput budgets). A started stream must hold a
valid position from an earlier seek result. A stream of the mask without
one is not started, but its rank and share stay reserved.

A playing stream issues NVMe reads block by block from its position into a
16-slot playback ring at ``PB_RING_BASE(p) + slot * 4096``. Block 255 of an
extent is followed by block 0 of the next. When a slot is filled, the
engine copies it with 4-beat AXI reads into the stream's region of the
buffer. A read goes out when landed plus outstanding beats are at most the
share less 4, and at most once every 4P cycles for each stream, which is its
drain rate. Eligible streams are served round-robin, one AR per cycle. A
FIFO of 192 outstanding bursts records stream, epoch and buffer address, and
all reads use one ID, so data returns in order.

The output rotates over the ranks 0 to P - 1, giving each odd (read) cycle
to the next rank. If that stream has a pair ready, the pair is read through
the bank mux into the holding register and sent as two beats. If the stream
is playing, has finished its preroll and has no pair, ``PB_UNDERRUNS``
counts one missed pair. The turn of a stream that is stopped, silent or not
started passes with nothing sent. Back-pressure on ``pb_tready`` holds the
rotation and never counts an underrun. Each beat's ``tuser`` is the stream's
timestamp, loaded from the seek result and incremented by one per beat.
``pb_tlast`` marks the sixteenth beat of each stream's packet.

Known long paths are answered in the pipeline as follows:

* Read-ahead macro output through the bank mux into the 512-bit holding
  register takes one cycle, with the holding register placed between the
  bank columns. The playback register and the ``pb_`` output slice follow in
  later cycles.
* ``m_axi_rdata`` is registered at the east edge and again beside the
  read-ahead array before the pairing register writes the macros.
* The index probe path is the one that cannot be pipelined (see Index
  search).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Arrangement
   * - Read-ahead buffer
     - ``fakeram_256x128``
     - 8
     - Two groups of four, 512 pair words, 1,024 beats (32 KiB)
   * - Capture staging
     - ``fakeram_256x128``
     - 4
     - One group of four, 256 pair words, 32 packet slots (16 KiB)
   * - Index
     - ``fakeram_256x64``
     - 4
     - 1,024 entries of 64 bits
   * - Descriptor queues
     - ``fakeram7_128x64``
     - 4
     - Write and read memories, each 128 words of 128 bits

The macros are single-port, and the staging and read-ahead buffers must each
take one beat and give one beat in every cycle. Both use the same scheme.
Two consecutive beats of one stream form a 512-bit pair word
``{beat 2k+1, beat 2k}`` across four macros. A phase bit toggles every cycle
from reset (reset value even). Even cycles write a pair and odd cycles read
a pair, so a write and a read never meet on a macro, and each side moves two
beats every two cycles.

On the write side a pairing register collects the two beats of a pair. A
256-bit spill register keeps one beat per cycle when a pair completes in a
read cycle, which happens after a one-cycle gap in the input. On the read
side the 512-bit holding register loads in the cycle after the macro read
and gives the pair out over two cycles. In the read-ahead buffer a read
request accepted at cycle t has its data in the holding register at t + 2.
Pair address bit 8 selects the group, bits 7 to 0 the word.

The kit's models of the 256x128 and 256x64 macros OR each write into the old
word, and the 128x64 has no model, so the project keeps plain models of all
three in which a write replaces the word. The sign-off configuration names
them. The fakerams have a single typical timing view, so sign-off derates
them by 10% and figures that rest on their timing are estimates.

Buffer and throughput budgets
-----------------------------

Throughput and command rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 256-bit beat per cycle is 32 bytes at 800 MHz, 25.6 GB/s, in each
direction. Every NVMe command moves one 4 KiB block, which is 128 beats, so
each direction needs one command every 128 cycles and the port carries one
every 64 cycles at full rate in both directions. The scheduler's two-stage
tree can issue one every few cycles.

Playback shares
~~~~~~~~~~~~~~~

Shares and pacing follow P, not ``STREAMS``. Each playing stream owns
``floor(1024 / P)`` beats of the buffer rounded down to whole 4-beat bursts,
and sends one pair every 2P cycles, so the port runs at one beat per cycle
for any P. Rounding to bursts matters because the last refill of a share
must fit whole. A share rounded only to pairs (170 beats at P = 6) would
stop refilling at 168 landed beats and never finish its preroll.

A stream drains 1/P beats per cycle. With 640 cycles of DRAM read latency
and about 20 cycles of request and pairing pipeline, 660/P of its beats are
requested but not landed. Up to 3 more are not yet requested, because a
request waits for a whole burst of space, and the stream drains two beats at
a time. The lowest level is then

``share - 660 / P - 3 - 2``

.. list-table::
   :header-rows: 1

   * - P
     - Share (beats)
     - In flight (beats)
     - Lowest level (beats)
     - Lowest level (% of share)
     - 25% of share (beats)
   * - 6
     - 168
     - 110.0
     - 53.0
     - 31.5
     - 42
   * - 7
     - 144
     - 94.3
     - 44.7
     - 31.1
     - 36
   * - 8
     - 128
     - 82.5
     - 40.5
     - 31.6
     - 32
   * - 9
     - 112
     - 73.3
     - 33.7
     - 30.1
     - 28
   * - 10
     - 100
     - 66.0
     - 29.0
     - 29.0
     - 25
   * - 11
     - 92
     - 60.0
     - 27.0
     - 29.3
     - 23
   * - 12
     - 84
     - 55.0
     - 24.0
     - 28.6
     - 21

Every P holds the 25% margin. Seen over the whole buffer, holding 25% leaves
768 beats, and the latency takes 660 of them, so 108 beats of slack are
shared by the per-stream overheads (5 beats each) and the rounding loss. At
P = 12 that is 108 - 60 - 0.75 x 16 = 36 beats, which is the 3 beats per
stream in the table. The margin shrinks as P grows, and P = 12 is the
tightest case.

A stream that starts or seeks stays silent with an empty region until its
whole share has landed. Its requests are paced like any other, so the
preroll takes about share / 4 x 4P = 1,024 cycles of requests plus 660 of
latency, about 1,700 cycles at every P, counted from its first filled ring
slot. The figures above exclude a stream during its preroll.

Read stalls
~~~~~~~~~~~

The AXI read channel and the playback drain both run at one beat per cycle,
so read bandwidth that is lost while every stream plays is never made up. A
read stall of S cycles costs every playing stream S/P beats of level for the
rest of the session. A session here is a stretch of full-rate running, which
ends when the streams stop or ``pb_tready`` holds the drain long enough for
the reads to catch up. A longer constant read latency counts the same way,
cycle for cycle beyond 640. The DRAM system must therefore keep read stalls
under a session total:

.. list-table::
   :header-rows: 1

   * - P
     - Stall total that holds 25% (cycles)
     - Stall total before an underrun (cycles)
   * - 6
     - 66
     - 318
   * - 7
     - 61
     - 313
   * - 8
     - 68
     - 324
   * - 9
     - 51
     - 303
   * - 10
     - 40
     - 290
   * - 11
     - 44
     - 297
   * - 12
     - 36
     - 288

Each column is P times the beats above the limit (for example
8 x (40.5 - 32) = 68 at P = 8). About 165 read bursts are in flight at
once, within the 192-entry FIFO.

Staging and write stalls
~~~~~~~~~~~~~~~~~~~~~~~~

Staging holds 32 packets, 512 beats. The capture link and the AXI write
channel both run at one beat per cycle, so staging does not drain while
capture runs at full rate. About two packets are in use in normal operation
(one arriving, one leaving on W), which leaves about 480 beats of room. The
DRAM system must keep write stalls under about 480 cycles in total per
session at full capture rate. Beyond that, whole packets are dropped and
counted in ``CAP_OVERFLOW``, and each stream that lost a packet closes its
extent short at the next one.

SSD service times
~~~~~~~~~~~~~~~~~

A capture ring slot is reused 15 slots after it was closed. With C capture
streams sharing the link at full rate a slot fills in 128C cycles, so each
NVMe write must complete within about 15 x 128C cycles of its slot closing
(15,360 cycles at C = 8, 1,920 at C = 1). A later completion holds the AW
stage at the head of staging and spends the write stall budget. On the
playback side, 16 slots of 128 beats drained at 1/P per cycle give the SSD
about 14 x 128P cycles (14,336 at P = 8) to complete a read before the
stream runs out of filled slots. The reset value of ``RD_DEADLINE`` (4,096
cycles) sits inside the read figure for P of 3 and above. The reset value of
``WR_DEADLINE`` (8,192 cycles) suits eight capture streams, and software
should set it below the slot reuse time when fewer streams share the link.

Ownership and ordering rules
----------------------------

These rules keep data, order and ownership right between the DRAM rings, the
SSDs and the read-ahead buffer. The Protocol model document describes the
Murphi models of these rules and what they leave out.

Capture ring
  A capture slot is owned by the packer from its first burst until its NVMe
  write is queued, and by the SSD until that write completes. When the next
  slot is still owned by the SSD, the AW stage waits and staging fills
  behind it.

NVMe write only after every B
  The NVMe write of a slot is queued only after the B responses of every
  burst written into that slot. B responses return in order. A short block
  is queued after the B of its last written burst. A DRAM system may make
  write data visible only at B, so an earlier command could let the SSD
  fetch old bytes.

Slot release on completion
  A capture slot is free for reuse only after its NVMe write completion
  returns. A playback slot is released once all 32 of its 4-beat bursts have
  landed in the buffer.

Written end
  ``written_end(s)`` is the position ``{extent, block}`` of the first block
  of capture stream ``s`` whose NVMe write has not completed, in capture
  order. Completions arrive out of order, and the written end advances only
  over a contiguous run of completed blocks. The blocks that a short extent
  did not write are skipped once its short block completes. Playback never
  reads a block at or past the written end of its source stream. A stream
  that reaches it waits silently, shows ``at recorded end`` in its status,
  and prerolls again once the buffer has emptied and new blocks are written.

Epochs and busy flags
  Each playback stream carries an epoch that increments on every start,
  stop and seek result. Each playback ring slot has a busy flag, set when an
  NVMe read is issued into it and cleared by that read's completion in any
  epoch. New NVMe reads and read-ahead bursts wait for a busy slot, because
  an old read can still be writing DRAM after the seek. A completion sets
  the slot filled only if its epoch is current. A read beat of an old epoch,
  or of a stopped stream, is dropped before the buffer. An epoch value must
  not come round again while a read or burst of that epoch is outstanding.

Silent preroll
  A started or seeking stream sends nothing until its whole share has
  landed, and its refills are paced at its own drain rate, so a refill never
  takes bandwidth from the other streams.

Floorplan
---------

The outline is a rectangle of 1.4:1 at 56% starting utilization, counting
standard cells and macros over the core. The macros cover 21,107 um2
(12 x 16.72 x 84 um, 4 x 16.72 x 42 um, 4 x 16.72 x 21.6 um). With about
8,000 um2 of standard cells at 50,000 cells the core is
(21,107 + 8,000) / 0.56 = 51,980 um2, about 270 x 193 um. The outline is
fixed from the measured area at RTL freeze.

Capture data flows west to east and playback east to west, so the 256x128
macros stand in columns of two (168 um tall) flush with the south edge of
the core. They are placed in mirrored pairs whose pins face a shared channel
of 1,068 signal pins (four macros of 138 inputs and 128 outputs, and their
clocks). From west to east:

* A strip of about 30 um for the capture and playback slices and the
  playback output register.
* The read-ahead array, four columns, with the bank mux and holding
  register in the channels between them.
* Capture staging, two columns, with its pairing register in the channel.
* The east region, about 110 um wide, with the AXI master slices along the
  east edge, the read-ahead and packer control, the scheduler and the
  register file. The two index pairs stand on its north edge (about 80 x
  42 um) and the two descriptor pairs directly south of them (21.6 um
  tall). The search and queue logic sit beside them under the ``nvme_`` and
  ``s_axil_`` pins.

The six big columns take 100.3 um, leaving 139.7 um for three channels and
the east region. Macros keep orientation R0 or MY. Capture and playback pins
are on the west edge, the AXI4 master on the east, and the NVMe, AXI4-Lite,
clock, reset and scan pins on the north. The Floorplan document gives the
coordinates and the scripts that place them.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry the power mesh. Rails are on
M1 and M2, and M5 straps reach the macros' M4 power pins. M6 and M7 straps
are dense over the macro array and sparse elsewhere, and the M8 and M9
straps are widest over the array. The grid is fed from sources that model
the chip's bumps over the block, on a 50 um grid for each rail, and each
bump feeds only the straps across its pad.

The limit is 3% static IR drop per rail, with 5 mW per 256x128, 3 mW per
256x64 and 2 mW per 128x64 macro, 80 mW of macros in all. The twelve 256x128
macros put 60 mW into about 0.022 mm2, 2.7 W/mm2, so the worst drop is
expected under the array. The design is flat, so the whole 3% belongs to
this level.

Cell list and Vt plan
---------------------

The approved list is written by a script from the installed Liberty files
and used by the flow as its dont-use list. It removes:

* every xp33 cell, in every Vt;
* every AND-OR-invert and OR-AND-invert cell with six or more inputs,
  counted from Liberty;
* every SLVT sequential cell (flops, latches and clock gates).

Every routed instance must be on the list, clock, repair, hold and tie cells
included. Flops, clock gates and the clock tree use LVT. SLVT is used for
logic only and stays at or below 32% of instances, not counting fill, decap
and tap cells. An audit script checks both rules on the routed database.

The 50,000 cells of the target are placed cells. The 2,244 macro inputs
(12 x 138, 4 x 74, 4 x 73) each need at least 30 ps of hold cover at FF,
because macro hold of 50 ps plus 10 ps of uncertainty stands against about
28 ps of clock-to-Q. At three to five buffers each, a synthesized count of
50,000 would place at 60,000 to 65,000. Hanging the macro clock pins on the
register tree after CTS keeps this to a few buffers each, and ``STREAMS`` is
rechecked after the first full pass.

Known limits
------------

* Replay of an extent closed short is not handled. The 64-bit index entry
  has no room for a length, and a length table per extent does not fit the
  memory budget, so playback does not know where a short extent ends. It
  sends the stale remainder of the extent as recorded data, and its
  timestamps count on from the start of the extent through the next extent
  and later ones until the next seek. Software can find short extents from
  ``CAP_SHORT_LENGTH(s)`` and ``CAP_TS_MISMATCH(s)`` and seek past them.
* The index keeps the newest 128 extents per stream at six to eight streams
  (64 at nine to twelve). At eight streams sharing the link that is about
  42 ms of recording, and an older seek returns out of range.
* ``CAP_REGION(s)`` must be at least ``E`` extents. A smaller region lets a
  later lap overwrite SSD blocks that the index still lists. Playback that
  falls a whole region behind capture reads the newer lap, and nothing
  checks this.
* The write and read stall budgets above are totals per session, not per
  stall.
* Only the first beat's ``tuser`` of a capture packet is read.

Workload figures
----------------

The workload run of the testbench (``test=workload``) records and plays
every stream at full rate for 40,000 cycles with 640 cycles of DRAM read
latency, from a full preroll and with no seek after playback starts. It
prints these figures over its steady window. The run has not been made yet,
so no figure is measured.

.. list-table::
   :header-rows: 1

   * - Figure line
     - Meaning
     - Target
   * - ``FIGURE capture_gbps``
     - Capture bytes accepted over the window, in GB/s at the bench period
     - at least 25.6
   * - ``FIGURE playback_gbps``
     - Playback bytes delivered over the same window
     - at least 25.6
   * - ``FIGURE underruns``
     - Pair slots in which a playing stream's pair was due and missing
     - 0
   * - ``FIGURE readahead_min_level_pct``
     - Lowest read-ahead level of any playing stream, in % of its share
     - at least 25
   * - ``FIGURE seek_cycles_max``
     - Longest seek, from acceptance by the search unit to the result
     - at most 24
