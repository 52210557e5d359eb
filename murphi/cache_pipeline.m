-- Pointer cache lookup pipeline

const
  REQUESTERS: 3;
  LINES: 3;
  ENTRIES: 2;
  LAST_VERSION: 2;
  RET_WAIT: 2;

type
  Requester: 0..REQUESTERS-1;
  Line: scalarset(LINES);
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Version: 0..LAST_VERSION;
  Beat: 0..1;
  BeatCount: 0..2;
  WaitCount: 0..RET_WAIT;

  Data: record
    line: Line;
    version: Version;
  end;

  RequesterPhase: enum { Idle, Asking, Waiting };

  RequesterState: record
    phase: RequesterPhase;
    invalidate: boolean;
    line: Line;
    issued: Version;
  end;

  Operation: enum { Lookup, Invalidate, Answer };

  TagStage: record
    valid: boolean;
    operation: Operation;
    requester: Requester;
    entry: Entry;
  end;

  DataStage: record
    valid: boolean;
    requester: Requester;
    way: Way;
    failed: boolean;
    waited: WaitCount;
    data: array [Beat] of Data;
  end;

  WayState: record
    valid: boolean;
    pending: boolean;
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

  Cache: record
    tag_stage: TagStage;
    data_stage: DataStage;
    ways: array [Way] of WayState;
    replace: Way;
    entries: array [Entry] of MissEntry;
    granted: Requester;
  end;

  ReadPhase: enum { NoRead, Requested, Accepted };

  ReadState: record
    phase: ReadPhase;
    line: Line;
    sent: BeatCount;
  end;

var
  memory: Version;
  requesters: array [Requester] of RequesterState;
  cache: Cache;
  reads: array [Entry] of ReadState;

-- table helpers

function other(w: Way): Way;
begin
  return 1 - w;
end;

procedure clear_tag_stage();
begin
  cache.tag_stage.valid := false;
  undefine cache.tag_stage.operation;
  undefine cache.tag_stage.requester;
  undefine cache.tag_stage.entry;
end;

procedure clear_data_stage();
begin
  cache.data_stage.valid := false;
  undefine cache.data_stage.requester;
  undefine cache.data_stage.way;
  undefine cache.data_stage.failed;
  undefine cache.data_stage.waited;
  undefine cache.data_stage.data;
end;

procedure free_entry(e: Entry);
begin
  cache.entries[e].phase := Free;
  undefine cache.entries[e].line;
  undefine cache.entries[e].way;
  undefine cache.entries[e].closed;
  undefine cache.entries[e].failed;
  undefine cache.entries[e].beats;
  undefine cache.entries[e].issued;
  for r: Requester do
    cache.entries[e].waiters[r] := false;
  end;
end;

procedure idle_requester(r: Requester);
begin
  requesters[r].phase := Idle;
  undefine requesters[r].invalidate;
  undefine requesters[r].line;
  undefine requesters[r].issued;
end;

function waiter_count(c: Cache; r: Requester): 0..ENTRIES+2;
var
  count: 0..ENTRIES+2;
begin
  count := 0;
  for e: Entry do
    if c.entries[e].waiters[r] then
      count := count + 1;
    end;
  end;
  if c.tag_stage.valid & c.tag_stage.operation = Answer & c.tag_stage.requester = r then
    count := count + 1;
  end;
  if c.data_stage.valid & c.data_stage.requester = r then
    count := count + 1;
  end;
  return count;
end;

startstate
begin
  memory := 0;
  for r: Requester do
    idle_requester(r);
  end;
  clear_tag_stage();
  clear_data_stage();
  for w: Way do
    cache.ways[w].valid := false;
    cache.ways[w].pending := false;
    undefine cache.ways[w].tag;
    undefine cache.ways[w].rows;
  end;
  cache.replace := 0;
  for e: Entry do
    free_entry(e);
    reads[e].phase := NoRead;
    undefine reads[e].line;
    undefine reads[e].sent;
  end;
  cache.granted := REQUESTERS - 1;
end;

-- requesters

ruleset r: Requester; l: Line do
  rule "requester raises lookup"
    requesters[r].phase = Idle
  ==>
  begin
    requesters[r].phase := Asking;
    requesters[r].invalidate := false;
    requesters[r].line := l;
  end;
end;

rule "walker raises invalidation"
  requesters[0].phase = Idle & memory < LAST_VERSION
==>
begin
  requesters[0].phase := Asking;
  requesters[0].invalidate := true;
end;

-- one clock cycle

