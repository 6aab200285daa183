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
``STREAMS`` (6 to 12, default 6). It sizes the per-stream state only, so
memories, data widths and throughput do not change with it.

We chose the default from trial runs of the flow, because the customer
plans about 50,000 placed cells. The specification's planned size in the
sign-off limits is 100,000 cells.

.. list-table:: Cell counts by ``STREAMS``
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Placed instances
     - WNS at placement
   * - Trial placement at ``STREAMS`` = 8
     - 105,053
     - 116,222
     - -12.2 ps
   * - Placement at ``STREAMS`` = 6
     - 93,285
     - 102,385
     - +22 ps

Six is the smallest legal count and comes nearest the plan, although both
counts are about twice the customer's figure. At six streams each capture
stream has E = 128 index entries and each queue Q = 16 entries, and with all
six playing each stream owns 168 beats of the read-ahead buffer.

An example of the data flow at the default size: capture stream 3 records
continuously at one sixth of the link, so it fills one 4 KiB ring slot every
768 cycles and one 1 MiB extent every 196,608 cycles. The index gets one
entry per extent. Later, software writes a target time to the seek
registers, the index search returns the extent and block that hold it, and
playback stream 0 starts reading from that block.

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
insertion delay of the ``clk`` tree. Timing closes at SS, 0.63 V, 100 C
with 5% OCV, and hold also at FF. Setup uncertainty is 30 ps and hold
uncertainty 10 ps.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are asynchronous at the port. Each goes through an ``rst_sync``
wrapper with two outputs:

* ``reset_now`` asserts at once and releases on the second edge of its
  clock. It only gates port handshakes.
* ``reset`` follows ``reset_now`` through two more flops, so it asserts and
  releases on clock edges. Every register uses it as a synchronous reset, or
  has no reset if it holds only data.

Because the logic reset is synchronous on assertion too, a transfer between
``cfg_clk`` and ``clk`` is either cleared whole or not at all. No ASAP7 scan
flop has an asynchronous reset, which is the other reason for synchronous
resets.

Every handshake output of the ``clk`` ports is ANDed after its register with
``reset_now`` inside the port slice. A registered ready or valid would
otherwise complete one transfer at the first edge after the reset asserts.
The AXI4-Lite readies and response valids are gated by the ``cfg_clk``
reset only.

Clock gates
~~~~~~~~~~~

Per-stream state sits behind ``clk_gate`` wrappers whose enable is the
state change or the domain's reset, and whose test enable is ``scan_en``.
Every gate is enabled while its domain is in reset, so the gated registers
see their reset. The gates are:

* two per capture stream in the packer (stream context and ring state)
* one per playback stream in the read-ahead engine and one in the playback
  output
* one per configuration word in the register file, and one per queue-head
  deadline in the scheduler, each enabled by a write or by reset.

The wide data registers of capture staging (pairing, spill, holding and
extra beat registers) have gates of their own, enabled by their load. The
index search has no clock gates.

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
asserts after edge 2, the gates open, and edge 3 clears every register. The
AXI4-Lite front end sees the ``clk`` reset at its next ``cfg_clk`` edge,
which is edge 3 or 4. The ``cfg_clk`` domain is clear at its third edge in
the same way. The register file also relies on the ``cfg_rst_n`` minimum,
because it finishes a withdrawn write from the front end's request
registers, which must not change before the write is applied. Both minimums
come to 40 ns, so one pulse of that length may drive both resets, and the
two resets may overlap in any way.

After ``rst_n`` rises, ``reset_now`` releases at the second ``clk`` edge
that samples it high and ``reset`` at the fourth. The port slices raise
their ready at the fifth edge, so the first transfer can complete at the
sixth. The AXI4-Lite readies rise at the first ``cfg_clk`` edge that sees
both logic resets released and an access presented.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone returns all engine state and every configuration register to
its reset value and stops every stream. Each reset is also the reset of the
interfaces that its domain owns, as the AXI reset rule requires, so the DRAM
system, the SSD queues and both stream endpoints are reset with ``rst_n``.
While the ``clk`` domain is in reset, no port accepts a transfer. The
AXI4-Lite port stays in the ``cfg_clk`` domain and behaves as follows:

* It raises no ready while it sees the ``clk`` reset. It can accept at most
  one access, at the ``cfg_clk`` edge in which that reset is first seen,
  because its readies were raised one edge earlier. That access is answered
  with SLVERR.
* An access waiting for the ``clk`` side when the reset is seen is answered
  with SLVERR (read data 0). This includes an access whose result arrives in
  the same ``cfg_clk`` cycle as the reset. An access answered earlier keeps
  its answer.
* ``s_axil_bvalid`` and ``s_axil_rvalid`` are not gated by ``rst_n``, so a
  response already waiting stays valid until the master takes it.

