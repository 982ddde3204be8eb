-- Context pipeline of the segment tracker

-- VARIANT 0 is the design. Each other value puts back one earlier or more
-- literal reading of a rule and must give a counterexample.
--   1  descriptor read at cycle 3 from the context as it stands then
--   2  a slot retires only when its placement is accepted
--   3  AHB context write goes straight to the SRAM
--   4  fence counts only segments past their check stage
--   5  error propagation runs past a younger context write
--   6  error propagation misses a slot in its check stage
--   7  context read returns its value at the check stage
--   8  completion issued when the last segment retires
--   9  slot leaves the match on retiring, before its write-back
--  10  untagged decision at cycle 5, read out in decision order
--  11  ring head and phase of a stream in error compared as well
--  12  slot taken with the head lane its last occupant left known
--  13  untagged check stage keeps the lane of the head it took as known
--  14  AHB context write stores head_lane_known as given
const
  VARIANT: 0;
  SLOTS: 2;
  HEADERS: 3;
  QUEUE: 2;
  CHECK_LIVENESS: true;

type
  Slot: scalarset(SLOTS);
  Stream: scalarset(2);
  Entry: 0..1;
  Seq: 0..HEADERS;
  Epoch: 0..1;
  Age: 1..9;
  Lane: scalarset(2);
  Kind: enum { UNTAGGED, TAGGED, CONTEXT_WRITE, CONTEXT_READ };

  Context: record
    head: Entry;
    phase: boolean;
    inError: boolean;
    laneKnown: boolean;
    headLane: Lane;
  end;

  Descriptor: record
    phase: boolean;
    lane: Lane;
  end;

  -- fetched is the SRAM data carried down the pipeline, context is the
  -- slot register that the check stage writes and later segments copy
  SlotState: record
    stream: Stream;
    kind: Kind;
    last: boolean;
    seq: Seq;
    age: Age;
    written: Context;
    hit: boolean;
    match: Slot;
    fetched: Context;
    context: Context;
    returned: Context;
    regionValid: boolean;
    regionEpoch: Epoch;
    poisoned: boolean;
    hintKnown: boolean;
    hintLane: Lane;
    checkPass: boolean;
    descIndex: Entry;
    expectPhase: boolean;
    descPhase: boolean;
    leaveKnown: boolean;
    leaveLane: Lane;
    pageValid: boolean;
    decided: boolean;
    final: boolean;
    pushed: boolean;
    retired: boolean;
  end;

  QueueEntry: record
    seq: Seq;
    stream: Stream;
    kind: Kind;
    drop: boolean;
    last: boolean;
    regionEpoch: Epoch;
  end;

var
  busy: array[Slot] of boolean;
  slots: array[Slot] of SlotState;
  sram: array[Stream] of Context;
  reference: array[Stream] of Context;
  -- descriptors found posted and not yet taken in arrival order
  ring: array[Stream] of array[Entry] of Descriptor;
  regionValid: boolean;
  pageValid: boolean;
  tableWrites: Epoch;
  fenceTarget: Seq;
  fenceDoneEpoch: Epoch;
  queue: array[0..QUEUE - 1] of QueueEntry;
  queueCount: 0..QUEUE;
  headers: Seq;
  doneCount: Seq;
  lastAccepted: Seq;
  anyAccepted: boolean;
  headerLastCycle: boolean;
  directWrites: 0..1;

-- Order helpers

function younger(a: Slot; b: Slot): boolean;
begin
  return slots[a].seq > slots[b].seq;
end;

function oldestUnretired(i: Slot): boolean;
begin
  return busy[i]
    & !slots[i].retired
    & forall j: Slot do
        (busy[j] & !slots[j].retired & j != i) -> slots[j].seq > slots[i].seq
      end;
end;

function advance(ctx: Context): Context;
var
  next: Context;
begin
  next := ctx;
  next.head := (ctx.head + 1) % 2;
  if next.head = 0 then
    next.phase := !ctx.phase;
  end;
  return next;
