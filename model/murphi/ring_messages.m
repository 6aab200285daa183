-- Capture and playback ring ownership at the message level

const
  -- rule variants, selected by VARIANT
  AS_DESIGNED: 0;
  OLD_COMPLETION_FILLS: 1;
  READ_IGNORES_BUSY: 2;
  WRITE_AT_LAST_W: 3;
  COMPLETION_EPOCH_ONLY: 4;
  SEEK_IGNORES_OLD_BURSTS: 5;
  NO_END_OF_RECORDING_START: 6;
  SLOT_FREE_AT_WRITE_ISSUE: 7;
  VARIANT: 0;

  -- sizes
  CAPTURE_SLOTS: 2;
  BURSTS: 2;
  BLOCKS: 4;
  PLAYBACK_SLOTS: 2;
  SHARE: 2;
  POOL: 2;
  SEEKS: 2;
  EPOCHS: 2;
  FIFO_DEPTH: 4;

type
  Lba: 0..BLOCKS - 1;
  Position: 0..BLOCKS;
  Generation: 0..SEEKS;
  Epoch: 0..EPOCHS - 1;
  CaptureSlot: 0..CAPTURE_SLOTS - 1;
  PlaybackSlot: 0..PLAYBACK_SLOTS - 1;
  Burst: 0..BURSTS - 1;
  PoolEntry: scalarset(POOL);
  FifoIndex: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  ShareIndex: 0..SHARE - 1;
  ShareCount: 0..SHARE;

  BurstState: enum { BURST_IDLE, BURST_SENT, BURST_DONE };
  CaptureState: enum { CAPTURE_EMPTY, CAPTURE_FILL, CAPTURE_QUEUED, CAPTURE_WRITING, CAPTURE_DONE };
  PlaybackState: enum { PLAYBACK_FREE, PLAYBACK_READING, PLAYBACK_FILLED, PLAYBACK_COPYING };
  MediaState: enum { MEDIA_BLANK, MEDIA_STORED, MEDIA_DURABLE };
  CommandKind: enum { NVME_WRITE, NVME_READ };
  CommandPhase: enum { COMMAND_SENT, COMMAND_MOVED };

  -- Data is tagged with its LBA and, on the playback side, with the seek
  -- count of the read that brought it in. The design itself only sees that
  -- count modulo EPOCHS.
  Block: record
    lba: Lba;
    generation: Generation;
  end;

  CaptureEntry: record
    state: CaptureState;
    lba: Lba;
    burst: array [Burst] of BurstState;
    dram: array [Burst] of Lba;
  end;

  PlaybackEntry: record
    state: PlaybackState;
    busy: boolean;
    lba: Lba;
    dram: Block;
  end;

  Command: record
    valid: boolean;
    kind: CommandKind;
    phase: CommandPhase;
    lba: Lba;
    capture_slot: CaptureSlot;
    playback_slot: PlaybackSlot;
    generation: Generation;
  end;

  ReadBurst: record
    slot: PlaybackSlot;
    lba: Lba;
    generation: Generation;
  end;

var
  -- capture stream
  capture: array [CaptureSlot] of CaptureEntry;
  capture_next: Position;
  capture_issue: Position;
  written_end: Position;

  -- SSD
  media: array [Lba] of MediaState;
  pool: array [PoolEntry] of Command;

  -- playback stream
  playback: array [PlaybackSlot] of PlaybackEntry;
  generation: Generation;
  seeks_closed: boolean;
  request_lba: Position;
  request_slot: PlaybackSlot;
  copy_slot: PlaybackSlot;
  fifo: array [FifoIndex] of ReadBurst;
  fifo_count: FifoCount;
  landed: array [ShareIndex] of Block;
  landed_count: ShareCount;
  silent: boolean;
  play_lba: Position;

function EpochOf(g: Generation): Epoch;
begin
  return g % EPOCHS;
end;

function SlotOf(lba: Position): CaptureSlot;
begin
  return lba % CAPTURE_SLOTS;
end;