``cfg_rst_n`` alone resets the AXI4-Lite front end together with its master.
The engine keeps running with its configuration. The front end withdraws a
request that has reached ``clk``, and the register file still finishes it
(a write is applied whole, a ``SEEK`` still starts) but raises no done, so
it gets no response. A request that has not reached ``clk`` is lost whole.
The AXI4-Lite readies and response valids fall at once with ``cfg_rst_n``.

Because the readies fall at once, and the master may drop its valids at the
same instant, a ``cfg_rst_n`` that falls near an accepting ``cfg_clk`` edge
can leave the front end's state and request registers with any mix of old
and new values. An accepted access therefore waits two more ``cfg_clk``
edges before its request goes to ``clk``, and goes only if the front end's
synchronized reset has not been seen by then. A reset that fell before the
accepting edge is seen at the edge after it, so ``clk`` acts only on a
request that the ``cfg_clk`` reset can no longer withdraw. The request
registers that ``clk`` reads load only at an accept, which cannot come again
before the reset has ended.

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
     - ``scan_mode`` at 1, ``scan_en`` timed

In ``shift`` the clock gates pass the clock while ``scan_en`` is high,
because it drives their test enable, and ``scan_mode`` bypasses the reset synchronizers so that
``rst_n`` and ``cfg_rst_n`` drive the logic resets directly. Scan flops are
swapped in and stitched into eight chains after placement, and stitched
again in clock-tree order once the tree is built, with lengths within 5% of
one another. Scan ports have 40% of the 5 ns period as input
and output delay. Every other port keeps its budget from Ports in the
Missouri-RPE interface in both modes. Sign-off times ``scan_en`` in
``shift``, setup and hold at 5 ns, from the port to the scan enable of every
scan flop and the test enable of every clock gate, so it must settle between
the last shift edge and the capture edge and back. The flow has a ``func``
view only, so there it leaves ``scan_en`` free, repairs its hold as in
``shift`` and holds its setup to 2.5 ns from the port, inside the 3 ns that
``shift`` allows.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Capture packer and index builder
     - ``cap_packer``, ``cap_staging``
     - Checks packets, pairs beats into staging, writes 16-beat bursts into
       the stream's DRAM ring, counts extents, writes one index entry per
       extent and queues the NVMe writes
   * - Index search
     - ``idx_search``
     - Binary search of one capture stream's index for a seek, and the
       extent length table with the lookups of the playback side
   * - Deadline scheduler
     - ``edf_sched``, ``deadline_queue``, ``earliest_deadline``
     - Per-stream write and read descriptor queues, earliest-deadline issue
       on the NVMe port, completion routing
   * - Read-ahead engine
     - ``ra_engine``, ``ra_buffer``, ``burst_queue``, ``serial_remainder``
     - Playback positions, NVMe reads into the playback rings, 4-beat AXI
       reads into the read-ahead buffer
   * - Playback output
     - ``pb_output``
     - Rotation over the playing streams, pair reads, timestamps and packets
   * - Configuration
     - ``cfg_axil``, ``cfg_regs``, ``gated_register``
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
commits at its sixteenth. A packet that finds no free slot is discarded up
to its ``cap_tlast`` and counted once in ``CAP_OVERFLOW``. A packet that
breaks the rules in Stream packets of the Missouri-RPE interface is dropped and
counted in ``CAP_PROTOCOL_ERRORS``.

The packer sends each committed packet as one 16-beat AW/W burst, with at
most 64 bursts waiting for B. At the ports the AW and W channels are
independent, so W beats can be taken before their AW. A B with no
burst outstanding is ignored. Stream ``s`` has a ring of 16 slots of 4 KiB
at ``CAP_RING_BASE(s) + slot * 4096``, and packet ``p`` of a block goes to
``slot address + p * 512``. A stream's blocks take its ring slots in turn,
from slot 0 after ``rst_n``, across extents and enable changes, and its
extents are numbered from 0 after ``rst_n``.
Eight packets make a block, 256 blocks make a
1 MiB extent, so an extent holds 2,048 packets. The first packet of an
extent writes an index entry holding the timestamp of its first beat.
Block ``b`` of extent ``n`` is stored at

``LBA = CAP_LBA_BASE(s) + (n mod CAP_REGION(s)) * 256 + b``

where a region of 0 counts as 1. The packer advances its region slot one
extent at a time and wraps it at ``CAP_REGION(s)``, so the formula holds
only while ``CAP_REGION(s)`` is unchanged since reset.

Only the first beat's ``tuser`` of a packet is read, and beat ``i`` of the
packet has timestamp ``tuser + i``. Timestamps of one stream are assumed not
to decrease from one packet's first beat to
the next. The expected first timestamp of the next packet is this one
plus 16. A packet that differs is counted in ``CAP_TS_MISMATCH(s)`` (except
the first after an enable) and closes the current extent short before
itself. The partial last block is written out as a block,
``CAP_SHORT_LENGTH(s)`` takes the number of packets that the closed extent
holds, and the packet opens a new extent with its own index entry. A
mismatch on a packet that would open an extent anyway is counted and closes
nothing.

The falling edge of a ``CAP_ENABLE`` bit is latched. A packet of that stream
already started completes, and the extent then closes short in the same
way.

