const
  INSTANCES : 1;
  ENGINES : 2;
  -- the block has 64 slots, 32 tags and at most 32 open transfers
  TRANSFERS : 2;
  TAGS : 2;
  PIECES : 2;
  CHUNKS : 2;
  -- eight in the block
  OUTSTANDING : 2;
  BUFFER_DEPTH : 2;
  EVENT_DEPTH : 2;
  -- over the whole run, so that a stuck transfer cannot be rescued by a
  -- later rewind
  FAULTS : 1;
  BASE_CHANGES : 1;
  TLB_REPLACEMENT : false;

  -- false: completions are applied before count events
  EVENTS_BEFORE_COMPLETIONS : true;

  -- false: miss_busy falls when the miss is dropped
  MISS_HELD_UNTIL_RESPONSE : true;

  -- false: a base change in invalidate leaves the running invalidation to
  -- report its done pulse to an instance that is back in drain
  INVALIDATE_AWAITED : true;

  -- false: completion marks are cleared only by a rewind
  MARK_CLEARED_AT_RETIREMENT : true;

  -- false: the tag is free again when the retirement is picked, before its
  -- semaphore record has been read
  TAG_HELD_UNTIL_RECORD_READ : true;

  -- false: the drain counts a chunk as completed when its completion reaches
  -- the pins rather than when it is applied to the count word
  DRAIN_ON_APPLIED_COMPLETIONS : true;

type
  Inst : scalarset(INSTANCES);
  Engine : scalarset(ENGINES);
  Slot : 0..TRANSFERS-1;
  Pointer : 0..TRANSFERS;
  Tag : 0..TAGS-1;
  PieceIndex : 0..PIECES-1;
  PieceCount : 0..PIECES;
  ChunkIndex : 0..CHUNKS-1;
  ChunkCount : 1..CHUNKS;
  Segment : 0..PIECES*CHUNKS-1;
  Count : -PIECES*CHUNKS..PIECES*CHUNKS;
  Generation : 0..BASE_CHANGES;
  Side : enum {source, destination};
  Mode : enum {run, halt, drain, invalidate};
  Stage : enum {source_lookup, destination_lookup, translated};
  MissState : enum {free, pending, dropped};

  Chunk : record
    inst : Inst;
    slot : Slot;
    piece : PieceIndex;
    part : ChunkIndex;
    parts : ChunkCount;
    source_generation : Generation;
    destination_generation : Generation;
    stale : boolean;
  end;

  Chunker : record
    busy : boolean;
    chunk : Chunk;
    stage : Stage;
    waiting : boolean;
    buffer : array [0..BUFFER_DEPTH-1] of Chunk;
    buffered : 0..BUFFER_DEPTH;
  end;

  Miss : record
    state : MissState;
    inst : Inst;
    side : Side;
    generation : Generation;
  end;

  EnginePort : record
    offered : array [0..OUTSTANDING-1] of Chunk;
    offered_count : 0..OUTSTANDING;
    completions : array [0..OUTSTANDING-1] of Chunk;
    completion_count : 0..OUTSTANDING;
  end;

  Event : record
    inst : Inst;
    tag : Tag;
    chunks : 0..CHUNKS;
    first : boolean;
    last : boolean;
  end;

  TlbEntry : record
    valid : boolean;
    generation : Generation;
  end;

  Instance : record
    mode : Mode;
    written : Pointer;
    read : Pointer;
    retire : Pointer;
    pieces : array [Slot] of PieceCount;
    cursor_valid : boolean;
    cursor_slot : Slot;
    cursor_piece : PieceIndex;
    cursor_first : boolean;
    count : array [Tag] of Count;
    last : array [Tag] of boolean;
    mark : array [Tag] of boolean;
    records : array [Tag] of Slot;
    issued : 0..ENGINES*OUTSTANDING;
    generation : Generation;
    tlb : array [Side] of TlbEntry;
    invalidating : boolean;
    next_semaphore : Pointer;
    covered : array [Slot] of array [Segment] of boolean;
  end;

var
  faults : 0..FAULTS;
  base_changes : 0..BASE_CHANGES;
  instances : array [Inst] of Instance;
  chunkers : array [Engine] of Chunker;
  misses : array [Engine] of Miss;
  engines : array [Engine] of EnginePort;
  events : array [0..EVENT_DEPTH-1] of Event;
  event_count : 0..EVENT_DEPTH;
  reading_valid : boolean;
  reading_inst : Inst;
  reading_tag : Tag;
  reading_slot : Slot;

