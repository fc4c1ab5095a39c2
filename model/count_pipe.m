const
  TAGS : 2;
  ENGINES : 2;
  PIECES : 2;
  CHUNKS : 2;
  -- transfers on each tag in turn
  ATTEMPTS : 2;
  EVENT_DEPTH : 2;

  -- completions that one queue holds; an engine keeps a completion back
  -- while its queue is full, as it may delay any completion
  QUEUE_DEPTH : 2;

  -- a chunk granted in cycle c can complete at the pins in cycle c + LATENCY
  -- and enter its completion queue at the end of that cycle
  LATENCY : 1;

  -- true: every word starts as a finished transfer or a stopped one with a
  -- dropped chunk leaves it, rather than undefined as after reset
  LEFTOVER_WORDS : false;

  -- false: completions are selected before count events
  EVENTS_BEFORE_COMPLETIONS : true;

  -- false: no bypass, the read takes what the macro returns
  BYPASS : true;

type
  Tag : 0..TAGS-1;
  TagChoice : 0..TAGS;
  EngineIndex : 0..ENGINES-1;
  SourceChoice : 0..ENGINES;
  Count : -TAGS*PIECES*CHUNKS..TAGS*PIECES*CHUNKS;
  ChunkTotal : 0..PIECES*CHUNKS;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueSize : 0..QUEUE_DEPTH;
  Age : 0..LATENCY-1;

  Word : record
    count : Count;
    last : boolean;
  end;

  Update : record
    completion : boolean;
    tag : Tag;
    chunks : 0..CHUNKS;
    first : boolean;
    last : boolean;
  end;

  CompletionQueue : record
    entries : array [QueueIndex] of Tag;
    size : QueueSize;
  end;

  -- the chunks that the grants of one tag have cut, as the environment sees
  -- them
  Transfer : record
    attempt : 0..ATTEMPTS;
    pieces : 0..PIECES;
    last_granted : boolean;
    draining : boolean;
    young : array [Age] of ChunkTotal;
    ready : ChunkTotal;
  end;

var
  words : array [Tag] of Word;
  complete : array [Tag] of boolean;
  queues : array [EngineIndex] of CompletionQueue;
  events : array [0..EVENT_DEPTH-1] of Update;
  event_size : 0..EVENT_DEPTH;
  update_valid : boolean;
  update : Update;
  read_word : Word;
  transfers : array [Tag] of Transfer;
  bypass_taken : boolean;

function pending(t : Tag) : boolean;
begin
  return (update_valid & update.tag = t)
    | (exists k : 0..EVENT_DEPTH-1 do k < event_size & events[k].tag = t endexists)
    | (exists e : EngineIndex do
         exists k : QueueIndex do k < queues[e].size & queues[e].entries[k] = t endexists
       endexists);
end;

function cut_chunks_open(t : Tag) : boolean;
begin
  return transfers[t].ready > 0
    | (exists a : Age do transfers[t].young[a] > 0 endexists);
end;

function completions_waiting() : boolean;
begin
  return exists e : EngineIndex do queues[e].size > 0 endexists;
end;

-- which queue the update of this cycle comes from, ENGINES for the count
-- event queue or for no update
function source_allowed(source : SourceChoice) : boolean;
begin
  if EVENTS_BEFORE_COMPLETIONS & event_size > 0 then
    return source = ENGINES;
  endif;
  if completions_waiting() then
    return source < ENGINES & queues[source].size > 0;
  endif;
  return source = ENGINES;
end;

function grant_allowed(t : TagChoice; chunks : 0..CHUNKS; last : boolean) : boolean;
begin
  if t = TAGS then
    return chunks = 0 & !last;
  endif;
  alias transfer : transfers[t] do
    if transfer.attempt = ATTEMPTS | transfer.draining | transfer.last_granted then
      return false;
    endif;
    if event_size = EVENT_DEPTH then
      return false;
    endif;

    -- a transfer's first piece waits until its tag is free of the last one
    if transfer.pieces = 0 & (pending(t) | complete[t]) then
      return false;
    endif;
    if chunks = 0 then
      return transfer.pieces = 0 & last;
    endif;
    return last | transfer.pieces + 1 < PIECES;
  endalias;