function AllSent(s: CaptureSlot): boolean;
begin
  for b: Burst do
    if capture[s].burst[b] = BURST_IDLE then
      return false;
    end;
  end;
  return true;
end;

function AllDone(s: CaptureSlot): boolean;
begin
  for b: Burst do
    if capture[s].burst[b] != BURST_DONE then
      return false;
    end;
  end;
  return true;
end;

-- W data of one block goes out before the next block starts
function PreviousBlockSent(): boolean;
var s: CaptureSlot;
begin
  if capture_next = 0 then
    return true;
  end;
  s := SlotOf(capture_next - 1);
  return capture[s].state != CAPTURE_FILL | AllSent(s);
end;

function VisibleBlock(s: CaptureSlot; lba: Lba): boolean;
begin
  for b: Burst do
    if isundefined(capture[s].burst[b]) | capture[s].burst[b] != BURST_DONE then
      return false;
    end;
    if isundefined(capture[s].dram[b]) | capture[s].dram[b] != lba then
      return false;
    end;
  end;
  return true;
end;

function WriteOutstanding(s: CaptureSlot): boolean;
begin
  return exists p: PoolEntry do
    pool[p].valid & pool[p].kind = NVME_WRITE & pool[p].capture_slot = s
  endexists;
end;

function CurrentBursts(): FifoCount;
var count: FifoCount;
begin
  count := 0;
  for i: FifoIndex do
    if i < fifo_count & fifo[i].generation = generation then
      count := count + 1;
    end;
  end;
  return count;
end;

function BurstsOfEpoch(e: Epoch): boolean;
begin
  return exists i: FifoIndex do
    i < fifo_count & EpochOf(fifo[i].generation) = e
  endexists;
end;

function CurrentWorkDone(): boolean;
begin
  return forall r: PlaybackSlot do
    playback[r].state = PLAYBACK_FREE
  endforall;
end;

function AllIdle(): boolean;
begin
  return capture_next = BLOCKS & written_end = BLOCKS
    & (forall p: PoolEntry do !pool[p].valid endforall)
    & fifo_count = 0 & landed_count = 0
    & request_lba = BLOCKS & play_lba = BLOCKS;
end;

procedure AdvanceWrittenEnd();
var s: CaptureSlot;
begin
  while written_end < capture_next & capture[SlotOf(written_end)].state = CAPTURE_DONE do
    s := SlotOf(written_end);
    assert capture[s].lba = written_end "completion mark of a capture slot overwritten";
    capture[s].state := CAPTURE_EMPTY;
    undefine capture[s].lba;
    written_end := written_end + 1;
  end;
end;

startstate
begin
  for s: CaptureSlot do
    capture[s].state := CAPTURE_EMPTY;
    undefine capture[s].lba;
    undefine capture[s].burst;
    undefine capture[s].dram;
  end;
  capture_next := 0;
  capture_issue := 0;
  written_end := 0;

  for l: Lba do
    media[l] := MEDIA_BLANK;
  end;
  for p: PoolEntry do
    undefine pool[p];
    pool[p].valid := false;
  end;

  for r: PlaybackSlot do
    playback[r].state := PLAYBACK_FREE;
    playback[r].busy := false;
    undefine playback[r].lba;
    undefine playback[r].dram;
  end;
  generation := 0;
  seeks_closed := false;
  request_lba := 0;
  request_slot := 0;
  copy_slot := 0;
  undefine fifo;
  fifo_count := 0;
  undefine landed;
  landed_count := 0;
  silent := true;
  play_lba := 0;
end;

-- Capture

rule "capture first W"
  capture_next < BLOCKS & PreviousBlockSent()
  & (capture[SlotOf(capture_next)].state = CAPTURE_EMPTY
     | capture[SlotOf(capture_next)].state = CAPTURE_DONE
     | (VARIANT = SLOT_FREE_AT_WRITE_ISSUE & capture[SlotOf(capture_next)].state = CAPTURE_WRITING))