function tag_of(slot : Slot) : Tag;
begin
  return slot % TAGS;
end;

function tag_open(i : Inst; t : Tag) : boolean;
begin
  return exists s : Slot do
    s >= instances[i].retire & s < instances[i].read & tag_of(s) = t
  endexists;
end;

function miss_busy(e : Engine) : boolean;
begin
  return misses[e].state = pending
    | (misses[e].state = dropped & MISS_HELD_UNTIL_RESPONSE);
end;

function events_of(i : Inst) : boolean;
begin
  return exists k : 0..EVENT_DEPTH-1 do
    k < event_count & events[k].inst = i
  endexists;
end;

function recording(i : Inst) : 0..1;
begin
  if TAG_HELD_UNTIL_RECORD_READ & reading_valid & reading_inst = i then
    return 1;
  endif;
  return 0;
end;

function in_flight(c : Chunk; i : Inst; s : Slot) : boolean;
begin
  return c.inst = i & c.slot = s & !c.stale;
end;

function chunks_in_flight(i : Inst; s : Slot) : boolean;
begin
  return exists e : Engine do
    (chunkers[e].busy & chunkers[e].chunk.inst = i & chunkers[e].chunk.slot = s)
    | (exists k : 0..BUFFER_DEPTH-1 do
         k < chunkers[e].buffered & in_flight(chunkers[e].buffer[k], i, s)
       endexists)
    | (exists k : 0..OUTSTANDING-1 do
         k < engines[e].offered_count & in_flight(engines[e].offered[k], i, s)
       endexists)
    | (exists k : 0..OUTSTANDING-1 do
         k < engines[e].completion_count & in_flight(engines[e].completions[k], i, s)
       endexists)
  endexists;
end;

function outstanding(e : Engine) : 0..2*OUTSTANDING;
begin
  return engines[e].offered_count + engines[e].completion_count;
end;

function all_retired() : boolean;
begin
  return forall i : Inst do
    instances[i].next_semaphore = TRANSFERS
  endforall;
end;

procedure push_event(i : Inst; t : Tag; chunks : 0..CHUNKS; first : boolean; last : boolean);
begin
  assert event_count < EVENT_DEPTH "count event queue overflow";
  events[event_count].inst := i;
  events[event_count].tag := t;
  events[event_count].chunks := chunks;
  events[event_count].first := first;
  events[event_count].last := last;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for k : 0..EVENT_DEPTH-1 do
    if k + 1 < event_count then
      events[k] := events[k + 1];
    endif;
  endfor;
  event_count := event_count - 1;
  undefine events[event_count];
end;

procedure new_chunk(e : Engine; part : ChunkIndex);
begin
  chunkers[e].chunk.part := part;
  undefine chunkers[e].chunk.source_generation;
  undefine chunkers[e].chunk.destination_generation;
  chunkers[e].stage := source_lookup;
  chunkers[e].waiting := false;
end;

procedure free_chunker(e : Engine);
begin
  chunkers[e].busy := false;
  undefine chunkers[e].chunk;
  undefine chunkers[e].stage;
  chunkers[e].waiting := false;
end;

procedure free_miss(e : Engine);
begin
  misses[e].state := free;
  undefine misses[e].inst;
  undefine misses[e].side;
  undefine misses[e].generation;
end;

procedure request_miss(e : Engine; side : Side);
begin
  assert misses[e].state = free "second MMU request with one miss_id";
  misses[e].state := pending;
  misses[e].inst := chunkers[e].chunk.inst;
  misses[e].side := side;
  misses[e].generation := instances[chunkers[e].chunk.inst].generation;
  chunkers[e].waiting := true;
end;

procedure push_chunk(e : Engine);
begin
  chunkers[e].buffer[chunkers[e].buffered] := chunkers[e].chunk;
  chunkers[e].buffered := chunkers[e].buffered + 1;
  if chunkers[e].chunk.part + 1 < chunkers[e].chunk.parts then
    new_chunk(e, chunkers[e].chunk.part + 1);
  else
    free_chunker(e);
  endif;