Index search
~~~~~~~~~~~~

The index memory holds two tables. Capture stream ``s`` owns timestamp
entries ``[s * E, s * E + E)``, and extent ``n`` has its entry at
``s * E + (n mod E)``. The valid entries are the newest ``min(extents, E)``.
Above the timestamps lies the length table. When an extent closes, full or
short, the packer writes its length in packets (1 to 2,048) into a 16-bit
field, four fields to a word. The length of extent ``n`` of stream ``s`` is
field ``n mod 4`` (bits ``16f + 15`` to ``16f``) of word
``STREAMS * E + s * E / 4 + (n mod E) / 4``. Both tables must fit in 1,024
words, so ``E`` is the largest power of two with
``STREAMS * E * 5 / 4 <= 1024``: 128 at six streams and 64 at seven to
twelve. At six streams the tables take 768 and 192 words.

The macros have no write mask, so a length write reads its word and writes
it back with one field replaced, two macro cycles in all. Length writes of
one stream come in extent order, one at a time. The search unit counts, per
capture stream, the extents whose timestamp is written and those whose
length is written, and a lookup of an entry not yet written is answered as
not ready.

The index port serves, in this order: the probes of a running search, the
packer's length and timestamp writes, the read-ahead engine's length
lookups and the playback output's timestamp lookups. A lookup or write on
one macro does not wait for a probe on another.

A seek names a playback stream, a source capture stream and a 64-bit target
time. The search finds the newest valid extent ``n`` with
``ts(n) <= target``. The result block is ``min(255, (target - ts(n)) >> 7)``
(128 beats to a block) and the result timestamp is ``ts(n) + block * 128``.
A target older than the oldest valid entry, or a stream with no extent yet,
gives an out-of-range result with extent, block and timestamp 0.

The search takes one seek at a time and probes once every two cycles. In the
first cycle the macro output is registered, and in the second the entry is
compared with the target and one of two addresses prepared beforehand goes
straight to the macro address pins. Eight probes resolve the 129 outcomes
of 128 entries (seven at 64 entries).

.. list-table:: Seek latency at 128 entries
   :header-rows: 1

   * - Step
     - Cycles
   * - Acceptance and setup of the valid window
     - 2
   * - Eight probes
     - 16
   * - Last compare
     - 1
   * - Block offset and clamp
     - 2
   * - Result register
     - 1
   * - Total, against the 24 allowed
     - 22

A ``SEEK`` write waits on the AXI4-Lite port until the unit accepts it, and
the latency counts from acceptance. Index writes from the packer use the
macro cycles that the search leaves free. Whether a seek sees an extent
whose index write is still waiting is free.

Deadline scheduler
~~~~~~~~~~~~~~~~~~

Each stream has a write queue and a read queue of ``Q`` entries (16 at six
to eight streams, 8 at nine to twelve) in the descriptor memories. A pushed
entry gets the deadline ``cycle counter + WR_DEADLINE`` or
``cycle counter + RD_DEADLINE``. The counter is 32 bits and free running,
and deadlines are compared as signed differences modulo 2^32, so deadlines
in the queues must stay within 2^31 cycles of each other.

The 2 x ``STREAMS`` head deadlines sit in registers and a two-stage
registered minimum tree picks the earliest. Ties go to the lower index, with
the write queues (index 0 to ``STREAMS`` - 1) ahead of the read queues.
After an issue, both tree stages are held invalid until the popped queue's
new head has loaded, so a head held back by ``nvme_cmd_ready`` is never
issued twice and a stale head never goes ahead of an earlier deadline. This
costs 7 cycles per issue, or 8 when a push into the same direction comes in
the cycle of the issue, against one issue needed every 64 cycles. A push
into an empty queue first competes 3 cycles later. A push into a direction
is refused in the first and fourth cycle after an issue on that direction.

The descriptor is built at issue from the stored word and the ring base
registers. Completions are decoded and routed to the packer or the
read-ahead engine in one cycle. The packer holds its push until the queue
takes it, so at nine to twelve streams (queue depth 8) a full write queue of
one stream delays the writes of the others.

Read-ahead and playback
~~~~~~~~~~~~~~~~~~~~~~~

``PB_START`` starts the streams of its mask that hold a position from an
earlier in-range seek result. P is the number of streams in the mask, and
each gets a rank in index order and a share of the read-ahead buffer (see
Playback shares). A stream of the mask without a position is ranked but
does not play, and its turns pass with nothing sent. P, the ranks and the
shares stay until no stream plays, and P and the ranks then go back to 0.

A playing stream issues NVMe reads block by block from its position into a
16-slot playback ring at ``PB_RING_BASE(p) + slot * 4096``. The region slot
of the position (extent mod ``CAP_REGION``) is computed by a serial
remainder unit, about 33 cycles per stream after each seek, and the
stream's NVMe reads wait for it.