==>
var s: CaptureSlot;
begin
  s := SlotOf(capture_next);
  assert !WriteOutstanding(s) "capture slot reused before its NVMe write completed";
  assert capture[s].state = CAPTURE_EMPTY "capture slot reused before the written end passed its block";
  capture[s].state := CAPTURE_FILL;
  capture[s].lba := capture_next;
  for b: Burst do
    capture[s].burst[b] := BURST_IDLE;
  end;
  capture[s].burst[0] := BURST_SENT;
  if VARIANT = WRITE_AT_LAST_W & AllSent(s) then
    capture[s].state := CAPTURE_QUEUED;
  end;
  capture_next := capture_next + 1;
end;

ruleset b: Burst do
  rule "capture W"
    b > 0 & capture_next > 0
    & capture[SlotOf(capture_next - 1)].state = CAPTURE_FILL
    & capture[SlotOf(capture_next - 1)].burst[b - 1] != BURST_IDLE
    & capture[SlotOf(capture_next - 1)].burst[b] = BURST_IDLE
  ==>
  var s: CaptureSlot;
  begin
    s := SlotOf(capture_next - 1);
    assert !WriteOutstanding(s) "capture slot reused before its NVMe write completed";
    capture[s].burst[b] := BURST_SENT;
    if VARIANT = WRITE_AT_LAST_W & AllSent(s) then
      capture[s].state := CAPTURE_QUEUED;
    end;
  end;
end;

ruleset s: CaptureSlot; b: Burst do
  rule "capture B"
    capture[s].state != CAPTURE_EMPTY
    & !isundefined(capture[s].burst[b]) & capture[s].burst[b] = BURST_SENT
  ==>
  begin
    assert capture[s].state = CAPTURE_FILL | VARIANT = WRITE_AT_LAST_W "B response for a slot that is not filling";
    capture[s].burst[b] := BURST_DONE;
    capture[s].dram[b] := capture[s].lba;
    if capture[s].state = CAPTURE_FILL & AllDone(s) then
      capture[s].state := CAPTURE_QUEUED;
    end;
  end;
end;

-- NVMe writes leave in LBA order
ruleset p: PoolEntry do
  rule "NVMe write issue"
    !pool[p].valid & capture_issue < capture_next
    & capture[SlotOf(capture_issue)].state = CAPTURE_QUEUED
  ==>
  var s: CaptureSlot;
  begin
    s := SlotOf(capture_issue);
    assert capture[s].lba = capture_issue "write queue out of LBA order";
    pool[p].valid := true;
    pool[p].kind := NVME_WRITE;
    pool[p].phase := COMMAND_SENT;
    pool[p].lba := capture_issue;
    pool[p].capture_slot := s;
    capture[s].state := CAPTURE_WRITING;
    capture_issue := capture_issue + 1;
  end;

  rule "SSD write fetch"
    pool[p].valid & pool[p].kind = NVME_WRITE & pool[p].phase = COMMAND_SENT
  ==>
  var s: CaptureSlot;
  begin
    s := pool[p].capture_slot;
    assert VisibleBlock(s, pool[p].lba) "NVMe write fetched DRAM data other than its block";
    assert capture[s].state = CAPTURE_WRITING & capture[s].lba = pool[p].lba "write fetch for a slot that is not writing";
    media[pool[p].lba] := MEDIA_STORED;
    pool[p].phase := COMMAND_MOVED;
    undefine capture[s].burst;
  end;

  rule "SSD write completion"
    pool[p].valid & pool[p].kind = NVME_WRITE & pool[p].phase = COMMAND_MOVED
  ==>
  var s: CaptureSlot;
  begin
    s := pool[p].capture_slot;
    assert capture[s].state = CAPTURE_WRITING & capture[s].lba = pool[p].lba "write completion for a slot that is not writing";
    media[pool[p].lba] := MEDIA_DURABLE;
    capture[s].state := CAPTURE_DONE;
    undefine capture[s].dram;
    undefine pool[p];
    pool[p].valid := false;
    AdvanceWrittenEnd();
  end;
end;

-- Playback