end;

procedure mark_if_complete(i : Inst; t : Tag);
begin
  if instances[i].last[t] & instances[i].count[t] = 0 then
    instances[i].mark[t] := true;
  endif;
end;

-- stop an instance: drop what has not reached a port register
procedure stop(i : Inst);
var
  kept : 0..BUFFER_DEPTH;
begin
  for e : Engine do
    if chunkers[e].busy & chunkers[e].chunk.inst = i then
      free_chunker(e);
    endif;

    -- buffer entries removed where they stand
    kept := 0;
    for k : 0..BUFFER_DEPTH-1 do
      if k < chunkers[e].buffered then
        if chunkers[e].buffer[k].inst != i then
          chunkers[e].buffer[kept] := chunkers[e].buffer[k];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for k : 0..BUFFER_DEPTH-1 do
      if k >= kept then
        undefine chunkers[e].buffer[k];
      endif;
    endfor;
    chunkers[e].buffered := kept;

    -- chunks at the port and beyond stay and complete during the drain
    for k : 0..OUTSTANDING-1 do
      if k < engines[e].offered_count & engines[e].offered[k].inst = i then
        engines[e].offered[k].stale := true;
      endif;
      if k < engines[e].completion_count & engines[e].completions[k].inst = i then
        engines[e].completions[k].stale := true;
      endif;
    endfor;

    if misses[e].state = pending & misses[e].inst = i then
      misses[e].state := dropped;
    endif;
  endfor;
end;

procedure rewind(i : Inst);
begin
  alias instance : instances[i] do
    instance.read := instance.retire;
    instance.cursor_valid := false;
    undefine instance.cursor_slot;
    undefine instance.cursor_piece;
    undefine instance.cursor_first;
    for t : Tag do
      instance.mark[t] := false;
    endfor;
    instance.mode := run;

    -- a count word is read again only after a first flag has restarted it
    for t : Tag do
      undefine instance.count[t];
      undefine instance.last[t];
    endfor;

    -- bytes are checked from the last rewind on
    for s : Slot do
      if s >= instance.retire then
        for g : Segment do
          instance.covered[s][g] := false;
        endfor;
      endif;
    endfor;
  endalias;
end;

ruleset first_length : PieceCount; second_length : PieceCount do
startstate
begin
  for i : Inst do
    alias instance : instances[i] do
      instance.mode := run;
      instance.written := TRANSFERS;
      instance.read := 0;
      instance.retire := 0;
      for s : Slot do
        if s % 2 = 0 then
          instance.pieces[s] := first_length;
        else
          instance.pieces[s] := second_length;
        endif;
      endfor;
      instance.cursor_valid := false;
      undefine instance.cursor_slot;
      undefine instance.cursor_piece;
      undefine instance.cursor_first;

      -- count words and semaphore records are in SRAM and not reset
      undefine instance.count;
      undefine instance.last;
      undefine instance.records;
      for t : Tag do
        instance.mark[t] := false;
      endfor;

      instance.issued := 0;
      instance.generation := 0;
      for side : Side do
        instance.tlb[side].valid := false;
        undefine instance.tlb[side].generation;
      endfor;
      instance.invalidating := false;
      instance.next_semaphore := 0;
      for s : Slot do
        for g : Segment do
          instance.covered[s][g] := false;
        endfor;
      endfor;
    endalias;
  endfor;

  for e : Engine do
    free_chunker(e);
    undefine chunkers[e].buffer;
    chunkers[e].buffered := 0;
    free_miss(e);
    undefine engines[e].offered;
    engines[e].offered_count := 0;
    undefine engines[e].completions;
    engines[e].completion_count := 0;
  endfor;

  undefine events;
  event_count := 0;
  reading_valid := false;
  undefine reading_inst;
  undefine reading_tag;
  undefine reading_slot;
  faults := 0;
  base_changes := 0;
end;
endruleset;

-- host

ruleset i : Inst do
  rule "clear packet"
    instances[i].mode = halt
  ==>
  begin
    instances[i].mode := drain;
  end;

  -- a halted instance keeps its halt: its clear leads through drain and
  -- invalidate, which is all that the flush would do
  rule "base change"
    base_changes < BASE_CHANGES
  ==>
  begin
    alias instance : instances[i] do
      base_changes := base_changes + 1;
      instance.generation := instance.generation + 1;
      switch instance.mode
        case run:
          instance.mode := drain;
          stop(i);
        case drain:
          instance.mode := drain;
        case invalidate:
          instance.mode := drain;
        case halt:
          instance.mode := halt;
      endswitch;
    endalias;
  end;