Extents on playback
  While the source extent is still being written (the source's written end
  lies in it), every block below the written end is full, and the engine
  reads them as full blocks. Once the written end has passed the extent,
  the engine looks up the extent's length L from the index and reads only
  its recorded blocks, ``ceil(L / 8)`` of them, the last holding
  ``L - 8 * (ceil(L / 8) - 1)`` packets. After the last block it goes on to
  block 0 of the next extent. A full extent ends after block 255 in the same
  way. If the position already lies past the last block, for example after
  a seek to a time in the gap behind a short extent, the engine moves to
  block 0 of the next extent without a read.

  From the ring slot of a partial last block only the recorded packets are
  copied into the buffer, four bursts a packet. The slot is released once
  they have landed.

  Every ring slot that starts an extent reached from the one before it
  carries a start mark, and so does the first burst copied from it into the
  buffer. When the playback output takes the first pair of a marked burst,
  the stream's timestamp is reloaded from the index entry of the new
  extent, the timestamp of its first beat. The output looks that entry up
  ahead of time, as soon as the source stream has written it, and holds
  it. If it has not arrived when the marked pair is due, the stream's turn
  passes with nothing sent and no underrun counted.

  For example, capture stream 2 records 100 packets of extent 7, is
  stopped, and starts again later as extent 8. Playback from extent 7
  block 0 reads blocks 0 to 12 of extent 7 (13 blocks, 4 packets in block
  12), sends its 100 packets with timestamps counted on from the seek
  result, and then sends extent 8 from its first packet, whose beats carry
  the timestamps recorded with them.

When a slot is filled, the engine copies it with 4-beat AXI reads into the
stream's region of the buffer. Read-ahead is paced by time slots. A rank
counter advances every 4 cycles through 0 to P - 1, and the stream of rank
r may request only while the counter equals r, so each stream gets one
request opportunity every 4P cycles, which is its drain rate. It requests
when the ring slot at its read pointer is filled and not yet wholly
requested, and landed plus outstanding beats are at most its share less 4.
The engine offers one AR at a time. Once the last burst of a slot is
requested, the slot is out of the read pointer's reach until that burst
lands and another NVMe read fills it, so each slot is copied once for each
NVMe read into it. This matters when the 16 slots hold fewer beats than the
share (one-packet extents, short last blocks, or P of 1 to 4), because the
read pointer then comes round to a slot while its bursts are still in
flight.

All reads use one ID, so data returns in order. The 192-entry
outstanding-burst queue therefore holds only the stream of each burst. Each
stream lands its bursts at its own landing pointer, which runs through its
region in order, and a slot is released once all of its bursts (32, or 4 a
packet in a partial last block) have
landed. ``m_axi_rready`` is high whenever the ``clk`` domain is out of
reset, because the engine has room reserved for every burst it requested.

Stopping, seeking and starting
  A start, or a stop or in-range seek result of a playing stream, drops
  everything that stream has in flight. Its filled slots are freed, its busy
  slots are marked stale, and its outstanding burst count becomes its count
  of bursts to drop. Arriving bursts of a stream with a nonzero drop count
  are dropped and decrement it. Because data returns in order, the dropped
  bursts are exactly the ones issued before the event, and the count cannot
  wrap, so the scheme does the work of an epoch number without one. The
  stream's pointers restart at its NVMe request slot, and its new NVMe reads
  stop at its oldest landing slot until the drop count reaches 0, so no NVMe
  read goes into a slot that an old burst may still be reading. This adds
  about 640 cycles to a seek's preroll when the DRAM ring was full.

Stop
  ``PB_STOP`` stops the streams of its mask at once. Beats already taken
  into the output path, at most 7 of the stream, still leave after a stop
  or a seek. Stopping a playing
  stream also clears its position, so it must be sought again before the
  next start.

Seek
  An in-range seek result of a playing stream moves it to the new position,
  flushes its read pointer and packet counter in the playback output, and
  makes it silent. A result for a stream that does not play just sets its
  position. An out-of-range result changes nothing. A seek result and a
  ``PB_START`` in one cycle apply the result first, and a stop and a seek
  result in one cycle apply the stop first, so the stream stays stopped with
  the new position.

The level of a stream is its landed beats less its popped beats. A stream
is silent after a start or seek until its level first equals its share. A
stream at the recorded end (see Written end) whose level falls below 2
reads as silent in that cycle, so the drain at the end never counts an
underrun, and it stays silent until its level equals its share again. A pair
is available when the stream plays, is not silent and has a level of at
least 2.

The output rotates over the ranked streams, giving each odd (read) cycle to
the next rank. If that stream has a pair available, the pair is read through
the bank mux and sent as two beats. If the stream plays, is not silent and
has no pair, ``PB_UNDERRUNS`` counts one missed pair. The turn of a stream
that is stopped, silent or not started passes with nothing sent, as does a
stream whose seek result arrives in that cycle. The rotation moves only when
the output has room for the pair, so back-pressure on ``pb_tready`` holds it
and never counts an underrun. Each beat's ``tuser`` is the stream's
timestamp, loaded from the seek result, incremented by one per beat and
reloaded from the index at the first beat of every later extent.
``pb_tlast`` marks the sixteenth beat of each stream's packet.