end;

procedure Forget(var ctx: Context);
begin
  ctx.laneKnown := false;
  undefine ctx.headLane;
end;

-- Descriptor ring

function expectedPhase(ctx: Context; e: Entry): boolean;
begin
  if e >= ctx.head then
    return ctx.phase;
  else
    return !ctx.phase;
  end;
end;

-- Software may post an entry again once the arrival-order head has left it
procedure Release(stream: Stream);
begin
  for e: Entry do
    if !isundefined(ring[stream][e].phase) then
      if ring[stream][e].phase != expectedPhase(reference[stream], e) then
        undefine ring[stream][e];
      end;
    end;
  end;
end;

-- An entry not yet found posted may hold anything, because software posts
-- at any time. Once found posted it keeps its lane until it is taken.
procedure ReadEntry(stream: Stream; e: Entry; expect: boolean; phaseBit: boolean;
                    laneBit: Lane; var phase: boolean; var lane: Lane);
begin
  if !isundefined(ring[stream][e].phase) then
    phase := ring[stream][e].phase;
    lane := ring[stream][e].lane;
  else
    phase := phaseBit;
    lane := laneBit;
    if phaseBit = expect then
      ring[stream][e].phase := phaseBit;
      ring[stream][e].lane := laneBit;
      Release(stream);
    end;
  end;
end;

-- Reference context, applied in arrival order

-- Head and phase of a stream in error depend on how far behind the failing
-- segment the next ones came, so they are compared only outside error
function same(a: Context; b: Context): boolean;
begin
  return a.inError = b.inError
    & (a.inError & VARIANT != 11 | a.head = b.head & a.phase = b.phase);
end;

procedure ApplyReference(i: Slot);
var
  ctx: Context;
  pass: boolean;
begin
  alias s: slots[i] do
    ctx := reference[s.stream];
    switch s.kind
    case UNTAGGED:
      pass := !ctx.inError & s.descPhase = ctx.phase;
      if !ctx.inError then
        assert s.descIndex = ctx.head "descriptor taken out of turn";
        if s.last then
          ctx := advance(ctx);
        end;
      end;
      if !pass then
        ctx.inError := true;
      end;
      assert s.final = pass "untagged decision differs from arrival order";
    case TAGGED:
      pass := s.regionValid & !ctx.inError & s.pageValid;
      if !pass then
        ctx.inError := true;
      end;
      assert s.final = pass "tagged decision differs from arrival order";
    case CONTEXT_WRITE:
      ctx := s.written;
      undefine ctx.laneKnown;
      undefine ctx.headLane;
      -- the write starts the ring afresh, so software may post every entry again
      undefine ring[s.stream];
    case CONTEXT_READ:
      assert same(s.returned, ctx) "context read returned a stale value";
    end;
    assert same(s.context, ctx) "slot context differs from arrival order";
    reference[s.stream] := ctx;
    Release(s.stream);
  end;
end;

-- Descriptor read at the head, and at the next head with L set. It is taken
-- as a step of its own at the end of cycle 6, after the final stages of that
-- cycle, so that the ring it sees has been released up to its own head.
-- Variants 1 and 10 read the phase alone, at the start of cycles 3 and 5.

function Reading(i: Slot): boolean;
var
  age: Age;
begin
  if VARIANT = 1 then
    age := 3;
  elsif VARIANT = 10 then
    age := 5;
  else
    age := 7;
  end;
  return busy[i] & slots[i].kind = UNTAGGED & slots[i].age = age
    & isundefined(slots[i].descPhase);
end;

function Waiting(): boolean;
begin
  return exists i: Slot do Reading(i) end;
end;

procedure ReadRing(i: Slot; phaseBit: boolean; laneBit: Lane; nextPhaseBit: boolean;
                   nextLaneBit: Lane);
var
  lane: Lane;
  next: Entry;
  nextExpect: boolean;
  nextPhase: boolean;