endruleset;

-- descriptor queue and cursor

ruleset i : Inst do
  rule "open transfer"
    instances[i].mode = run
    & !instances[i].cursor_valid
    & instances[i].read < instances[i].written
    & instances[i].read - instances[i].retire + recording(i) < TAGS
    & (instances[i].pieces[instances[i].read] > 0 | event_count < EVENT_DEPTH)
  ==>
  var
    slot : Slot;
  begin
    alias instance : instances[i] do
      slot := instance.read;
      instance.records[tag_of(slot)] := slot;
      -- zero length: one event with no chunks and both flags
      if instance.pieces[slot] = 0 then
        push_event(i, tag_of(slot), 0, true, true);
      else
        instance.cursor_valid := true;
        instance.cursor_slot := slot;
        instance.cursor_piece := 0;
        instance.cursor_first := true;
      endif;
      instance.read := instance.read + 1;
    endalias;
  end;
endruleset;

ruleset e : Engine; i : Inst; parts : ChunkCount do
  rule "grant piece"
    !chunkers[e].busy
    & instances[i].mode = run
    & instances[i].cursor_valid
    & event_count < EVENT_DEPTH
  ==>
  var
    last : boolean;
  begin
    alias instance : instances[i] do
      last := instance.cursor_piece + 1 = instance.pieces[instance.cursor_slot];
      push_event(i, tag_of(instance.cursor_slot), parts, instance.cursor_first, last);

      chunkers[e].busy := true;
      chunkers[e].chunk.inst := i;
      chunkers[e].chunk.slot := instance.cursor_slot;
      chunkers[e].chunk.piece := instance.cursor_piece;
      chunkers[e].chunk.parts := parts;
      chunkers[e].chunk.stale := false;
      new_chunk(e, 0);

      if last then
        instance.cursor_valid := false;
        undefine instance.cursor_slot;
        undefine instance.cursor_piece;
        undefine instance.cursor_first;
      else
        instance.cursor_piece := instance.cursor_piece + 1;
        instance.cursor_first := false;
      endif;
    endalias;
  end;
endruleset;

-- chunker

ruleset e : Engine do
  -- lookups that hit are taken in one step, and a miss ends the step
  rule "lookup"
    chunkers[e].busy
    & chunkers[e].stage != translated
    & !chunkers[e].waiting
    & !miss_busy(e)
    & !(exists i : Inst do instances[i].invalidating endexists)
  ==>
  begin
    alias chunk : chunkers[e].chunk do
    alias instance : instances[chunk.inst] do
      assert instance.mode = run "lookup for a stopped instance";
      if chunkers[e].stage = source_lookup then
        if instance.tlb[source].valid then
          chunk.source_generation := instance.tlb[source].generation;
          chunkers[e].stage := destination_lookup;
        else
          request_miss(e, source);
        endif;
      endif;

      if chunkers[e].stage = destination_lookup & !chunkers[e].waiting then
        if instance.tlb[destination].valid then
          chunk.destination_generation := instance.tlb[destination].generation;
          chunkers[e].stage := translated;
        else
          request_miss(e, destination);
        endif;
      endif;

      if chunkers[e].stage = translated & chunkers[e].buffered < BUFFER_DEPTH then
        push_chunk(e);
      endif;
    endalias;
    endalias;
  end;

  rule "chunk to buffer"
    chunkers[e].busy
    & chunkers[e].stage = translated
    & chunkers[e].buffered < BUFFER_DEPTH
  ==>
  begin
    push_chunk(e);
  end;

  rule "chunk to port register"
    chunkers[e].buffered > 0
    & outstanding(e) < OUTSTANDING
  ==>
  var
    c : Chunk;
  begin
    c := chunkers[e].buffer[0];
    for k : 0..BUFFER_DEPTH-1 do
      if k + 1 < chunkers[e].buffered then
        chunkers[e].buffer[k] := chunkers[e].buffer[k + 1];
      endif;
    endfor;
    chunkers[e].buffered := chunkers[e].buffered - 1;
    undefine chunkers[e].buffer[chunkers[e].buffered];

    alias instance : instances[c.inst] do
      assert instance.mode = run & !c.stale "chunk of a stopped instance entered a port register";
      assert c.source_generation = instance.generation
        & c.destination_generation = instance.generation
        "chunk translated through an old page-table base";
      undefine c.source_generation;
      undefine c.destination_generation;
      engines[e].offered[engines[e].offered_count] := c;
      engines[e].offered_count := engines[e].offered_count + 1;
      instance.issued := instance.issued + 1;
    endalias;
  end;
