Protocol models
===============

Every DRAM ring slot in the engine passes between owners. On the capture side a slot belongs to the packer while its AXI write bursts are in flight, and to the SSD from the NVMe write command until that command's completion. On the playback side it belongs to the SSD from the NVMe read command until its completion, and then to the read-ahead engine until the last beat of its AXI read data has landed in the on-chip buffer. A seek abandons owners that are still in flight. We check these hand-overs with two small Murphi models before the scheduler and read-ahead RTL is written. The models live in ``model/murphi/``, and ``make model`` runs them with rumur (Debian package ``rumur``, version 2025.02.02).

Both models tag every block of data with the LBA it belongs to. Playback data also carries the number of seeks the stream had made when its read was issued. This seek count is known only to the model. The design sees the epoch, which is the seek count modulo the number of epoch values, so the model can tell old data from new even where the design cannot.

Message model
-------------

``ring_messages.m`` holds one capture stream and one playback stream that plays the same recording, sharing one SSD. Each transfer is a separate event that can happen whenever its sender is ready. Every order of arrival is therefore explored, including every order that the deadline scheduler could choose.

.. list-table:: Events of the message model
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - capture W
     - The packer sends one W burst of a block. The first burst of a block takes the slot of the next LBA by the model's own rule, slot = LBA modulo the ring size. The design instead takes a stream's ring slots in turn (see Capture in the Missouri-RPE specification). The bursts of one block go out in order, and a block starts only after the previous block's last W.
   * - capture B
     - A write response returns, in any order. The DRAM makes that burst's data visible. After the last B of a block the NVMe write is queued.
   * - NVMe write issue
     - The queued write of the next LBA enters the SSD's command pool. Writes leave in LBA order.
   * - SSD write fetch
     - The SSD reads the slot from DRAM and stores the data.
   * - SSD write completion
     - The slot is free for the next lap. The written end moves over every contiguous completed block.
   * - NVMe read issue
     - A read of the next requested LBA goes to the slot at the request pointer. The LBA must be below the written end, and the slot must be free and not busy. The slot becomes busy.
   * - SSD read data
     - The SSD writes the block into the slot.
   * - SSD read completion
     - Busy is cleared in any epoch. The slot is filled only if it is waiting for this read.
   * - read-ahead issue
     - The filled slot at the copy pointer is copied by one AXI read burst when the landed and outstanding blocks of the current epoch are fewer than the share.
   * - AXI read data
     - The oldest burst returns (one read ID, so in issue order). A burst of the current epoch lands in the on-chip buffer and frees its slot. A burst of another epoch is discarded.
   * - start playing
     - A silent stream starts once its share has landed, or once the recording has stopped and every block up to its end has landed.
   * - play
     - The oldest landed block is sent.
   * - seek
     - The epoch advances, every slot that is not free becomes free with its busy flag kept, landed blocks are dropped, and the stream goes silent at the target LBA. Both ring pointers restart at the request pointer's slot.
   * - no more seeks
     - Closes the seek budget at any point, so that a stall cannot be hidden behind a later seek.

The SSD holds a small pool of commands, reads and writes mixed, and each command steps through its data event and its completion on its own. Data and completion of different commands therefore interleave in every order.

Pipeline model
--------------

``slot_pipeline.m`` is cycle based. It holds one playback stream's slot table and the two-stage pipeline that reads it. In each cycle, stage 1 reads the table entries at the copy pointer and at the request pointer, together with the stream's epoch, into a stage register. In the next cycle stage 2 decides whether to issue a read-ahead burst and an NVMe read, and its table and pointer writes take effect at the end of that cycle. A table read in the same cycle as a decision therefore sees the entry from before the decision.

One rule firing is one clock cycle. Its inputs are at most one NVMe completion, the last beat of one read-ahead burst, one seek and one playback pair due. All writes of a cycle take effect at the same clock edge. The seek has priority on the state field of an entry, and the busy flag has its own write enable. SSD data reaches DRAM outside the engine's clock, as its own event. The model has no capture side, so every LBA has already been recorded.

Sizes
-----

The default sizes are the smallest at which requests collide. The wide runs add a slot or a pool entry to each side to look for cases that need more room.

.. list-table:: Model sizes
   :header-rows: 1
   :widths: 40 15 15 30

   * - Constant
     - Default
     - Wide run
     - Design
   * - ``CAPTURE_SLOTS``
     - 2
     - 3
     - 16
   * - ``BURSTS`` (AXI write bursts per block)
     - 2
     - 2
     - 8
   * - ``PLAYBACK_SLOTS`` or ``SLOTS``
     - 2
     - 3
     - 16
   * - ``POOL`` (SSD commands in flight)
     - 2
     - 3
     - set by the SSD
   * - ``SHARE`` (on-chip share in blocks)
     - 2
     - 2 (pipeline 3)
     - 1024 / P beats
   * - ``FIFO_DEPTH`` (read-ahead bursts in flight)
     - 4
     - 4 (pipeline 6)
     - 192
   * - ``BLOCKS`` (length of the recording)
     - 4 (pipeline 3)
     - 4
     - SSD region
   * - ``SEEKS``
     - 2
     - 2
     - unbounded
   * - ``EPOCHS`` (epoch values)
     - 2
     - 2
     - 2 to the epoch width