begin
  alias s: slots[i] do
    if VARIANT = 1 then
      if !s.hit then
        s.descIndex := s.fetched.head;
      elsif isundefined(slots[s.match].context.head) then
        s.descIndex := sram[s.stream].head;
      else
        s.descIndex := slots[s.match].context.head;
      end;
    end;
    if VARIANT = 1 | VARIANT = 10 | !s.checkPass then
      s.descPhase := phaseBit;
      s.leaveKnown := false;
    else
      ReadEntry(s.stream, s.descIndex, s.expectPhase, phaseBit, laneBit, s.descPhase, lane);
      assert !s.hintKnown | s.hintLane = lane "lane hint differs from the descriptor read";
      if s.last then
        next := (s.descIndex + 1) % 2;
        nextExpect := s.expectPhase != (next = 0);
        ReadEntry(s.stream, next, nextExpect, nextPhaseBit, nextLaneBit, nextPhase, lane);
        s.leaveKnown := nextPhase = nextExpect;
      else
        s.leaveKnown := s.descPhase = s.expectPhase;
      end;
      if s.leaveKnown then
        s.leaveLane := lane;
      end;
    end;
    if VARIANT != 1 & VARIANT != 10 then
      undefine s.hintKnown;
      undefine s.hintLane;
    end;
  end;
end;

-- Placement queue

procedure IssueCompletion(seq: Seq);
begin
  for k: 0..QUEUE - 1 do
    if k < queueCount then
      assert !(queue[k].seq <= seq & !queue[k].drop)
        "completion before every earlier placement was accepted";
    end;
  end;
end;

procedure Pop();
begin
  for k: 0..QUEUE - 2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[QUEUE - 1];
  queueCount := queueCount - 1;
  doneCount := doneCount + 1;
end;

procedure Push(i: Slot; drop: boolean);
begin
  alias entry: queue[queueCount] do
    entry.seq := slots[i].seq;
    entry.stream := slots[i].stream;
    entry.kind := slots[i].kind;
    entry.drop := drop;
    if slots[i].kind = UNTAGGED then
      entry.last := slots[i].last;
    end;
    if slots[i].kind = TAGGED & !drop then
      entry.regionEpoch := slots[i].regionEpoch;
    end;
  end;
  queueCount := queueCount + 1;
  slots[i].pushed := true;
end;

-- Retire a slot; it frees at once when a younger slot has matched its stream

procedure Retire(i: Slot; var oldBusy: array[Slot] of boolean;
                 var old: array[Slot] of SlotState);
begin
  slots[i].retired := true;
  if exists j: Slot do
       oldBusy[j] & j != i & old[j].stream = slots[i].stream & old[j].seq > slots[i].seq
     end then
    busy[i] := false;
  end;
end;

-- Final decision at cycle 8 and error propagation

procedure Decide(i: Slot);
var
  pass: boolean;
  broadcast: boolean;
  blocked: boolean;
begin
  alias s: slots[i] do
    switch s.kind
    case UNTAGGED:
      pass := s.descPhase = s.expectPhase;
    case TAGGED:
      pass := s.pageValid;
    else
      pass := true;
    end;
    broadcast := s.checkPass & !s.context.inError & !pass;
    s.final := s.checkPass & !s.context.inError & pass;
    s.decided := true;
    if s.kind = UNTAGGED & s.final then
      if s.leaveKnown then
        s.context.laneKnown := true;
        s.context.headLane := s.leaveLane;
      else
        Forget(s.context);
      end;
    end;
    if broadcast then
      s.context.inError := true;
    end;
    if s.kind = CONTEXT_READ & VARIANT != 7 then
      s.returned := s.context;
    end;
    ApplyReference(i);
    undefine s.regionValid;
    undefine s.checkPass;
    undefine s.descIndex;
    undefine s.expectPhase;
    undefine s.descPhase;
    undefine s.leaveKnown;
    undefine s.leaveLane;
    undefine s.hintKnown;
    undefine s.hintLane;
    undefine s.pageValid;
    undefine s.returned;
    undefine s.written;
    if s.kind != TAGGED | !s.final then
      undefine s.regionEpoch;
    end;

    if broadcast then
      for j: Slot do
        if busy[j] & slots[j].stream = s.stream & younger(j, i) then
          blocked := VARIANT != 5
            & exists k: Slot do
                busy[k] & slots[k].stream = s.stream & slots[k].kind = CONTEXT_WRITE
                & younger(k, i) & !younger(k, j)
              end;
          if !blocked then
            if slots[j].age > 5 then
              slots[j].context.inError := true;
            elsif slots[j].age = 5 & VARIANT != 6 then
              slots[j].poisoned := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Check stage at cycle 5