endruleset;

-- engines

-- a chunk is taken and copied after any delay, and completions of one
-- engine return in any order
ruleset e : Engine; k : 0..OUTSTANDING-1 do
  rule "engine completes chunk"
    k < engines[e].offered_count
  ==>
  var
    c : Chunk;
  begin
    c := engines[e].offered[k];
    for m : 0..OUTSTANDING-1 do
      if m >= k & m + 1 < engines[e].offered_count then
        engines[e].offered[m] := engines[e].offered[m + 1];
      endif;
    endfor;
    engines[e].offered_count := engines[e].offered_count - 1;
    undefine engines[e].offered[engines[e].offered_count];

    alias instance : instances[c.inst] do
      if !DRAIN_ON_APPLIED_COMPLETIONS then
        instance.issued := instance.issued - 1;
      endif;
      if !c.stale then
        if c.parts = 1 then
          for part : ChunkIndex do
            instance.covered[c.slot][c.piece * CHUNKS + part] := true;
          endfor;
        else
          instance.covered[c.slot][c.piece * CHUNKS + c.part] := true;
        endif;
      endif;
    endalias;

    -- the completion carries the tag alone
    undefine c.piece;
    undefine c.part;
    undefine c.parts;
    assert engines[e].completion_count < OUTSTANDING "completion queue overflow";
    engines[e].completions[engines[e].completion_count] := c;
    engines[e].completion_count := engines[e].completion_count + 1;
  end;
endruleset;

-- MMU and TLB

ruleset e : Engine; fault : boolean do
  rule "MMU response"
    misses[e].state != free
    & (!fault | (misses[e].state = pending & faults < FAULTS))
  ==>
  var
    i : Inst;
    side : Side;
  begin
    i := misses[e].inst;
    side := misses[e].side;
    if misses[e].state = dropped then
      free_miss(e);
    elsif fault then
      assert instances[i].mode = run "fault raised for a stopped instance";
      faults := faults + 1;
      instances[i].mode := halt;
      free_miss(e);
      stop(i);
    else
      assert chunkers[e].busy & chunkers[e].waiting & chunkers[e].chunk.inst = i
        "refill for a chunker that is not waiting";
      if !instances[i].tlb[side].valid then
        instances[i].tlb[side].valid := true;
        instances[i].tlb[side].generation := misses[e].generation;
      endif;
      free_miss(e);
      chunkers[e].waiting := false;
    endif;
  end;
endruleset;

ruleset i : Inst; side : Side do
  rule "TLB way replaced"
    TLB_REPLACEMENT
    & instances[i].tlb[side].valid
  ==>
  begin
    instances[i].tlb[side].valid := false;
    undefine instances[i].tlb[side].generation;
  end;
endruleset;

ruleset i : Inst do
  rule "TLB invalidation done"
    instances[i].invalidating
  ==>
  begin
    for side : Side do
      instances[i].tlb[side].valid := false;
      undefine instances[i].tlb[side].generation;
    endfor;
    instances[i].invalidating := false;
    if instances[i].mode = invalidate then
      rewind(i);
    else
      assert INVALIDATE_AWAITED "invalidate done pulse outside invalidate";
    endif;
  end;
endruleset;

-- completion unit