Known long paths are answered in the pipeline as follows:

* Read-ahead macro output through one 2:1 group mux into the 512-bit holding
  register takes one cycle, with the holding register between the bank
  columns. The playback pair entries, the output register and the ``pb_``
  slice follow in later cycles.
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
a pair, so a write and a read never meet on a macro.

On the write side a pairing register collects the two beats of a pair. A
256-bit spill register keeps one beat per cycle when a pair completes in a
read cycle, which happens after a one-cycle gap in the input. On the read
side the 512-bit holding register loads in the cycle after the macro read.
In the read-ahead buffer it reloads every cycle, so a pair read accepted in
cycle t is valid only in cycle t + 2, when ``br_data_valid`` is high. The
staging read side has one more 256-bit beat register and a credit count,
which keep the W channel at one beat per cycle. Pair address bit 8 selects
the group, bits 7 to 0 the word.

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
every 64 cycles at full rate in both directions. The scheduler can issue
one every 7 or 8 cycles.

Playback shares
~~~~~~~~~~~~~~~

Shares and pacing follow P, not ``STREAMS``. Each stream owns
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

At the default P = 6 that is 168 - 110 - 5 = 53 beats, 31.5% of the share,
against 42 beats for 25%.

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

Every P holds the 25% margin, and P = 12 is the tightest case. Seen over
the whole buffer, holding 25% leaves 768 beats and the latency takes 660 of
them, so 108 beats of slack are shared by the per-stream overheads and the
rounding loss.

A stream that starts or seeks stays silent until its whole share has landed.
Its requests are paced like any other, so the preroll takes about
share / 4 x 4P = 1,024 cycles of requests plus 660 of latency, about 1,700
cycles at every P, counted from its first filled ring slot. A seek adds the
remainder computation and, when old bursts were in flight, their drain. The
figures above exclude a stream during its preroll.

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

Each figure is P times the beats above the limit, for example
6 x (53 - 42) = 66 and 6 x 53 = 318 at P = 6. About 165 read bursts are in
flight at once, within the 192-entry queue.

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
(11,520 cycles at C = 6, 1,920 at C = 1). A later completion holds the AW
stage at the head of staging and spends the write stall budget. On the
playback side, once a stream's ring has filled, 16 slots of 128 beats
drained at 1/P per cycle give the SSD about 14 x 128P cycles (10,752 at
P = 6) to complete a read before the stream runs out of filled slots. The
reset value of ``RD_DEADLINE`` (4,096 cycles) sits inside that read figure
for P of 3 and above, and that of
``WR_DEADLINE`` (8,192 cycles) inside the write figure for C of 5 and above.
Software should lower them when fewer streams share the link.

Right after a start or seek the ring holds only what has been read since,
and the early reads are needed much sooner. Counting the first read after
the event as read 1, the preroll requests the share at one burst every 4P
cycles from the completion of read 1. The next request has to wait until
the share has landed and two pairs have left, so from then on the stream
requests one DRAM read latency (about 660 cycles) behind that pace. Read
``k`` must therefore complete within about

``128P x (k - 1) + 660``

cycles of read 1. This binds every read whose block starts at
or past the end of the share, and the table gives the first of them. A
read inside the share that is late only lengthens the preroll. A read that
completes D cycles after its figure costs the stream D/P beats of level
for the rest of the session, and counts against the totals in Read stalls
in the same way as a read stall. From read 17 on, each read goes into a
slot that the stream has released, and the full-ring figure holds.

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

For example, at P = 8 the share is one block, so read 2 must complete
within 1,684 cycles of read 1. If every read takes 200 cycles except read 2
of one stream, which takes 3,500, that stream plays its first block in
1,024 cycles and then underruns. If read 2 takes 2,000 cycles instead, it
completes about 116 cycles late and the stream's lowest level drops by
14.5 beats to about 26 beats (20% of its share) for the whole session.

Ownership and ordering rules
----------------------------

These rules keep data, order and ownership right between the DRAM rings, the
SSDs and the read-ahead buffer. The Murphi models of the Protocol models
document forced several of them, and that document lists what the models
leave out. The models use an epoch number where the design uses the
stale-slot and drop-count scheme above, so their rule on epoch wrap needs no
counterpart here.

Capture ring
  A capture slot is owned by the packer from its first burst until its NVMe
  write is pushed into the scheduler queue, and by the SSD from that push
  until the write completes. A completion that names the write therefore
  frees the slot even while the write still waits to be sent. When the next
  slot is still owned by the SSD, the AW stage waits and staging fills
  behind it.

NVMe write only after every B
  The NVMe write of a slot is queued only after the B responses of every
  burst written into that slot. B responses return in order. A short block
  is queued after the B of its last written burst. A DRAM system may make
  write data visible only at B, so an earlier command could let the SSD
  fetch old bytes. NVMe writes of one stream leave in block order and may
  complete in any order.