Checks
------

Each check is an assertion at the event where the fault first shows, so a counterexample ends where the damage is done and not many steps later at the playback port.

.. list-table:: Checks
   :header-rows: 1
   :widths: 15 50 35

   * - Kind
     - Check
     - Failure text
   * - Ownership
     - A capture W goes only to a slot with no NVMe write outstanding.
     - capture slot reused before its NVMe write completed
   * - Ownership
     - A capture slot is reused only after the written end has passed its block, so a per-slot completion mark is enough to build the written end.
     - capture slot reused before the written end passed its block
   * - Ownership
     - The NVMe write fetch finds every burst of its block written back (B returned) with the block's own data.
     - NVMe write fetched DRAM data other than its block
   * - Ownership
     - SSD read data of the current epoch goes into its own reading slot, and data of an old read only into a free slot.
     - read data for a slot that is not reading, old read data written into a slot that a newer read owns
   * - Ownership
     - A filled slot is never busy, and read-ahead never copies a busy slot.
     - filled slot is never busy (invariant), read-ahead from a busy slot
   * - Data
     - A playback read is issued only for an LBA whose NVMe write has completed, and the written end never passes an incomplete write.
     - playback read of an LBA whose write has not completed, written end never passes an incomplete write (invariant)
   * - Data
     - A read-ahead burst of the current epoch copies data of its own LBA read in the current epoch.
     - read-ahead copied data of another LBA or an old epoch
   * - Data and order
     - Each played block is the next LBA of the current epoch.
     - played block is not the next LBA of the current epoch
   * - Unexpected message
     - B, write fetch, write completion, read data, read completion and AXI read data each arrive only in the state that waits for them.
     - B response for a slot that is not filling, write completion for a slot that is not writing, read completion for a slot with no read outstanding, read-ahead data for a slot that is not copying, and others
   * - Pipeline
     - A decision issues only into an entry that is still free and not busy, or still filled.
     - NVMe read into a slot that is busy or in use, read-ahead burst from a slot that is not filled
   * - Deadlock
     - The message model uses rumur's deadlock detection (``stuck``). Only the idle state, with every command, burst and block drained and the recording played to its end, has a rule that does nothing. Both models also state the liveness property that every reachable state can still reach that idle state.
     - deadlock, liveness property violated

Cover properties make each run fail if it never reaches the colliding cases: capture completions out of order, reads and writes in the SSD pool together, a playback request waiting at the written end, an old read outstanding while the new epoch reads, old read data landing in a dropped slot, an old read-ahead burst outstanding after a seek, a seek while a decision sits in the stage register, and the recording played to its end after every seek.

Rules the models decided
------------------------

Modelling the ring rules forced the following decisions, which belong in the specification. The default runs hold to each of them, and each one marked with a counterexample fails without it.

#. The NVMe write of a block is queued only after the B responses of all its bursts (counterexample ``write_at_last_w``).
#. A capture slot is free at its NVMe write's completion and not before (``slot_free_at_write_issue``). Its completion mark stays in the slot table until the written end passes the block. The next lap never needs the slot earlier, so the written end needs no separate per-LBA table.
#. NVMe writes of one stream leave in LBA order, which the model assumes rather than checks. Their completions may return in any order.
#. A read completion fills a slot only if the slot is waiting for it, meaning busy and not yet freed by a seek (``old_completion_fills``). Comparing the epoch alone is not enough, because a narrow epoch repeats after a few seeks (``completion_epoch_only``). With the slot check, a completion for a waiting slot is always of the current epoch, which the model asserts, so NVMe reads need the epoch only as a cross-check.
#. A new NVMe read waits for a busy slot, and new reads fill the ring in order rather than skipping a busy slot (``read_ignores_busy``).
#. A seek frees every filled, reading and copying slot at once and keeps the busy flags. Both ring pointers restart at the request pointer's slot. Read-ahead bursts of the old epoch are discarded on arrival by their epoch tag.
#. A seek's epoch change waits while any read-ahead burst tagged with the epoch value it would enter is still outstanding (``seek_ignores_old_bursts``). With a 1-bit epoch, as in the models, that is any burst of the previous epoch, so a second seek of the same stream within one DRAM read latency (about 660 cycles) is held. Each extra epoch bit allows one more seek in that time before one is held.
#. A started or seeking stream stays silent until its share has landed, or until its recording has stopped and every block up to the end of the recording has landed (``no_end_of_recording_start``). Without the second condition a seek to less than one share before the end of a stopped recording never plays.
#. The slot-table pipeline has at most one decision per stream in flight. Stage 1 skips a stream whose decision is in stage 2 (``no_stall``). With two or more streams playing in turn the stall never happens, and a single stream still gets a decision every other cycle, which covers its 4-beat burst every four cycles.
#. Stage 2 drops a decision whose registered epoch differs from the stream's epoch, and any decision in a cycle in which a seek is accepted (``no_epoch_check``).
#. Slot-table fields have separate write enables. In a seek cycle the seek writes only the state field, so a completion's busy clear in the same cycle is kept (``seek_writes_whole_entry``).