procedure Check(i: Slot; var old: array[Slot] of SlotState);
var
  ctx: Context;
  clean: boolean;
begin
  alias s: slots[i] do
    if s.hit then
      ctx := old[s.match].context;
    else
      ctx := s.fetched;
    end;
    clean := !ctx.inError;
    if s.poisoned then
      ctx.inError := true;
    end;
    switch s.kind
    case UNTAGGED:
      s.checkPass := !ctx.inError;
      if VARIANT != 1 then
        s.descIndex := ctx.head;
      end;
      s.expectPhase := ctx.phase;
      if s.checkPass & s.last then
        ctx := advance(ctx);
      end;

      -- The head moves here, but its lane comes only with the descriptor
      -- read. The bit is cleared on the segment's own check result, so a
      -- broadcast in the same cycle does not keep it.
      if clean & VARIANT != 13 then
        Forget(ctx);
      end;
    case TAGGED:
      s.checkPass := !ctx.inError & s.regionValid;
      if !ctx.inError & !s.regionValid then
        ctx.inError := true;
      end;
    case CONTEXT_WRITE:
      ctx := s.written;
      s.checkPass := true;
    case CONTEXT_READ:
      s.checkPass := true;
      if VARIANT = 7 then
        s.returned := ctx;
      end;
    end;
    s.context := ctx;
    undefine s.hit;
    undefine s.match;
    undefine s.fetched;
    undefine s.poisoned;
  end;
end;

-- One core cycle

procedure Cycle(accept: boolean; var newSlot: Slot; stream: Stream; kind: Kind;
                last: boolean; written: Entry; writtenLane: Lane; ready: boolean);
var
  old: array[Slot] of SlotState;
  oldBusy: array[Slot] of boolean;
  bankRead: boolean;
  done: boolean;
  waited: boolean;
  held: boolean;
  completes: boolean;
  ctx: Context;
