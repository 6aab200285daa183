-- Read-ahead slot table pipeline of one playback stream, cycle by cycle

const
  -- rule variants, selected by VARIANT
  AS_DESIGNED: 0;
  NO_STALL: 1;
  NO_EPOCH_CHECK: 2;
  SEEK_WRITES_WHOLE_ENTRY: 3;
  VARIANT: 0;

  -- sizes
  SLOTS: 2;
  BLOCKS: 3;
  POOL: 2;
  SHARE: 2;
  SEEKS: 2;
  EPOCHS: 2;
  FIFO_DEPTH: 4;

type
  Lba: 0..BLOCKS - 1;
  Position: 0..BLOCKS;
  Generation: 0..SEEKS;
  Epoch: 0..EPOCHS - 1;
  Slot: 0..SLOTS - 1;
  PoolEntry: scalarset(POOL);
  FifoIndex: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  ShareIndex: 0..SHARE - 1;
  ShareCount: 0..SHARE;

  SlotState: enum { SLOT_FREE, SLOT_READING, SLOT_FILLED, SLOT_COPYING };
  CommandPhase: enum { COMMAND_SENT, COMMAND_MOVED };

  Block: record
    lba: Lba;
    generation: Generation;
  end;

  TableEntry: record
    state: SlotState;
    busy: boolean;
    lba: Lba;
  end;

  -- stage register between the table read and the decision
  Stage: record
    valid: boolean;
    epoch: Epoch;
    copy_slot: Slot;
    copy_filled: boolean;
    copy_lba: Lba;
    request_slot: Slot;
    request_free: boolean;
    request_lba: Lba;
  end;

  Command: record
    valid: boolean;
    phase: CommandPhase;
    lba: Lba;
    slot: Slot;
    generation: Generation;
  end;

  ReadBurst: record
    slot: Slot;
    lba: Lba;
    generation: Generation;
  end;

var
  -- engine state
  table: array [Slot] of TableEntry;
  generation: Generation;
  request_lba: Position;
  request_slot: Slot;
  copy_slot: Slot;
  stage: Stage;
  fifo: array [FifoIndex] of ReadBurst;
  fifo_count: FifoCount;
  landed: array [ShareIndex] of Block;
  landed_count: ShareCount;
  silent: boolean;
  play_lba: Position;

  -- environment
  dram: array [Slot] of Block;
  pool: array [PoolEntry] of Command;
  seeks_closed: boolean;

function EpochOf(g: Generation): Epoch;
begin
  return g % EPOCHS;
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

function PoolFull(): boolean;
begin
  return forall p: PoolEntry do pool[p].valid endforall;
end;

function CurrentWorkDone(): boolean;
begin
  return forall r: Slot do table[r].state = SLOT_FREE endforall
    & !stage.valid;
end;

function AllIdle(): boolean;
begin
  return request_lba = BLOCKS & play_lba = BLOCKS & landed_count = 0
    & fifo_count = 0 & !stage.valid
    & (forall p: PoolEntry do !pool[p].valid endforall);
end;

procedure NewRead(lba: Lba; r: Slot);
var placed: boolean;
begin
  assert !table[r].busy & table[r].state = SLOT_FREE "NVMe read into a slot that is busy or in use";
  placed := false;
  for p: PoolEntry do
    if !placed & !pool[p].valid then
      pool[p].valid := true;
      pool[p].phase := COMMAND_SENT;
      pool[p].lba := lba;
      pool[p].slot := r;
      pool[p].generation := generation;
      placed := true;
    end;
  end;
  assert placed "NVMe read without a free command entry";
  table[r].state := SLOT_READING;
  table[r].busy := true;
  table[r].lba := lba;
end;

procedure NewBurst(r: Slot; lba: Lba);
begin
  assert table[r].state = SLOT_FILLED & table[r].lba = lba "read-ahead burst from a slot that is not filled";
  assert !table[r].busy "read-ahead burst from a busy slot";
  assert fifo_count < FIFO_DEPTH "read-ahead burst FIFO overflow";
  fifo[fifo_count].slot := r;
  fifo[fifo_count].lba := lba;
  fifo[fifo_count].generation := generation;
  fifo_count := fifo_count + 1;
  table[r].state := SLOT_COPYING;
end;

procedure Land();
var head: ReadBurst;
var r: Slot;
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
    assert table[r].state = SLOT_COPYING & table[r].lba = head.lba "read-ahead data for a slot that is not copying";
    assert !isundefined(dram[r].lba)
      & dram[r].lba = head.lba & dram[r].generation = generation "read-ahead copied data of another LBA or an old epoch";
    assert landed_count < SHARE "read-ahead data beyond the share";
    landed[landed_count] := dram[r];
    landed_count := landed_count + 1;
    table[r].state := SLOT_FREE;
    undefine table[r].lba;
    undefine dram[r];
  end;
end;

procedure Complete(p: PoolEntry);
var r: Slot;
begin
  r := pool[p].slot;
  assert table[r].busy "read completion for a slot with no read outstanding";
  table[r].busy := false;
  if table[r].state = SLOT_READING then
    assert pool[p].generation = generation & table[r].lba = pool[p].lba "completion of an old read for a slot that is reading";
    table[r].state := SLOT_FILLED;
  elsif table[r].state = SLOT_FREE then
    undefine dram[r];
  end;
  undefine pool[p];
  pool[p].valid := false;
end;

procedure Play();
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