ruleset beat_in: 0..ENTRIES; beat_failed: boolean; bus_busy: boolean do
  rule "clock"
    (beat_in < ENTRIES -> reads[beat_in].phase = Accepted)
    & (beat_in = ENTRIES -> !beat_failed)
    & (bus_busy -> (cache.data_stage.valid & cache.data_stage.waited < RET_WAIT))
  ==>
  var
    now: Cache;
    e: Entry;
    r: Requester;
    w: Way;
    l: Line;
    found: boolean;
    data_free: boolean;
    tag_moves: boolean;
    tag_free: boolean;
    invalidating: boolean;
    beat: Beat;
    read: array [Beat] of Data;
  begin
    now := cache;

    -- send response from data stage
    data_free := true;
    if now.data_stage.valid then
      r := now.data_stage.requester;
      if now.data_stage.failed then
        undefine read;
      elsif now.data_stage.waited = 0 then
        read := now.ways[now.data_stage.way].rows;
      else
        read := now.data_stage.data;
      end;
      if bus_busy then
        cover "a response waits while a lookup waits behind it" now.tag_stage.valid;
        cache.data_stage.waited := now.data_stage.waited + 1;
        if !now.data_stage.failed then
          cache.data_stage.data := read;
        end;
        data_free := false;
      else
        assert requesters[r].phase = Waiting "response without a lookup";
        if !now.data_stage.failed then
          for b: Beat do
            assert read[b].line = requesters[r].line "data of another line";
            assert read[b].version >= requesters[r].issued "data older than the lookup";
          end;
        end;
        idle_requester(r);
        clear_data_stage();
      end;
    end;

    -- accept fill requests
    for d: Entry do
      if reads[d].phase = Requested then
        reads[d].phase := Accepted;
        reads[d].sent := 0;
      end;
    end;

    -- decide tag stage
    invalidating := now.tag_stage.valid & now.tag_stage.operation = Invalidate;
    tag_moves := false;
    if now.tag_stage.valid then
      r := now.tag_stage.requester;
      switch now.tag_stage.operation
      case Invalidate:
        -- Change the memory here, because the binning pass has finished
        -- its writes before the first-of-pass job is accepted.
        memory := memory + 1;
        for v: Way do
          cache.ways[v].valid := false;
          undefine cache.ways[v].tag;
        end;
        for d: Entry do
          if now.entries[d].phase = Filling then
            cache.entries[d].closed := true;
          end;
        end;
        idle_requester(r);
        tag_moves := true;

      case Answer:
        if data_free then
          e := now.tag_stage.entry;
          assert now.entries[e].phase = Answering "answer from a miss entry with no data";
          assert now.entries[e].issued >= requesters[r].issued
            "lookup answered by a fill issued before it";
          cover "a failed fill answers" now.entries[e].failed;
          cover "a closed fill answers" now.entries[e].closed & !now.entries[e].failed;
          cache.data_stage.valid := true;
          cache.data_stage.requester := r;
          cache.data_stage.way := now.entries[e].way;
          cache.data_stage.failed := now.entries[e].failed;
          cache.data_stage.waited := 0;
          -- Release the way only as the last answer leaves, so that no miss
          -- takes it before the data stage has read it.
          if !(exists q: Requester do now.entries[e].waiters[q] end) then
            cache.ways[now.entries[e].way].pending := false;
            free_entry(e);
          end;
          tag_moves := true;
        end;

      case Lookup:
        l := requesters[r].line;
        found := false;
        for v: Way do
          if now.ways[v].valid & now.ways[v].tag = l then
            found := true;
            w := v;
          end;
        end;
        if found then
          if data_free then
            requesters[r].phase := Waiting;
            requesters[r].issued := memory;
            cache.data_stage.valid := true;
            cache.data_stage.requester := r;
            cache.data_stage.way := w;
            cache.data_stage.failed := false;
            cache.data_stage.waited := 0;
            cache.replace := other(w);
            tag_moves := true;
          end;
        else
          for d: Entry do
            if now.entries[d].phase = Filling & !now.entries[d].closed
               & now.entries[d].line = l then
              found := true;
              e := d;
            end;
          end;
          if found then
            cover "a lookup joins in the cycle of the last beat"
              beat_in = e & reads[e].sent = 1;
            cover "a second lookup joins a fill"
              exists q: Requester do now.entries[e].waiters[q] end;
            requesters[r].phase := Waiting;
            requesters[r].issued := memory;
            cache.entries[e].waiters[r] := true;
            tag_moves := true;
          else
            for d: Entry do
              if !found & now.entries[d].phase = Free then
                found := true;
                e := d;
              end;
            end;
            if !now.ways[now.replace].pending then
              w := now.replace;
            elsif !now.ways[other(now.replace)].pending then
              w := other(now.replace);
            else
              found := false;
            end;
            cover "a lookup passes a closed fill of its line"
              exists d: Entry do
                now.entries[d].phase = Filling & now.entries[d].closed & now.entries[d].line = l
              end;
            cover "a miss finds both ways pending" now.ways[0].pending & now.ways[1].pending;
            if found then
              assert reads[e].phase = NoRead "fill ID reused while its read is in flight";
              requesters[r].phase := Waiting;
              requesters[r].issued := memory;
              cache.ways[w].valid := false;
              cache.ways[w].pending := true;
              undefine cache.ways[w].tag;
              undefine cache.ways[w].rows;
              cache.replace := other(w);
              cache.entries[e].phase := Filling;
              cache.entries[e].line := l;
              cache.entries[e].way := w;
              cache.entries[e].closed := false;
              cache.entries[e].failed := false;
              cache.entries[e].beats := 0;
              cache.entries[e].waiters[r] := true;
              cache.entries[e].issued := memory;
              reads[e].phase := Requested;
              reads[e].line := l;
            end;

            -- Let a miss that cannot allocate leave without being accepted,
            -- so that answers can still pass the tag stage.
            tag_moves := true;
          end;
        end;
      end;
    end;
    tag_free := !now.tag_stage.valid | tag_moves;

    -- write fill beat
    if beat_in < ENTRIES then
      e := beat_in;
      beat := reads[e].sent;
      assert now.entries[e].phase = Filling "beat for a miss entry that expects none";
      assert now.entries[e].beats = beat "beat out of order";
      w := now.entries[e].way;
      if beat_failed then
        undefine cache.ways[w].rows[beat];
      else
        cache.ways[w].rows[beat].line := reads[e].line;
        cache.ways[w].rows[beat].version := memory;
      end;
      cache.entries[e].failed := now.entries[e].failed | beat_failed;
      cache.entries[e].beats := beat + 1;
      if beat = 1 then
        reads[e].phase := NoRead;
        undefine reads[e].line;
        undefine reads[e].sent;
        cache.entries[e].phase := Answering;
        cover "a last beat in the cycle of an invalidation"
          invalidating & !now.entries[e].closed & !now.entries[e].failed & !beat_failed;
        cover "a last beat while another fill has a beat in"
          exists d: Entry do
            d != e & now.entries[d].phase = Filling & now.entries[d].beats = 1
          end;
        -- Drop an install in the cycle of an invalidation.
        if !now.entries[e].closed & !now.entries[e].failed & !beat_failed
           & !invalidating then
          cache.ways[w].valid := true;
          cache.ways[w].tag := now.entries[e].line;
        end;
      else
        reads[e].sent := 1;
      end;
    end;

    -- arbitrate into tag stage
    if tag_free then
      clear_tag_stage();
      found := false;
      for d: Entry do
        if !found & now.entries[d].phase = Answering then
          for q: Requester do
            if !found & now.entries[d].waiters[q] then
              found := true;
              cache.tag_stage.valid := true;
              cache.tag_stage.operation := Answer;
              cache.tag_stage.requester := q;
              cache.tag_stage.entry := d;
              -- Clear the waiter here, because arbitration reads the bit
              -- again in the next cycle.
              cache.entries[d].waiters[q] := false;
            end;
          end;
        end;
      end;
      for step: 1..REQUESTERS do
        r := (now.granted + step) % REQUESTERS;
        if !found & requesters[r].phase = Asking
           & !(now.tag_stage.valid & now.tag_stage.operation != Answer
               & now.tag_stage.requester = r) then
          found := true;
          cache.tag_stage.valid := true;
          cache.tag_stage.requester := r;
          if requesters[r].invalidate then
            cache.tag_stage.operation := Invalidate;
          else
            cache.tag_stage.operation := Lookup;
          end;
          cache.granted := r;
        end;
      end;
    end;

    -- drop rows that nothing reads
    for v: Way do
      if !cache.ways[v].valid
         & !(exists d: Entry do cache.entries[d].phase != Free & cache.entries[d].way = v end)
         & !(cache.data_stage.valid & cache.data_stage.waited = 0
             & cache.data_stage.way = v) then
        undefine cache.ways[v].rows;
      end;
    end;
  end;