begin
  old := slots;
  oldBusy := busy;
  bankRead := false;

  -- placement port
  if queueCount > 0 then
    if queue[0].drop then
      if queue[0].kind = UNTAGGED & queue[0].last | queue[0].kind = TAGGED then
        IssueCompletion(queue[0].seq);
      end;
      Pop();
    elsif ready then
      assert !anyAccepted | queue[0].seq > lastAccepted "placement out of order";
      if queue[0].kind = TAGGED then
        assert fenceDoneEpoch <= queue[0].regionEpoch
          "placement write after its region invalidation was fenced";
      end;
      lastAccepted := queue[0].seq;
      anyAccepted := true;
      if VARIANT = 2 then
        for i: Slot do
          if busy[i] & slots[i].seq = lastAccepted then
            Retire(i, oldBusy, old);
          end;
        end;
      end;
      completes := queue[0].kind = UNTAGGED & queue[0].last & VARIANT != 8;
      Pop();
      if completes then
        IssueCompletion(lastAccepted);
      end;
    end;
  end;

  -- final decision at cycle 8
  for i: Slot do
    if oldBusy[i] & old[i].age = 8 then
      if !(VARIANT = 10 & old[i].kind = UNTAGGED) then
        Decide(i);
      end;
    end;
  end;

  -- check stage at cycle 5
  for i: Slot do
    if oldBusy[i] & old[i].age = 5 then
      Check(i, old);
    end;
  end;

  -- table reads after the match
  for i: Slot do
    if oldBusy[i] then
      alias s: slots[i] do
        if s.age = 3 & s.kind = TAGGED then
          s.regionValid := regionValid;
          s.regionEpoch := tableWrites;
        end;
        if s.age = 2 & s.kind = UNTAGGED then
          if s.hit then
            ctx := old[s.match].context;
          else
            ctx := s.fetched;
          end;
          s.hintKnown := ctx.laneKnown;
          if ctx.laneKnown then
            s.hintLane := ctx.headLane;
          end;
        end;
        if s.age = 6 & s.kind = TAGGED then
          s.pageValid := pageValid;
        end;
      end;
    end;
  end;

  -- untagged decision without the delay to the tagged stage
  if VARIANT = 10 then
    for i: Slot do
      if oldBusy[i] & old[i].age = 5 & old[i].kind = UNTAGGED then
        Decide(i);
      end;
    end;
  end;

  -- stream match and context read at cycle 1
  for i: Slot do
    if oldBusy[i] & old[i].age = 1 then
      alias s: slots[i] do
        s.hit := false;
        for j: Slot do
          if oldBusy[j] & j != i & old[j].stream = s.stream
             & (VARIANT != 9 | !old[j].retired) then
            if !s.hit then
              s.hit := true;
              s.match := j;
            elsif old[j].seq > old[s.match].seq then
              s.match := j;
            end;
          end;
        end;
        if !s.hit then
          s.fetched := sram[s.stream];
          bankRead := true;
        end;
      end;
    end;
  end;

  -- staging read-out and retirement, one segment a cycle, in order
  done := false;
  for i: Slot do
    if !done & oldBusy[i] & old[i].decided & !old[i].retired & !old[i].pushed
       & (VARIANT = 10 | oldestUnretired(i)) & queueCount < QUEUE then
      done := true;
      if VARIANT = 2 & old[i].kind != CONTEXT_WRITE & old[i].kind != CONTEXT_READ then
        -- a dropped segment has no placement to wait for
        if old[i].final then
          Push(i, false);
        end;
      else
        Push(i, !old[i].final | old[i].kind = CONTEXT_WRITE | old[i].kind = CONTEXT_READ);
        Retire(i, oldBusy, old);
        if VARIANT = 8 & old[i].kind = UNTAGGED & old[i].last then
          IssueCompletion(old[i].seq);
        end;
      end;
    end;
  end;

  -- context write-back, oldest first, when no read holds the bank
  waited := false;
  for i: Slot do
    if busy[i] & oldBusy[i] & old[i].retired then
      held := exists j: Slot do
        busy[j] & oldBusy[j] & old[j].retired & old[j].seq < old[i].seq end;
      if !bankRead & !held & !waited then
        sram[slots[i].stream] := slots[i].context;
        busy[i] := false;
        waited := true;
      end;
    end;
  end;

  -- direct context write of the earlier plan
  if VARIANT = 3 & kind = CONTEXT_WRITE & !bankRead & directWrites = 0
     & forall i: Slot do (busy[i] & slots[i].stream = stream) -> slots[i].decided end then
    ctx.head := written;
    ctx.phase := true;
    ctx.inError := false;
    Forget(ctx);
    sram[stream] := ctx;
    reference[stream] := ctx;
    directWrites := 1;
  end;

  -- fence status
  if doneCount >= fenceTarget then
    fenceDoneEpoch := tableWrites;
    fenceTarget := 0;
  end;

  -- advance the pipeline
  for i: Slot do
    if busy[i] & oldBusy[i] & slots[i].age < 9 then
      slots[i].age := slots[i].age + 1;
    end;
  end;

  -- a free slot keeps only a context still owed to a match
  for i: Slot do
    if !busy[i] then
      if exists j: Slot do
           busy[j] & slots[j].age <= 5 & slots[j].hit & slots[j].match = i end then
        ctx := slots[i].context;
        undefine slots[i];
        slots[i].context := ctx;
      else
        ctx := slots[i].context;
        undefine slots[i];
        if VARIANT = 12 & !isundefined(ctx.laneKnown) then
          slots[i].context.laneKnown := ctx.laneKnown;
          if ctx.laneKnown then
            slots[i].context.headLane := ctx.headLane;
          end;
        end;
      end;
    end;
  end;

  -- accept a header, at most one every two cycles
  headerLastCycle := false;
  if accept then
    ctx := slots[newSlot].context;
    undefine slots[newSlot];
    slots[newSlot].context := ctx;
    if VARIANT != 12 | isundefined(ctx.laneKnown) then
      Forget(slots[newSlot].context);
    end;
    busy[newSlot] := true;
    alias s: slots[newSlot] do
      s.stream := stream;
      s.kind := kind;
      s.seq := headers;
      s.age := 1;
      s.poisoned := false;
      s.decided := false;
      s.pushed := false;
      s.retired := false;
      if kind = UNTAGGED then
        s.last := last;
      end;
      if kind = CONTEXT_WRITE then
        s.written.head := written;
        s.written.phase := true;
        s.written.inError := false;
        if VARIANT = 14 then
          s.written.laneKnown := true;
          s.written.headLane := writtenLane;
        else
          s.written.laneKnown := false;
        end;
      end;
    end;
    headers := headers + 1;
    headerLastCycle := true;
  end;