startstate
begin
  for r: Slot do
    table[r].state := SLOT_FREE;
    table[r].busy := false;
    undefine table[r].lba;
  end;
  generation := 0;
  request_lba := 0;
  request_slot := 0;
  copy_slot := 0;
  undefine stage;
  stage.valid := false;
  undefine fifo;
  fifo_count := 0;
  undefine landed;
  landed_count := 0;
  silent := true;
  play_lba := 0;
  undefine dram;
  for p: PoolEntry do
    undefine pool[p];
    pool[p].valid := false;
  end;
  seeks_closed := false;
end;

-- SSD data reaches DRAM on its own, outside the engine's clock

ruleset p: PoolEntry do
  rule "SSD read data"
    pool[p].valid & pool[p].phase = COMMAND_SENT
  ==>
  var r: Slot;
  begin
    r := pool[p].slot;
    assert table[r].busy "read data for a slot with no read outstanding";
    if pool[p].generation = generation then
      assert table[r].state = SLOT_READING & table[r].lba = pool[p].lba "read data for a slot that is not reading";
    else
      assert table[r].state = SLOT_FREE "old read data written into a slot that a newer read owns";
    end;
    dram[r].lba := pool[p].lba;
    dram[r].generation := pool[p].generation;
    pool[p].phase := COMMAND_MOVED;
  end;
end;

-- One engine clock. The inputs are a completion, the last beat of a
-- read-ahead burst, a seek (target BLOCKS is none) and a pair due at the
-- playback port.

ruleset p: PoolEntry; complete: boolean; land: boolean; seek: Position; play: boolean do
  rule "clock"
    (!complete | (pool[p].valid & pool[p].phase = COMMAND_MOVED))
    & (!land | fifo_count > 0)
    & (seek = BLOCKS
       | (!seeks_closed & generation < SEEKS & !BurstsOfEpoch(EpochOf(generation + 1))))
    & (!play | (!silent & landed_count > 0))
  ==>
  var next_stage: Stage;
  var busy_before: array [Slot] of boolean;
  var stale: boolean;
  begin
    for r: Slot do
      busy_before[r] := table[r].busy;
    end;

    -- stage 1: table read
    undefine next_stage;
    next_stage.valid := false;
    if VARIANT = NO_STALL | !stage.valid then
      next_stage.epoch := EpochOf(generation);
      next_stage.copy_slot := copy_slot;
      next_stage.copy_filled := table[copy_slot].state = SLOT_FILLED;
      if next_stage.copy_filled then
        next_stage.copy_lba := table[copy_slot].lba;
      end;
      next_stage.request_slot := request_slot;
      next_stage.request_free := table[request_slot].state = SLOT_FREE
        & !table[request_slot].busy & request_lba < BLOCKS;
      if next_stage.request_free then
        next_stage.request_lba := request_lba;
      end;
      next_stage.valid := next_stage.copy_filled | next_stage.request_free;
      if !next_stage.valid then
        undefine next_stage;
        next_stage.valid := false;
      end;
    end;

    -- stage 2: decision and table write
    if stage.valid then
      stale := stage.epoch != EpochOf(generation) | seek != BLOCKS;
      if VARIANT = NO_EPOCH_CHECK then
        stale := false;
      end;
      if !stale then
        if stage.copy_filled & landed_count + CurrentBursts() < SHARE then
          NewBurst(stage.copy_slot, stage.copy_lba);
          copy_slot := (stage.copy_slot + 1) % SLOTS;
        end;
        if stage.request_free & !PoolFull() then
          NewRead(stage.request_lba, stage.request_slot);
          request_slot := (stage.request_slot + 1) % SLOTS;
          request_lba := stage.request_lba + 1;
        end;
      end;
    end;

    -- events
    if complete then
      Complete(p);
    end;
    if land then
      Land();
    end;
    if play then
      Play();
    end;

    if seek != BLOCKS then
      generation := generation + 1;
      for r: Slot do
        if table[r].state != SLOT_FREE then
          table[r].state := SLOT_FREE;
          undefine table[r].lba;
        end;
        if VARIANT = SEEK_WRITES_WHOLE_ENTRY then
          table[r].busy := busy_before[r];
        end;
        if !table[r].busy then
          undefine dram[r];
        end;
      end;
      undefine landed;
      landed_count := 0;
      silent := true;
      request_lba := seek;
      play_lba := seek;
      copy_slot := request_slot;
    end;

    stage := next_stage;

    -- a started or seeking stream waits for its full share, or for the
    -- end of the recording
    if silent
       & (landed_count = SHARE
          | (request_lba = BLOCKS & CurrentWorkDone() & CurrentBursts() = 0)) then
      silent := false;
    end;
  end;
end;

-- Seeks may stop at any point, so that a stall is not hidden by a later seek
rule "no more seeks"
  !seeks_closed
==>
begin
  seeks_closed := true;
end;

liveness "stream always drains"
  AllIdle();

invariant "filled slot is never busy"
  forall r: Slot do
    table[r].state = SLOT_FILLED -> !table[r].busy
  endforall;

-- reachability of the colliding cases

cover "seek while a decision is in the stage register"
  stage.valid & stage.epoch != EpochOf(generation);

cover "old read outstanding while the new epoch reads"
  exists p: PoolEntry do pool[p].valid & pool[p].generation < generation endexists
  & exists p: PoolEntry do pool[p].valid & pool[p].generation = generation endexists;

cover "old read-ahead burst outstanding after a seek"
  exists i: FifoIndex do i < fifo_count & fifo[i].generation < generation endexists;

cover "recording played to its end after every seek"
  generation = SEEKS & play_lba = BLOCKS;
