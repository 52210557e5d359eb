-- Pointer cache messages

const
  REQUESTERS: 3;
  LINES: 3;
  ENTRIES: 2;
  LAST_VERSION: 2;

type
  Requester: scalarset(REQUESTERS);
  Line: scalarset(LINES);
  Way: scalarset(2);
  Entry: scalarset(ENTRIES);
  Version: 0..LAST_VERSION;
  Beat: 0..1;
  BeatCount: 0..2;

  Data: record
    line: Line;
    version: Version;
  end;

  RequesterPhase: enum { Idle, Asked, Waiting };

  RequesterState: record
    phase: RequesterPhase;
    line: Line;
    issued: Version;
  end;

  Response: record
    full: boolean;
    line: Line;
    failed: boolean;
    data: array [Beat] of Data;
  end;

  WayState: record
    valid: boolean;
    tag: Line;
    rows: array [Beat] of Data;
  end;

  EntryPhase: enum { Free, Filling, Answering };

  MissEntry: record
    phase: EntryPhase;
    line: Line;
    way: Way;
    closed: boolean;
    failed: boolean;
    beats: BeatCount;
    waiters: array [Requester] of boolean;
    issued: Version;
  end;

  ReadPhase: enum { NoRead, Queued, Accepted };

  ReadState: record
    phase: ReadPhase;
    line: Line;
    sent: BeatCount;
  end;

  ReadBeat: record
    full: boolean;
    id: Entry;
    beat: Beat;
    data: Data;
    failed: boolean;
  end;

var
  memory: Version;
  requesters: array [Requester] of RequesterState;
  responses: array [Requester] of Response;
  ways: array [Way] of WayState;
  replace: Way;
  entries: array [Entry] of MissEntry;
  reads: array [Entry] of ReadState;
  rchannel: ReadBeat;

-- cache state

function pending(w: Way): boolean;
begin
  return exists e: Entry do entries[e].phase != Free & entries[e].way = w end;
end;

function hit(l: Line): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].tag = l end;
end;

function joinable(e: Entry; l: Line): boolean;
begin
  return entries[e].phase = Filling & !entries[e].closed & entries[e].line = l;
end;

function owners(r: Requester): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if responses[r].full then
    count := count + 1;
  end;
  for e: Entry do
    if entries[e].waiters[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure use_way(w: Way);
begin
  for other: Way do
    if other != w then
      replace := other;
    end;
  end;
end;

procedure free_entry(e: Entry);
begin
  entries[e].phase := Free;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].closed;
  undefine entries[e].failed;
  undefine entries[e].beats;
  undefine entries[e].issued;
  for r: Requester do
    entries[e].waiters[r] := false;
  end;
end;

procedure respond(r: Requester; l: Line; failed: boolean; w: Way);
begin
  assert !responses[r].full "second response to a requester";
  responses[r].full := true;
  responses[r].line := l;
  responses[r].failed := failed;
  if failed then
    undefine responses[r].data;
  else
    responses[r].data := ways[w].rows;
  end;
end;

startstate
begin
  memory := 0;
  for r: Requester do
    requesters[r].phase := Idle;
    undefine requesters[r].line;
    undefine requesters[r].issued;
    responses[r].full := false;
    undefine responses[r].line;
    undefine responses[r].failed;
    undefine responses[r].data;
  end;
  for w: Way do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].rows;
    replace := w;
  end;
  for e: Entry do
    free_entry(e);
    reads[e].phase := NoRead;
    undefine reads[e].line;
    undefine reads[e].sent;
  end;
  rchannel.full := false;
  undefine rchannel.id;
  undefine rchannel.beat;
  undefine rchannel.data;
  undefine rchannel.failed;
end;

-- requesters

ruleset r: Requester; l: Line do
  rule "requester sends lookup"
    requesters[r].phase = Idle
  ==>
  begin
    requesters[r].phase := Asked;
    requesters[r].line := l;
  end;
end;

ruleset r: Requester do
  rule "requester takes response"
    responses[r].full
  ==>
  begin
    assert requesters[r].phase = Waiting "response without a lookup";
    assert responses[r].line = requesters[r].line "response for another line";
    if !responses[r].failed then
      for b: Beat do
        assert responses[r].data[b].line = requesters[r].line "data of another line";
        assert responses[r].data[b].version >= requesters[r].issued "data older than the lookup";
      end;
    end;
    requesters[r].phase := Idle;
    undefine requesters[r].line;
    undefine requesters[r].issued;
    responses[r].full := false;
    undefine responses[r].line;
    undefine responses[r].failed;
    undefine responses[r].data;
  end;
end;

-- first-of-pass job

rule "walker invalidates"
  memory < LAST_VERSION
==>
begin
  -- Change the memory here, because the binning pass has finished its
  -- writes before the first-of-pass job is accepted.
  memory := memory + 1;
  for w: Way do
    if ways[w].valid then
      ways[w].valid := false;
      undefine ways[w].tag;
      if !pending(w) then
        undefine ways[w].rows;
      end;
    end;
  end;
  for e: Entry do
    if entries[e].phase = Filling then
      entries[e].closed := true;
    end;
  end;
end;

-- lookups

ruleset r: Requester; w: Way do
  rule "lookup hits"
    requesters[r].phase = Asked & ways[w].valid & ways[w].tag = requesters[r].line
  ==>
  begin
    requesters[r].phase := Waiting;
    requesters[r].issued := memory;
    respond(r, requesters[r].line, false, w);
    use_way(w);
  end;
end;