ruleset p: PoolEntry do
  rule "NVMe read issue"
    !pool[p].valid & request_lba < BLOCKS & request_lba < written_end
    & playback[request_slot].state = PLAYBACK_FREE
    & (!playback[request_slot].busy | VARIANT = READ_IGNORES_BUSY)
  ==>
  var r: PlaybackSlot;
  begin
    r := request_slot;
    assert media[request_lba] = MEDIA_DURABLE "playback read of an LBA whose write has not completed";
    pool[p].valid := true;
    pool[p].kind := NVME_READ;
    pool[p].phase := COMMAND_SENT;
    pool[p].lba := request_lba;
    pool[p].playback_slot := r;
    pool[p].generation := generation;
    playback[r].state := PLAYBACK_READING;
    playback[r].busy := true;
    playback[r].lba := request_lba;
    undefine playback[r].dram;
    request_lba := request_lba + 1;
    request_slot := (request_slot + 1) % PLAYBACK_SLOTS;
  end;

  rule "SSD read data"
    pool[p].valid & pool[p].kind = NVME_READ & pool[p].phase = COMMAND_SENT
  ==>
  var r: PlaybackSlot;
  begin
    r := pool[p].playback_slot;
    assert playback[r].busy "read data for a slot with no read outstanding";
    if pool[p].generation = generation then
      assert playback[r].state = PLAYBACK_READING & playback[r].lba = pool[p].lba "read data for a slot that is not reading";
    else
      assert playback[r].state = PLAYBACK_FREE "old read data written into a slot that a newer read owns";
    end;
    playback[r].dram.lba := pool[p].lba;
    playback[r].dram.generation := pool[p].generation;
    pool[p].phase := COMMAND_MOVED;
  end;

  rule "SSD read completion"
    pool[p].valid & pool[p].kind = NVME_READ & pool[p].phase = COMMAND_MOVED
  ==>
  var r: PlaybackSlot;
  var fill: boolean;
  begin
    r := pool[p].playback_slot;
    assert playback[r].busy "read completion for a slot with no read outstanding";
    playback[r].busy := false;

    if VARIANT = OLD_COMPLETION_FILLS then
      fill := playback[r].state = PLAYBACK_READING | playback[r].state = PLAYBACK_FREE;
    elsif VARIANT = COMPLETION_EPOCH_ONLY then
      fill := EpochOf(pool[p].generation) = EpochOf(generation);
    else
      fill := playback[r].state = PLAYBACK_READING & EpochOf(pool[p].generation) = EpochOf(generation);
    end;

    if playback[r].state = PLAYBACK_READING then
      assert pool[p].generation = generation & playback[r].lba = pool[p].lba "completion of an old read for a slot that is reading";
    end;

    if fill then
      assert playback[r].state = PLAYBACK_READING | playback[r].state = PLAYBACK_FREE "completion fills a slot that holds data";
      playback[r].state := PLAYBACK_FILLED;
      playback[r].lba := pool[p].lba;
    elsif playback[r].state = PLAYBACK_FREE then
      undefine playback[r].dram;
    end;
    undefine pool[p];
    pool[p].valid := false;
  end;
end;

rule "read-ahead issue"
  playback[copy_slot].state = PLAYBACK_FILLED
  & landed_count + CurrentBursts() < SHARE & fifo_count < FIFO_DEPTH
==>
begin
  assert !playback[copy_slot].busy "read-ahead from a busy slot";
  fifo[fifo_count].slot := copy_slot;
  fifo[fifo_count].lba := playback[copy_slot].lba;
  fifo[fifo_count].generation := generation;
  fifo_count := fifo_count + 1;
  playback[copy_slot].state := PLAYBACK_COPYING;
  copy_slot := (copy_slot + 1) % PLAYBACK_SLOTS;
end;

-- one read ID, so bursts return in issue order
rule "AXI read data"
  fifo_count > 0