end;

function arrival_allowed(e : EngineIndex; t : TagChoice; other : TagChoice) : boolean;
var
  available : ChunkTotal;
begin
  if t = TAGS then
    return true;
  endif;
  if queues[e].size = QUEUE_DEPTH then
    return false;
  endif;
  available := transfers[t].ready + transfers[t].young[LATENCY-1];
  if t = other then
    return available >= 2;
  endif;
  return available >= 1;
end;

procedure push_completion(e : EngineIndex; t : TagChoice);
begin
  if t < TAGS then
    queues[e].entries[queues[e].size] := t;
    queues[e].size := queues[e].size + 1;
    transfers[t].ready := transfers[t].ready - 1;
  endif;
end;

ruleset leftover : 0..1 do
startstate
begin
  undefine words;
  if LEFTOVER_WORDS then
    for t : Tag do
      words[t].count := leftover;
      words[t].last := true;
    endfor;
  endif;
  for t : Tag do
    complete[t] := false;
    transfers[t].attempt := 0;
    transfers[t].pieces := 0;
    transfers[t].last_granted := false;
    transfers[t].draining := false;
    for a : Age do
      transfers[t].young[a] := 0;
    endfor;
    transfers[t].ready := 0;
  endfor;
  for e : EngineIndex do
    undefine queues[e].entries;
    queues[e].size := 0;
  endfor;
  undefine events;
  event_size := 0;
  update_valid := false;
  undefine update;
  undefine read_word;
  bypass_taken := false;
end;
endruleset;

-- One firing is one clock cycle. The update selected in a cycle has its
-- address sampled at the closing edge; in the next cycle its word is read
-- out, and the new word is written at the closing edge. When a read and a
-- write of one word meet at an edge, the macro returns the stored word.
ruleset arrival_first : TagChoice; arrival_second : TagChoice;
        grant_tag : TagChoice; grant_chunks : 0..CHUNKS; grant_last : boolean;
        source : SourceChoice do
  rule "clock"
    source_allowed(source)
    & grant_allowed(grant_tag, grant_chunks, grant_last)
    & arrival_allowed(0, arrival_first, arrival_second)
    & arrival_allowed(1, arrival_second, arrival_first)
  ==>
  var
    written_valid : boolean;
    written_tag : Tag;
    written : Word;
    selected_valid : boolean;
    selected : Update;
  begin
    -- second cycle of the update in flight: new word and completion mark
    written_valid := update_valid;
    if update_valid then
      written_tag := update.tag;
      if update.completion then
        written.count := read_word.count - 1;
        written.last := read_word.last;
      elsif update.first then
        written.count := update.chunks;
        written.last := update.last;
      else
        written.count := read_word.count + update.chunks;
        written.last := read_word.last | update.last;
      endif;

      if written.last & written.count = 0 then
        complete[written_tag] := true;
        if !transfers[written_tag].draining then
          assert transfers[written_tag].last_granted
            & !cut_chunks_open(written_tag)
            & !(exists k : 0..EVENT_DEPTH-1 do k < event_size & events[k].tag = written_tag endexists)
            & !(exists e : EngineIndex do
                  exists k : QueueIndex do
                    k < queues[e].size & queues[e].entries[k] = written_tag
                  endexists
                endexists)
            "count reached zero before every cut chunk completed";
        endif;
      endif;
    endif;

    -- first cycle of the next update: completions or count events by priority
    selected_valid := true;
    if source < ENGINES then
      selected.completion := true;
      selected.tag := queues[source].entries[0];
      undefine selected.chunks;
      undefine selected.first;
      undefine selected.last;
      for k : QueueIndex do
        if k + 1 < queues[source].size then
          queues[source].entries[k] := queues[source].entries[k + 1];
        endif;
      endfor;
      queues[source].size := queues[source].size - 1;
      undefine queues[source].entries[queues[source].size];
    elsif event_size > 0 then
      selected := events[0];
      for k : 0..EVENT_DEPTH-1 do
        if k + 1 < event_size then
          events[k] := events[k + 1];
        endif;
      endfor;
      event_size := event_size - 1;
      undefine events[event_size];
    else
      selected_valid := false;
    endif;

    -- closing edge: address sampled, bypass from the word written at it
    undefine read_word;
    bypass_taken := false;
    if selected_valid & (selected.completion | !selected.first) then
      if BYPASS & written_valid & written_tag = selected.tag then
        read_word := written;
        bypass_taken := true;
      else
        read_word := words[selected.tag];
      endif;
    endif;
    if written_valid then
      words[written_tag] := written;
    endif;
    update_valid := selected_valid;
    if selected_valid then
      update := selected;
    else
      undefine update;
    endif;

    -- chunks cut earlier may now complete
    for t : Tag do
      transfers[t].ready := transfers[t].ready + transfers[t].young[LATENCY-1];
      for a : Age do
        if LATENCY - 1 - a > 0 then
          transfers[t].young[LATENCY - 1 - a] := transfers[t].young[LATENCY - 2 - a];
        endif;
      endfor;
      transfers[t].young[0] := 0;
    endfor;

    -- completions at the pins
    push_completion(0, arrival_first);
    push_completion(1, arrival_second);

    -- grant: the count event enters its queue
    if grant_tag < TAGS then
      events[event_size].completion := false;
      events[event_size].tag := grant_tag;
      events[event_size].chunks := grant_chunks;
      events[event_size].first := transfers[grant_tag].pieces = 0;
      events[event_size].last := grant_last;
      event_size := event_size + 1;
      transfers[grant_tag].pieces := transfers[grant_tag].pieces + 1;
      transfers[grant_tag].last_granted := grant_last;
      transfers[grant_tag].young[0] := grant_chunks;
    endif;
  end;