Running the models
------------------

``make model`` builds and runs every model in ``build/murphi/``, one verifier at a time with four threads, and prints a summary table (``build/murphi/summary.txt``). It installs rumur with apt-get if the command is missing. The verifier C code is compiled with ``cc -O2 -mcx16``. The model runs must pass. The broken-rule runs must each end in their own counterexample, which is written to ``build/murphi/NAME.trace``, and they use one thread so that the search is breadth first and the trace is a shortest one. Each run can be repeated alone with ``make model-NAME``, for example ``make model-ring_messages-read_ignores_busy``, which also prints the trace. A broken-rule run is a build copy of the model in which sed sets the constant ``VARIANT``, and the wide runs set the size constants the same way.

The figures below come from ``make model`` on the 15-core development machine, shared with other jobs. Wall time is for the verifier alone.

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Run
     - States
     - Rules fired
     - Wall time (s)
     - Result
   * - ``ring_messages``
     - 145,988
     - 667,312
     - 5.1
     - pass
   * - ``ring_messages_wide``
     - 585,014
     - 3,003,477
     - 32.9
     - pass
   * - ``slot_pipeline``
     - 6,150
     - 33,935
     - 0.2
     - pass
   * - ``slot_pipeline_wide``
     - 72,814
     - 590,387
     - 7.7
     - pass
   * - ``ring_messages-old_completion_fills``
     - 3,578
     - 11,797
     - 0.04
     - counterexample, 15 steps
   * - ``ring_messages-read_ignores_busy``
     - 3,292
     - 11,281
     - 0.03
     - counterexample, 15 steps
   * - ``ring_messages-write_at_last_w``
     - 71
     - 128
     - 0.00
     - counterexample, 4 steps
   * - ``ring_messages-completion_epoch_only``
     - 3,385
     - 11,372
     - 0.03
     - counterexample, 15 steps
   * - ``ring_messages-seek_ignores_old_bursts``
     - 2,311
     - 7,758
     - 0.02
     - counterexample, 14 steps
   * - ``ring_messages-no_end_of_recording_start``
     - 113,381
     - 513,548
     - 1.4
     - deadlock, 35 steps
   * - ``ring_messages-slot_free_at_write_issue``
     - 403
     - 1,257
     - 0.01
     - counterexample, 8 steps
   * - ``slot_pipeline-no_stall``
     - 45
     - 111
     - 0.00
     - counterexample, 3 cycles
   * - ``slot_pipeline-no_epoch_check``
     - 720
     - 2,417
     - 0.01
     - counterexample, 7 steps
   * - ``slot_pipeline-seek_writes_whole_entry``
     - 8,068
     - 41,243
     - 0.7
     - liveness violated, 12 steps

The whole target takes about 90 s including compilation. The liveness check is the largest part of each checked run, and the small message model takes 0.4 s without it. ``make model-ring_messages_large`` runs a larger message model that is not part of ``make model``. It has three slots on each side, a three-deep SSD pool, six blocks, a share of three blocks and three seeks, and it leaves out the liveness property, whose cost grows much faster than the state count (on a 2.9-million-state configuration it raised the run time from 16 s to 209 s). It passed with 27,468,636 states and 175,324,350 rules fired in 177 s.

Counterexamples as directed tests
---------------------------------

Each counterexample below is a directed test for the testbench. The model traces use two-slot rings and often seek back to the same LBA, because the model tells epochs apart by its seek count. On the bench the seek targets should be different extents, so that old data is visible in the played data, and the ring of 16 slots must wrap where the model's ring of two wraps at once.

**write_at_last_w** (4 steps). Capture block 0 sends both W bursts, the NVMe write is issued before any B returns, and the SSD fetches the slot while the DRAM still holds the previous data. For the test, the DRAM model holds back the B of the last burst of one block for a long time and returns the old contents to any read of a burst whose B is still held. The NVMe write of that block must not be issued until the B arrives, and the SSD model compares every fetched block with the captured data.