ruleset r: Requester; e: Entry do
  rule "lookup joins fill"
    requesters[r].phase = Asked & !hit(requesters[r].line)
    & joinable(e, requesters[r].line)
  ==>
  begin
    cover "a lookup joins a fill with a failed beat" entries[e].failed;
    requesters[r].phase := Waiting;
    requesters[r].issued := memory;
    entries[e].waiters[r] := true;
  end;
end;

ruleset r: Requester; e: Entry; w: Way do
  rule "lookup misses"
    requesters[r].phase = Asked & !hit(requesters[r].line)
    & !(exists j: Entry do joinable(j, requesters[r].line) end)
    & entries[e].phase = Free
    & !pending(w) & (w = replace | pending(replace))
  ==>
  begin
    cover "a miss passes a closed fill of its line"
      exists d: Entry do
        entries[d].phase = Filling & entries[d].closed & entries[d].line = requesters[r].line
      end;
    requesters[r].phase := Waiting;
    requesters[r].issued := memory;
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].rows;
    use_way(w);
    entries[e].phase := Filling;
    entries[e].line := requesters[r].line;
    entries[e].way := w;
    entries[e].closed := false;
    entries[e].failed := false;
    entries[e].beats := 0;
    entries[e].waiters[r] := true;
    entries[e].issued := memory;
    assert reads[e].phase = NoRead "fill ID reused while its read is in flight";
    reads[e].phase := Queued;
    reads[e].line := requesters[r].line;
  end;
end;

-- L2

ruleset e: Entry do
  rule "L2 accepts fill"
    reads[e].phase = Queued
  ==>
  begin
    reads[e].phase := Accepted;
    reads[e].sent := 0;
  end;
end;

ruleset e: Entry; failed: boolean do
  rule "L2 sends beat"
    reads[e].phase = Accepted & !rchannel.full
  ==>
  begin
    rchannel.full := true;
    rchannel.id := e;
    rchannel.beat := reads[e].sent;
    rchannel.failed := failed;
    if !failed then
      rchannel.data.line := reads[e].line;
      rchannel.data.version := memory;
    end;
    if reads[e].sent = 1 then
      reads[e].phase := NoRead;
      undefine reads[e].line;
      undefine reads[e].sent;
    else
      reads[e].sent := reads[e].sent + 1;
    end;
  end;
end;

-- fill beats

rule "cache takes beat"
  rchannel.full
==>
var
  e: Entry;
  w: Way;
begin
  e := rchannel.id;
  assert entries[e].phase = Filling "beat for a miss entry that expects none";
  assert entries[e].beats = rchannel.beat "beat out of order";
  w := entries[e].way;
  if rchannel.failed then
    undefine ways[w].rows[rchannel.beat];
  else
    ways[w].rows[rchannel.beat] := rchannel.data;
  end;
  entries[e].failed := entries[e].failed | rchannel.failed;
  entries[e].beats := entries[e].beats + 1;

  if entries[e].beats = 2 then
    entries[e].phase := Answering;
    if !entries[e].closed & !entries[e].failed then
      ways[w].valid := true;
      ways[w].tag := entries[e].line;
      use_way(w);
    end;
  end;

  rchannel.full := false;
  undefine rchannel.id;
  undefine rchannel.beat;
  undefine rchannel.data;
  undefine rchannel.failed;
end;

-- answers to waiters

ruleset e: Entry; r: Requester do
  rule "fill answers waiter"
    entries[e].phase = Answering & entries[e].waiters[r]
  ==>
  var
    w: Way;
  begin
    w := entries[e].way;
    assert entries[e].issued >= requesters[r].issued "lookup answered by a fill issued before it";
    cover "a failed fill answers" entries[e].failed;
    cover "a closed fill answers" entries[e].closed & !entries[e].failed;
    respond(r, entries[e].line, entries[e].failed, w);
    entries[e].waiters[r] := false;

    if !(exists q: Requester do entries[e].waiters[q] end) then
      if !ways[w].valid then
        undefine ways[w].rows;
      end;
      free_entry(e);
    end;
  end;
end;

-- checks

invariant "cached lines are current"
  forall w: Way do
    ways[w].valid -> forall b: Beat do
      ways[w].rows[b].line = ways[w].tag & ways[w].rows[b].version = memory
    end
  end;

invariant "a line is held in one way"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].tag != ways[w].tag
  end end;

invariant "a filling way is not valid"
  forall e: Entry do
    entries[e].phase = Filling -> !ways[entries[e].way].valid
  end;

invariant "a way has one fill"
  forall d: Entry do forall e: Entry do
    (d != e & entries[d].phase != Free & entries[e].phase != Free)
      -> entries[d].way != entries[e].way
  end end;

invariant "one open fill a line"
  forall d: Entry do forall e: Entry do
    (d != e & entries[d].phase = Filling & entries[e].phase = Filling
      & !entries[d].closed & !entries[e].closed)
      -> entries[d].line != entries[e].line
  end end;

invariant "a fill has a waiter"
  forall e: Entry do
    entries[e].phase != Free -> exists r: Requester do entries[e].waiters[r] end
  end;

invariant "a waiting lookup has one owner"
  forall r: Requester do
    owners(r) = (requesters[r].phase = Waiting ? 1 : 0)
  end;

cover "a miss waits for a way"
  exists r: Requester do
    requesters[r].phase = Asked & !hit(requesters[r].line)
    & !(exists e: Entry do joinable(e, requesters[r].line) end)
    & forall w: Way do pending(w) end
  end;

liveness "every lookup is answered"
  forall r: Requester do requesters[r].phase = Idle end;