endruleset;

-- the transfer retires and its tag opens the next transfer
ruleset t : Tag do
  rule "retire"
    complete[t]
    & !transfers[t].draining
    & transfers[t].last_granted
  ==>
  begin
    complete[t] := false;
    transfers[t].attempt := transfers[t].attempt + 1;
    transfers[t].pieces := 0;
    transfers[t].last_granted := false;
  end;

  -- the instance stops: chunks not yet at a port are dropped, and the
  -- transfer opens again after the drain with a first flag
  rule "stop"
    transfers[t].attempt + 1 < ATTEMPTS
    & transfers[t].pieces > 0
    & !transfers[t].draining
    & !complete[t]
  ==>
  begin
    transfers[t].draining := true;
    for a : Age do
      transfers[t].young[a] := 0;
    endfor;
    transfers[t].ready := 0;
  end;

  rule "drained"
    transfers[t].draining
    & !pending(t)
  ==>
  begin
    complete[t] := false;
    transfers[t].draining := false;
    transfers[t].attempt := transfers[t].attempt + 1;
    transfers[t].pieces := 0;
    transfers[t].last_granted := false;
  end;
endruleset;

invariant "complete when every cut chunk has completed"
  forall t : Tag do
    (!transfers[t].draining
     & transfers[t].last_granted
     & !cut_chunks_open(t)
     & !pending(t))
    -> complete[t]
  endforall;

liveness "every transfer completes"
  forall t : Tag do transfers[t].attempt = ATTEMPTS endforall;

cover "two completions of one tag in one cycle"
  exists t : Tag do
    queues[0].size > 0 & queues[1].size > 0
    & queues[0].entries[queues[0].size - 1] = t
    & queues[1].entries[queues[1].size - 1] = t
  endexists;

cover "completion takes the bypass"
  bypass_taken & update.completion;

cover "count event takes the bypass"
  bypass_taken & !update.completion;

cover "first flag restarts a word that holds a count"
  event_size > 0 & exists t : Tag do
    events[0].tag = t & events[0].first
    & !isundefined(words[t].count) & words[t].count != 0
  endexists;