ruleset e : Engine do
  rule "apply completion"
    engines[e].completion_count > 0
    & (!EVENTS_BEFORE_COMPLETIONS | event_count = 0)
  ==>
  var
    c : Chunk;
    t : Tag;
  begin
    c := engines[e].completions[0];
    for k : 0..OUTSTANDING-1 do
      if k + 1 < engines[e].completion_count then
        engines[e].completions[k] := engines[e].completions[k + 1];
      endif;
    endfor;
    engines[e].completion_count := engines[e].completion_count - 1;
    undefine engines[e].completions[engines[e].completion_count];

    t := tag_of(c.slot);
    alias instance : instances[c.inst] do
      assert instance.mode != invalidate "completion for an instance in invalidate";
      assert tag_open(c.inst, t) "completion for a transfer that is not open";
      instance.count[t] := instance.count[t] - 1;
      mark_if_complete(c.inst, t);
      if DRAIN_ON_APPLIED_COMPLETIONS then
        instance.issued := instance.issued - 1;
      endif;
    endalias;
  end;
endruleset;

rule "apply count event"
  event_count > 0
  & (EVENTS_BEFORE_COMPLETIONS
     | forall e : Engine do engines[e].completion_count = 0 endforall)
==>
var
  ev : Event;
begin
  ev := events[0];
  pop_event();
  alias instance : instances[ev.inst] do
    assert instance.mode != invalidate "count event for an instance in invalidate";
    assert tag_open(ev.inst, ev.tag) "count event for a transfer that is not open";
    if ev.first then
      instance.count[ev.tag] := ev.chunks;
      instance.last[ev.tag] := ev.last;
    else
      instance.count[ev.tag] := instance.count[ev.tag] + ev.chunks;
      instance.last[ev.tag] := instance.last[ev.tag] | ev.last;
    endif;
    mark_if_complete(ev.inst, ev.tag);
  endalias;
end;

ruleset i : Inst do
  rule "drain done"
    instances[i].mode = drain
    & instances[i].issued = 0
    & !events_of(i)
    & (!INVALIDATE_AWAITED | !instances[i].invalidating)
  ==>
  begin
    assert !instances[i].invalidating "invalidation requested while one runs";
    instances[i].mode := invalidate;
    instances[i].invalidating := true;
  end;

  rule "retire"
    instances[i].mode = run
    & instances[i].retire < instances[i].written
    & instances[i].mark[tag_of(instances[i].retire)]
    & !reading_valid
  ==>
  var
    slot : Slot;
    t : Tag;
  begin
    alias instance : instances[i] do
      slot := instance.retire;
      t := tag_of(slot);
      assert slot < instance.read "transfer retired before it opened";
      assert !chunks_in_flight(i, slot) "transfer retired with a chunk in flight";
      assert forall g : Segment do
        g >= instance.pieces[slot] * CHUNKS | instance.covered[slot][g]
      endforall "transfer retired before every byte was copied";

      reading_valid := true;
      reading_inst := i;
      reading_tag := t;
      reading_slot := slot;
      if MARK_CLEARED_AT_RETIREMENT then
        instance.mark[t] := false;
      endif;

      -- a count word is read again only after a first flag has restarted it
      undefine instance.count[t];
      undefine instance.last[t];
      instance.retire := instance.retire + 1;
    endalias;
  end;
endruleset;

rule "read semaphore record"
  reading_valid
==>
begin
  alias instance : instances[reading_inst] do
    assert instance.records[reading_tag] = reading_slot "semaphore carries the record of another transfer";
    assert instance.next_semaphore = reading_slot "semaphore out of queue order";
    instance.next_semaphore := instance.next_semaphore + 1;
  endalias;
  reading_valid := false;
  undefine reading_inst;
  undefine reading_tag;
  undefine reading_slot;
end;

rule "all transfers retired"
  all_retired() & !reading_valid
==>
begin
end;

-- properties

liveness "every transfer retires"
  all_retired();

cover "count event waits behind a completion"
  event_count > 0
  & exists e : Engine do engines[e].completion_count > 0 endexists;

cover "drain waits for a chunk at a port"
  exists i : Inst do
    instances[i].mode = drain & instances[i].issued > 0
  endexists;

cover "rewound instance runs with a dropped miss outstanding"
  exists e : Engine do
    misses[e].state = dropped & instances[misses[e].inst].mode = run
  endexists;

cover "an instance retires while another is stopped"
  INSTANCES = 1
  | exists i : Inst do exists j : Inst do
      i != j & instances[i].mode != run & instances[j].next_semaphore = TRANSFERS
    endexists endexists;

cover "every transfer retired after a fault and a base change"
  faults = FAULTS & base_changes = BASE_CHANGES & all_retired();