end;

-- Both streams open, rings empty, tables valid

startstate
begin
  for i: Slot do
    busy[i] := false;
  end;
  undefine slots;
  for s: Stream do
    sram[s].head := 0;
    sram[s].phase := true;
    sram[s].inError := false;
    sram[s].laneKnown := false;
    reference[s] := sram[s];
    undefine reference[s].laneKnown;
  end;
  undefine ring;
  regionValid := true;
  pageValid := true;
  tableWrites := 0;
  fenceTarget := 0;
  fenceDoneEpoch := 0;
  undefine queue;
  queueCount := 0;
  headers := 0;
  doneCount := 0;
  lastAccepted := 0;
  anyAccepted := false;
  headerLastCycle := false;
  directWrites := 0;
end;

-- Cycle without a new header

ruleset ready: boolean do
  rule "cycle"
    !Waiting()
  ==>
  var
    unused: Slot;
    stream: Stream;
    unusedLane: Lane;
  begin
    Cycle(false, unused, stream, UNTAGGED, false, 0, unusedLane, ready);
  end;
end;

-- Cycle that accepts the first beat of a segment

ruleset newSlot: Slot; stream: Stream; kind: Kind; last: boolean; ready: boolean do
  rule "segment"
    (kind = UNTAGGED | kind = TAGGED & !last)
    & !busy[newSlot] & headers < HEADERS & !headerLastCycle & !Waiting()
  ==>
  var
    chosen: Slot;
    unusedLane: Lane;
  begin
    chosen := newSlot;
    Cycle(true, chosen, stream, kind, last, 0, unusedLane, ready);
  end;
end;

-- Cycle that inserts an AHB context access in place of a segment

ruleset newSlot: Slot; stream: Stream; kind: Kind; writtenLane: Lane; ready: boolean do
  rule "context access"
    (kind = CONTEXT_WRITE | kind = CONTEXT_READ)
    & !busy[newSlot] & headers < HEADERS & !headerLastCycle & !Waiting()
    & !(VARIANT = 3 & kind = CONTEXT_READ)
  ==>
  var
    chosen: Slot;
  begin
    chosen := newSlot;
    Cycle(VARIANT != 3, chosen, stream, kind, false, 0, writtenLane, ready);
  end;
end;

-- Descriptor read with what it finds. A choice that the read does not use
-- is tied to another, so that the same step is not taken twice.

function Chosen(phaseBit: boolean; laneBit: Lane; nextPhaseBit: boolean; nextLaneBit: Lane): boolean;
var
  lanes: boolean;
  nexts: boolean;