end;

-- checks

invariant "cached lines are current"
  forall w: Way do
    cache.ways[w].valid -> forall b: Beat do
      cache.ways[w].rows[b].line = cache.ways[w].tag & cache.ways[w].rows[b].version = memory
    end
  end;

invariant "a line is held in one way"
  cache.ways[0].valid & cache.ways[1].valid -> cache.ways[0].tag != cache.ways[1].tag;

invariant "pending bits match the miss entries"
  forall w: Way do
    cache.ways[w].pending
      = exists e: Entry do cache.entries[e].phase != Free & cache.entries[e].way = w end
  end;

invariant "a filling way is not valid"
  forall e: Entry do
    cache.entries[e].phase = Filling -> !cache.ways[cache.entries[e].way].valid
  end;

invariant "a way has one fill"
  forall d: Entry do forall e: Entry do
    (d != e & cache.entries[d].phase != Free & cache.entries[e].phase != Free)
      -> cache.entries[d].way != cache.entries[e].way
  end end;

invariant "one open fill a line"
  forall d: Entry do forall e: Entry do
    (d != e & cache.entries[d].phase = Filling & cache.entries[e].phase = Filling
      & !cache.entries[d].closed & !cache.entries[e].closed)
      -> cache.entries[d].line != cache.entries[e].line
  end end;

invariant "a waiting lookup has one owner"
  forall r: Requester do
    waiter_count(cache, r) = (requesters[r].phase = Waiting ? 1 : 0)
  end;

liveness "every lookup is answered"
  forall r: Requester do requesters[r].phase = Idle end;