Slot release on completion
  A capture slot is free for reuse only after its NVMe write completion
  returns. A playback slot is released once all of its 4-beat bursts (32, or
4 a packet in a partial last block) have
  landed in the buffer.

Written end
  ``written_end(s)`` is the position ``{extent, block}`` of the first block
  of capture stream ``s`` whose NVMe write has not completed, in capture
  order. Completions arrive out of order, and the written end advances only
  over a contiguous run of completed blocks. When an extent closed at a
  block boundary completes its last full block, the written end moves at
  once to block 0 of the next extent. Playback never reads a block at or
  past the written end of its source stream. A stream that reaches it waits
  and shows ``at recorded end`` in its status.

Busy and filled playback slots
  A playback ring slot is busy from the push of an NVMe read into the
  scheduler queue until that read's completion, whatever has happened to
  the stream since. New
  NVMe reads fill the ring in order and wait at a busy slot rather than
  skip it, because an old read can still be writing DRAM after a seek. A
  completion fills a slot only if the slot is still waiting for it, meaning
  busy and not stale. A completion for a slot that is not busy is counted in
  ``UNEXPECTED_COMPLETIONS`` and dropped.

Extent length before use
  The read-ahead engine looks up an extent's length only once the written
  end has passed the extent, and the search unit answers a lookup as not
  ready until that length is written, so a stale length from an earlier
  lap of the index is never used. The playback output uses a timestamp
  entry only once the search unit answers that it is written, and asks again
  while it is not.

Dropping on stop, seek and start
  The event frees the stream's filled, reading and copying slots at once and
  keeps their busy flags (as stale). The busy clear of a completion in the
  same cycle is kept, because each slot flag has its own write enable.

One decision per stream
  The NVMe read and read-ahead request paths each hold at most one decision
  in flight, and a decision for a stream is dropped in any cycle in which
  that stream starts, stops or gets a seek result.

Silent preroll and start
  A started or seeking stream sends nothing until its share has landed, and
  its refills are paced at its own drain rate, so a refill never takes
  bandwidth from the other streams. A stream also starts when its source
  recording has stopped (its ``CAP_ENABLE`` bit is 0) and every block up to
  the recorded end has landed, as the models require. It then plays out what
  was recorded and goes silent at the end without counting an underrun.

Floorplan
---------

The outline is a rectangle of 1.4:1 at 56% starting utilization, counting
standard cells and macros over the core. The macros cover 21,107 um2
(12 x 16.72 x 84 um, 4 x 16.72 x 42 um, 4 x 16.72 x 21.6 um). The floorplan
step measures the synthesized netlist, with flops at the size of their scan
twins, and sizes the core from it. The Floorplan, power grid, scan and clock
tree document gives the coordinates and the figures of its last run.

Capture data flows west to east and playback east to west, so the 256x128
macros stand in columns of two (168 um tall) flush with the south edge of
the core. They are placed in mirrored pairs whose pins face a shared channel
of 1,068 signal pins (four macros of 138 inputs and 128 outputs, and their
clocks). From west to east:

* A strip of about 30 um for the capture and playback slices and the
  playback output.
* The read-ahead array, four columns, with the bank mux and holding
  register in the channels between them.
* Capture staging, two columns, with its pairing register in the channel.
* The east region with the AXI master slices along the east edge, the
  read-ahead and packer control, the scheduler and the register file. The
  two index pairs stand on its north edge and the two descriptor pairs
  directly south of them. The search and queue logic sit beside them under
  the ``nvme_`` and ``s_axil_`` pins.

Macros keep orientation R0 or MY. Capture and playback pins are on the west
edge, the AXI4 master on the east, and the NVMe, AXI4-Lite, clock, reset and
scan pins on the north.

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
this level. Sign-off's IR drop check, with bump sources and the activity
of the workload run, gives 2.33% on VDD and 2.31% on VSS on run
``release-1.3``.

Cell list, Vt and clock tree
----------------------------

The approved list is written by a script from the installed Liberty files.
From 835 cells in 88 Liberty files it keeps 669 and removes 166, counting a
cell once where several rules apply:

* every xp33 cell, in every Vt (120)
* every AND-OR-invert and OR-AND-invert cell with six or more inputs,
  counted from Liberty (56)
* every SLVT flop, latch and clock gate (42)

The flow's dont-use list adds ``DFFHQx4``, which has no scan twin, and the
RVT flops, latches and clock gates, so flops stay LVT through repair. Every
routed instance must be on the list, clock, repair, hold and tie cells
included. SLVT is used for logic only and stays at or below 32% of
instances, not counting fill, decap and tap cells. An audit script checks
both rules on the routed database.

The clock tree is built of LVT ``BUFx12``, without the builder's dummy
loads. The macro clock pins are hung on
the register tree after CTS, so that the 2,244 macro inputs need few hold
buffers. Each needs at least 30 ps of hold cover at FF, because macro hold
of 50 ps plus 10 ps of uncertainty stands against about 28 ps of
clock-to-Q. The ``cfg_clk`` tree is balanced with ``BUFx4`` stages to the
mean latency of ``clk``.