**slot_free_at_write_issue** (8 steps). Capture fills blocks 0 and 1. Block 0's NVMe write is issued, and block 2 starts writing slot 0 before that write has completed. For the test, the SSD model holds the completion of one write while capture runs at full rate for more than a ring's worth of blocks. The packer must stall on that slot rather than overwrite it, and the SSD model checks the fetched data.

**old_completion_fills** (15 steps). The read of block 0 into slot 0 is issued and its data written, but its completion is held. The stream seeks, the new read goes to slot 1, and the stream seeks again, so the copy pointer comes back to slot 0. The held completion then fills slot 0, and read-ahead copies the old block. For the test, the SSD model holds one read's completion across a seek until the new position's reads have gone once round the ring and stopped at the held slot. The completion must clear busy and leave the slot empty, and the new read of that slot must follow. The played data must come from the new position only.

**completion_epoch_only** (15 steps). The same trace as ``old_completion_fills``, but with the rule that a completion of the current epoch value fills the slot. The two seeks bring the 1-bit epoch back to the held read's value, so its completion is taken as current. The test is the one above with as many seeks during the held completion as there are epoch values.

**read_ignores_busy** (15 steps). The read of block 0 into slot 0 is held before its data. After two seeks the request pointer is back at slot 0, a new read is issued into it while busy, and the held read's data then overwrites the slot. This is the case of an old read landing in a reused ring slot after a seek. For the test, the SSD model delays one read's data and completion past the moment the new position's requests wrap back to that slot. No read may be issued into the slot before the held completion, and the played data must match the new position.

**seek_ignores_old_bursts** (14 steps). Slot 0 is filled and one read-ahead burst for it is outstanding. Two seeks follow before its data returns, so the burst's 1-bit epoch equals the stream's again and it is accepted for a slot that is no longer copying. For the test, two seeks of the same stream are issued back to back while read-ahead bursts of the first position are in flight in the 640-cycle DRAM model. The second epoch change must wait until those bursts have landed, and no beat of the first position may reach the playback port.

**no_end_of_recording_start** (35 steps). Capture records blocks 0 to 3 and stops. The stream seeks to block 3, which is read, copied and landed, but its share of two blocks can never fill, and no event is left. For the test, the bench stops a capture stream and seeks a playback stream to less than one share before the end of the recording. The stream must play the remaining blocks.

**no_stall** (3 cycles). In cycle 0, stage 1 reads slot 0 as free and not busy. In cycle 1, stage 2 issues the NVMe read into slot 0, and stage 1 reads slot 0 again before that write takes effect. In cycle 2 a second read is issued into the same slot. For the test, one stream plays alone (P = 1) after a start and after a seek. The SSD model rejects a read into a DRAM ring slot that already has a read outstanding, and the DRAM model flags two read-ahead bursts for the same beats.

**no_epoch_check** (7 steps). After a first seek, slot 0 fills. In the cycle in which stage 1 reads slot 0 as filled, a second seek is accepted and frees the slot. In the next cycle stage 2 issues a read-ahead burst from the freed slot. For the test, a seek is accepted in each of the two cycles around a read-ahead decision of its stream, by sweeping the seek's start over a few cycles. No burst or read of the old position may issue after the seek, and the played data must come from the new position.

**seek_writes_whole_entry** (liveness, 12 steps). A completion of the current epoch arrives in the same cycle as a seek. The seek writes the whole entry with its old busy value, so the busy clear is lost and the slot stays busy with no read outstanding. The request pointer stops at that slot for good, and the stream never drains. For the test, a completion is lined up with the seek's acceptance cycle, sweeping over a few cycles, and the stream then plays long enough for the ring to wrap. The stream must keep playing.

What the models leave out
-------------------------

The models check the ordering and ownership rules, not throughput, and leave out the following.

* Other streams. Each stream's slots, pointers and epoch are its own, and other streams reach a stream only through the shared SSD pool and the shared read FIFO, which the models cover with every arrival order.
* Extents, the index and the index search. A seek target is any LBA of the recording, as if returned by the search.
* The block size. A capture block is two W bursts (eight in the design), and a read-ahead copy is one AXI burst (32 of four beats). With one read ID the last burst of a slot lands last, so the slot is freed at the same point.
* The time at which DRAM is read. The read-ahead data is taken from DRAM when it returns. The ownership checks keep the slot unchanged from fill to landing, so the time does not matter for a burst that is accepted.
* SSD data transfer in pieces. A command's data is one event. The SSD stores write data when it fetches it and completes later.
* Deadlines, pacing and the watermark arithmetic. Every event may fire whenever it is enabled, which includes every order the scheduler could produce. The share is two or three blocks.
* The capture side in the pipeline model, where every LBA is already recorded, and more than one stream in the pipeline, where the stall of rule 9 is the worst case.
* Wrap of the SSD region, where capture overwrites LBAs of an old lap that a playback stream might still read.
* Resets, the last short extent of a stopped capture, and error completions.