begin
  lanes := false;
  nexts := false;
  for i: Slot do
    if Reading(i) & VARIANT != 1 & VARIANT != 10 then
      alias s: slots[i] do
        if s.checkPass then
          lanes := s.hintKnown | phaseBit = s.expectPhase;
          nexts := s.last;
        end;
      end;
    end;
  end;
  return (lanes | nexts | laneBit = nextLaneBit) & (nexts | !nextPhaseBit);
end;

ruleset phaseBit: boolean; laneBit: Lane; nextPhaseBit: boolean; nextLaneBit: Lane do
  rule "descriptor read"
    Waiting() & Chosen(phaseBit, laneBit, nextPhaseBit, nextLaneBit)
  ==>
  begin
    for i: Slot do
      if Reading(i) then
        ReadRing(i, phaseBit, laneBit, nextPhaseBit, nextLaneBit);
      end;
    end;
  end;
end;

-- AHB invalidation of the region entry or its page-list entry

ruleset page: boolean do
  rule "invalidate"
    tableWrites = 0 & !Waiting()
  ==>
  begin
    if page then
      pageValid := false;
    else
      regionValid := false;
    end;
    tableWrites := tableWrites + 1;
    if VARIANT = 4 then
      fenceTarget := doneCount;
      for i: Slot do
        if busy[i] & (slots[i].age > 5 | slots[i].pushed) & slots[i].seq + 1 > fenceTarget then
          fenceTarget := slots[i].seq + 1;
        end;
      end;
      for k: 0..QUEUE - 1 do
        if k < queueCount then
          if queue[k].seq + 1 > fenceTarget then
            fenceTarget := queue[k].seq + 1;
          end;
        end;
      end;
    else
      fenceTarget := doneCount;
      for i: Slot do
        if busy[i] & (slots[i].age > 3 | slots[i].pushed) & slots[i].seq + 1 > fenceTarget then
          fenceTarget := slots[i].seq + 1;
        end;
      end;
      for k: 0..QUEUE - 1 do
        if k < queueCount then
          if queue[k].seq + 1 > fenceTarget then
            fenceTarget := queue[k].seq + 1;
          end;
        end;
      end;
    end;
    if doneCount >= fenceTarget then
      fenceDoneEpoch := tableWrites;
      fenceTarget := 0;
    end;
  end;
end;

-- Properties

invariant "table state matches arrival order when idle"
  (forall i: Slot do !busy[i] end & queueCount = 0)
  -> forall s: Stream do same(sram[s], reference[s]) end;

-- The liveness proof is slow beyond two slots, so wider runs can skip it
liveness "every slot retires and every write drains"
  !CHECK_LIVENESS | forall i: Slot do !busy[i] end & queueCount = 0;

cover "slot reused while a younger segment still owes it its context"
  exists i: Slot do exists j: Slot do
    busy[i] & busy[j] & i != j & slots[j].age >= 2 & slots[j].age <= 5 & slots[j].hit & slots[j].match = i
    & slots[i].seq > slots[j].seq
  end end;

cover "write-back waiting behind a context read"
  exists i: Slot do busy[i] & slots[i].retired end
  & exists j: Slot do busy[j] & slots[j].age = 1 end;

cover "known lane hint taken from an older slot"
  exists i: Slot do
    busy[i] & slots[i].kind = UNTAGGED & slots[i].age >= 3 & slots[i].age <= 5
    & slots[i].hintKnown & slots[i].hit
  end;

cover "known lane hint taken from the context SRAM"
  exists i: Slot do
    busy[i] & slots[i].kind = UNTAGGED & slots[i].age >= 3 & slots[i].age <= 5
    & slots[i].hintKnown & !slots[i].hit
  end;

cover "context write in flight behind a failing segment of its stream"
  exists i: Slot do exists j: Slot do
    busy[i] & busy[j] & slots[i].stream = slots[j].stream & slots[j].kind = CONTEXT_WRITE
    & slots[i].seq < slots[j].seq & slots[i].decided & !slots[i].final
  end end;