Before the tree is built, registers more than 80 um from the median of the
other registers of their clock gate move to a copy of that gate placed at
their centre, on the same clock, enable and test-enable nets. On run
``release-1.3`` these are 14 copies with 61 registers, the far context and
ring registers of the capture streams and two groups of the read-ahead
engine. Far groups of clock loads get a ``BUFx12`` of their own, at the tree step
down to 40 ps at SS on placement parasitics and again at global routing above
51 ps, and detailed routing starts only when every register, clock-gate and
macro clock pin reads 51 ps or less at TT on global-route parasitics. The
margins are the factors by which routed leaf nets exceeded each estimate on
run ``release-1.1`` (``runs/clock-slew.rst``).

The table gives the clock and hold figures of run ``release-1.3`` (runs
``release-1.3.rst``), with the slow-corner latencies of sign-off and the cell
counts of the flow's logs, of ``scripts/hold_cells.tcl`` and of the cell audit.

.. list-table:: Clock tree and hold cover, run ``release-1.3``
   :header-rows: 1

   * - Figure
     - Value
   * - Clock slew at TT, worst register clock pin
     - 36.3 ps (limit 60 ps)
   * - Clock skew (sign-off)
     - 94.0 ps
   * - Mean register latency at SS, ``cfg_clk`` against ``clk``
     - 395.8 ps against 379.6 ps
   * - Port registers of ``clk`` against the ``clk`` mean at SS
     - 40.3 ps at most (limit 62.5 ps)
   * - Clock gate copies at the tree step, and their registers
     - 14 and 61
   * - Clock-slew buffers at the tree step and at global routing
     - 87 and 3
   * - Hold cells put in at the tree step
     - 4,306
   * - Delay cells added after global routing (``flow/hold_fix.tcl``)
     - 54
   * - ECO hold swaps: data cells one flavor slower
     - 6
   * - Hold delay cells in the final database (cell audit)
     - 4,360

Of the hold cells, 988 serve the scan inputs of the chains, in shift mode,
763 serve macro inputs and 541 port paths. On release 1.2, whose chains were
stitched by place only, 12,113 of 14,374 served scan inputs. The tree step's
log reports fewer inserted buffers than the cells it puts in (run
``release-1.1``: 3,922 + 80 logged, 14,402 put in).

Known limits
------------

* A seek to a time in the gap behind a short extent reports that extent
  and the block the time falls in, as for any seek, but playback starts at
  block 0 of the next extent. Its first beat is the first one recorded
  after the gap.
* The length table halves the index at seven and eight streams, from 128
  to 64 extents per stream.
* A stream sought to less than one share before the end of a recording
  that is still enabled stays silent until capture writes more of that
  stream or its share fills.
* The index keeps the newest 128 extents per stream at six streams (64 at
  seven to twelve). At six streams sharing the link that is about
  31 ms of recording, and an older seek returns out of range.
* ``CAP_REGION(s)`` must be at least ``E`` extents and must not change after
  capture has started. A smaller region lets a later lap overwrite SSD
  blocks that the index still lists. Playback that falls a whole region
  behind capture reads the newer lap, and nothing checks this.
* The write and read stall budgets above are totals per session, not per
  stall.

Verification
------------