==>
var head: ReadBurst;
var r: PlaybackSlot;
begin
  head := fifo[0];
  for i: FifoIndex do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  if EpochOf(head.generation) = EpochOf(generation) then
    r := head.slot;
    assert playback[r].state = PLAYBACK_COPYING & playback[r].lba = head.lba "read-ahead data for a slot that is not copying";
    assert !isundefined(playback[r].dram.lba)
      & playback[r].dram.lba = head.lba & playback[r].dram.generation = generation "read-ahead copied data of another LBA or an old epoch";
    assert landed_count < SHARE "read-ahead data beyond the share";
    landed[landed_count] := playback[r].dram;
    landed_count := landed_count + 1;
    playback[r].state := PLAYBACK_FREE;
    undefine playback[r].lba;
    undefine playback[r].dram;
  end;
end;

-- A started or seeking stream waits for its full share, or for the end of
-- a stopped recording.
rule "start playing"
  silent
  & (landed_count = SHARE
     | (VARIANT != NO_END_OF_RECORDING_START
        & capture_next = BLOCKS & request_lba = BLOCKS & CurrentWorkDone()
        & CurrentBursts() = 0))
==>
begin
  silent := false;
end;

rule "play"
  !silent & landed_count > 0
==>
begin
  assert landed[0].lba = play_lba & landed[0].generation = generation "played block is not the next LBA of the current epoch";
  for i: ShareIndex do
    if i + 1 < landed_count then
      landed[i] := landed[i + 1];
    end;
  end;
  landed_count := landed_count - 1;
  undefine landed[landed_count];
  play_lba := play_lba + 1;
end;

ruleset target: Lba do
  rule "seek"
    !seeks_closed & generation < SEEKS
    & (VARIANT = SEEK_IGNORES_OLD_BURSTS | !BurstsOfEpoch(EpochOf(generation + 1)))
  ==>
  begin
    generation := generation + 1;
    for r: PlaybackSlot do
      if playback[r].state != PLAYBACK_FREE then
        playback[r].state := PLAYBACK_FREE;
        undefine playback[r].lba;
      end;
      if !playback[r].busy then
        undefine playback[r].dram;
      end;
    end;
    undefine landed;
    landed_count := 0;
    silent := true;
    request_lba := target;
    play_lba := target;
    copy_slot := request_slot;
  end;
end;

-- Seeks may stop at any point, so that a stall is not hidden by a later seek
rule "no more seeks"
  !seeks_closed
==>
begin
  seeks_closed := true;
end;

rule "idle"
  AllIdle()
==>
begin
end;

invariant "filled slot is never busy"
  forall r: PlaybackSlot do
    playback[r].state = PLAYBACK_FILLED -> !playback[r].busy
  endforall;

invariant "written end never passes an incomplete write"
  forall l: Lba do
    l < written_end -> media[l] = MEDIA_DURABLE
  endforall;

-- reachability of the colliding cases

cover "capture completions return out of order"
  exists s: CaptureSlot do capture[s].state = CAPTURE_DONE endexists;

cover "read and write share the SSD pool"
  exists p: PoolEntry do pool[p].valid & pool[p].kind = NVME_READ endexists
  & exists p: PoolEntry do pool[p].valid & pool[p].kind = NVME_WRITE endexists;

cover "playback request waits at the written end"
  request_lba = written_end & written_end < capture_next;

cover "old read outstanding while the new epoch reads"
  exists p: PoolEntry do pool[p].valid & pool[p].kind = NVME_READ & pool[p].generation < generation endexists
  & exists p: PoolEntry do pool[p].valid & pool[p].kind = NVME_READ & pool[p].generation = generation endexists;

cover "old read data lands in a dropped slot"
  exists r: PlaybackSlot do
    playback[r].state = PLAYBACK_FREE & playback[r].busy
    & !isundefined(playback[r].dram.generation) & playback[r].dram.generation < generation
  endexists;

cover "old read-ahead burst outstanding after a seek"
  exists i: FifoIndex do i < fifo_count & fifo[i].generation < generation endexists;

cover "recording played to its end after every seek"
  generation = SEEKS & play_lba = BLOCKS;

liveness "everything drains"
  AllIdle();