The self-checking testbench has twelve runs, selected by ``test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - Every stream records and plays at full rate for a 40,000-cycle window
       with 640 cycles of DRAM read latency, from a full preroll and with no
       seek after the start, and prints the figures below
   * - ``test=seeks``
     - Out-of-range and rejected seeks, one ``SEEK`` per stream written back
       to back, seeks of playing streams under traffic, and the stale-slot
       case with old reads held back by the SSD model
   * - ``test=backpressure``
     - Random gaps on every ready and valid, a 2,000-cycle hold-off on
       ``nvme_cmd_ready``, two separate write stalls, AXI4-Lite ready gaps
       and AW/W skew
   * - ``test=errors``
     - Register map, reset values and error responses, a read and a write on
       one edge, malformed packets, bad CIDs, error completions, BRESP and
       RRESP errors, staging overflow
   * - ``test=resets``
     - Each reset alone and both together in mid-traffic at minimum length,
       then an access in the first cycle, a sweep of 14 offsets, three
       reset kinds, and a write and a read, and ``rst_n`` alone while a
       ``SEEK`` waits behind another, which must be answered with SLVERR and
       leave no position behind
   * - ``test=fewer``
     - Fewer playing streams than ``STREAMS`` (P = 5, 4 and 3, or 11, 10 and
       9 at twelve streams), streams stopped mid-run, restart after a stop
   * - ``test=gaps``
     - Capture gaps, timestamp jumps, stops and restarts in mid-extent,
       one-packet extents, seeks checked against the index, playback across
       short extents, the last recorded block of each extent and what
       follows it, playback at the end of an idle and of a stopped
       recording, stops at a block boundary against the NVMe write
       completion, and streams that have drained at the end of a stopped
       recording and stay silent when a late write completion moves the
       written end on
   * - ``test=queues``
     - Capture on every stream with the NVMe command port held off and the
       B responses held back, so that pushes into the write queues meet the
       cycles after an issue in which the scheduler refuses them
   * - ``test=replay``
     - One capture stream records extents of 100, 40, 1 and 30 packets with
       a stop and a timestamp jump between them. Five streams replay them
       from before the first stop, from inside the partial last block and
       from the gaps behind the first two extents, and one stream does so
       alone. Two streams sought into the gap behind the newest extent stay
       silent until the next extent is recorded and then play it. Six
       streams play through 64 one-packet extents with eight seeks among
       them, and one stream plays across the end of a full extent. Then a
       write stall loses packets of every stream in mid-extent, and each
       stream that lost one replays across its gap.
       Every stream must send exactly the recorded packets with their
       recorded timestamps, copy no unrecorded packet into the buffer, and
       then wait silent at the recorded end
   * - ``test=follow``
     - One playback stream (P = 1) two blocks behind the newest extent of
       six recording streams waits silent at the written end with ``at
       recorded end`` set. With ``pb_tready`` held low until its ring is
       full the bit must read clear, and once the port drains again the
       stream must come back to the written end with no underrun
   * - ``test=laps``
     - Four capture streams record extents of one to nine packets, closed by
       timestamp jumps. Playback runs at P = 1 with 300 cycles of DRAM read
       latency and at P = 2, 3 and 4 with 1,000 to 1,100, so the 16 ring
       slots hold fewer beats than the share and a whole lap of the ring is
       in flight. One stream at P = 3 and one at P = 4 are started without a
       position. Every stream must send exactly the recorded packets with
       their recorded timestamps and then wait silent at the recorded end,
       and the DRAM model fails any read-ahead burst copied twice from one
       NVMe read of its ring slot
   * - ``test=reset_race``
     - A read accepted at the ``cfg_clk`` edge where ``cfg_rst_n`` falls,
       after an answered full-strobe write. A copy of the configuration path
       (reset synchronizer, AXI4-Lite front end and register file) on the
       bench's clocks models the race: in 64 trials each front-end flop and
       the synchronizer's first assertion flop keep their old value or take
       the new one, bit by bit. Every configuration word must read back as
       written, and no playback or seek command may be raised. The design
       itself gets ``cfg_rst_n`` 5 ps before and 1 ps after the accepting
       edge while it records, and every word is read back

Two more checks run outside sign-off, which builds the bench at the default
size only and forbids parameter overrides in it. ``make bench-streams12``
builds the bench at ``STREAMS`` = 12 and runs ``test=workload`` (P = 12) and
``test=fewer`` (P = 11, 10 and 9). ``make sram-test`` writes two values to
one address of each SRAM wrapper over the project's macro models and reads
back the second, and ``make sram-test-selftest`` requires that test to fail
on the kit's models of the two 256-word macros, which merge a write into the
old word.

Only the ports and the AXI4-Lite side are visible to the testbench. An
underrun is a pair slot in which ``pb_tready`` is high and ``pb_tvalid`` low
while a stream is due. The read-ahead level of a stream is the R beats taken
for it less the playback beats sent, as a percent of its share. Seek latency
is measured from the B handshake of the ``SEEK`` write to the
``SEEK_STATUS`` read that returns done.

The testbench does not yet check the read order across streams, the tie
between equal deadlines at the ports, a stop and a seek result in the same
cycle, or an out-of-range seek of a playing stream. Nor does it show
whether any turn passed because a timestamp had not been read from the
index in time. Builds of seven to eleven streams are not run.

.. list-table:: Workload figures
   :header-rows: 1

   * - Figure line
     - Target
     - ``STREAMS`` = 8
     - ``STREAMS`` = 6
   * - ``FIGURE capture_gbps``
     - at least 25.6
     - 25.6
     - 25.6
   * - ``FIGURE playback_gbps``
     - at least 25.6
     - 25.6
     - 25.6
   * - ``FIGURE underruns``
     - 0
     - 0
     - 0
   * - ``FIGURE readahead_min_level_pct``
     - at least 25
     - 32.8
     - 32.1
   * - ``FIGURE seek_cycles_max``
     - at most 24
     - 20
     - 24

The figures at eight streams come from a run of the bench under sign-off
at commit 6e93664, before the default moved to six, and those at six from
``signoff run --only lock,design,bench,coverage,mutants`` on the bench of
the commit that added the end-of-recording checks, which also gave 99.5% of
lines and 98.5% of branches covered and 28 of 30 mutants caught (20 of 20 in
control logic).
The seek figure at six streams comes from the bench item of
``signoff run`` at commit 761a720, where an access takes two more ``cfg_clk``
cycles to reach ``clk``, so the ``SEEK_STATUS`` read that ends the count comes
later. The other figures at six streams are unchanged in that run.
