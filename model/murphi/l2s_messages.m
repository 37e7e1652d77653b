-- Brant-L2S release and acquire protocol, one set, message level

const
  LINES: 3;
  WAYS: 2;
  BYTES: 1;
  MSHRS: 2;
  LIST_DEPTH: 2;
  STORE_SLOTS: 2;
  WB_ENTRIES: 2;
  REQUESTS: 2;
  RELEASES: 2;

  -- The 256 epochs and the 64-epoch sweep window, cut down so that one
  -- release or acquire still goes through after the sweep has started
  EPOCHS: 6;
  WINDOW: 2;

  -- Line 0 is written only by the other agent and we only load it, so the
  -- values it may return are known exactly. Line 1 takes our stores, and
  -- line 2 is only loaded, to force evictions.
  SHARED: 0;
  STORE_LINE: 1;

type
  Line: 0..LINES-1;
  Way: scalarset(WAYS);
  Byte: 0..BYTES-1;
  Value: 0..1;
  Epoch: 0..EPOCHS-1;
  Mshr: scalarset(MSHRS);
  ListIndex: 0..LIST_DEPTH-1;
  ListCount: 0..LIST_DEPTH;
  WbEntry: scalarset(WB_ENTRIES);
  RequestId: scalarset(REQUESTS);
  ReleaseSlot: scalarset(RELEASES);
  Steps: 0..WAYS;
  StoreCount: 0..MSHRS * LIST_DEPTH;

  SectorState: enum { Invalid, Clean, Dirty };
  Opcode: enum { Load, PartialStore, FullStore, Release, Acquire };
  Outcome: enum { Stall, LineMiss, Hit, Join, Miss, Allocate, StartRelease, RecordAcquire };
  WaitKind: enum { WaitLoad, WaitStore };
  SweepState: enum { SweepIdle, SweepDrain, SweepLap };

  SectorData: array [Byte] of Value;
  ByteMask: array [Byte] of boolean;
  ValueSet: array [Value] of boolean;
  Allowed: array [Byte] of ValueSet;

  -- One way holds one sector of its line
  WayEntry: record
    tagged: boolean;
    tag: Line;
    state: SectorState;
    stamp: Epoch;
    data: SectorData;
  end;

  Waiter: record
    kind: WaitKind;
    id: RequestId;
    written: ByteMask;
    data: SectorData;
    allowed: Allowed;
  end;

  MshrEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    epoch: Epoch;
    fill: SectorData;
    count: ListCount;
    list: array [ListIndex] of Waiter;
  end;

  WbTableEntry: record
    valid: boolean;
    line: Line;
    data: SectorData;
    behind: array [WbEntry] of boolean;
  end;

  Request: record
    valid: boolean;
    op: Opcode;
    id: RequestId;
    line: Line;
    written: ByteMask;
    data: SectorData;
  end;

  PendingRelease: record
    valid: boolean;
    id: RequestId;
    steps: Steps;
    wait_wb: array [WbEntry] of boolean;
    expected: array [Line] of Allowed;
  end;

var
  -- slice
  cache: array [Way] of WayEntry;
  mshrs: array [Mshr] of MshrEntry;
  wb_table: array [WbEntry] of WbTableEntry;
  ingress: Request;

  -- epoch unit
  epoch_current: Epoch;
  epoch_release: Epoch;
  epoch_acquire: Epoch;
  epoch_acquire_valid: boolean;
  walk_pos: Way;
  releases: array [ReleaseSlot] of PendingRelease;
  sweep_state: SweepState;
  sweep_steps: Steps;

  -- memory, requester and reference
  memory: array [Line] of SectorData;
  outstanding: array [RequestId] of boolean;
  since_acquire: ValueSet;
  outside_written: boolean;

-- Epochs are held as distances from the floor. The slice compares them
-- modulo the counter width from the floor, which gives the same order, and
-- dropping the floor itself divides the state count by the counter range.

function in_window(e: Epoch): boolean;
begin
  return e < WINDOW;
end;

function counter_full(): boolean;
begin
  return epoch_current = EPOCHS - 1;
end;

function walking(): boolean;
begin
  return exists k: ReleaseSlot do releases[k].valid & releases[k].steps > 0 end;
end;

-- Lookups

function holds_line(w: Way; l: Line): boolean;
begin
  return cache[w].tagged & cache[w].tag = l;
end;

function line_present(l: Line): boolean;
begin
  return exists w: Way do holds_line(w, l) end;
end;

function way_of(l: Line): Way;
var found: Way;
begin
  undefine found;
  for w: Way do
    if holds_line(w, l) then
      found := w;
    end;
  end;
  return found;
end;

function fill_pending(w: Way): boolean;
begin
  return exists m: Mshr do mshrs[m].valid & mshrs[m].way = w end;
end;

function mshr_of(w: Way): Mshr;
var found: Mshr;
begin
  undefine found;
  for m: Mshr do
    if mshrs[m].valid & mshrs[m].way = w then
      found := m;
    end;
  end;
  return found;
end;

function mshr_free(): boolean;
begin
  return exists m: Mshr do !mshrs[m].valid end;
end;

function stale(w: Way): boolean;
begin
  return cache[w].state = Clean
       & epoch_acquire_valid
       & cache[w].stamp <= epoch_acquire;
end;

function stores_waiting(): StoreCount;
var n: StoreCount;
begin
  n := 0;
  for m: Mshr do
    if mshrs[m].valid then
      for i: ListIndex do
        if i < mshrs[m].count & mshrs[m].list[i].kind = WaitStore then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function load_waiting(m: Mshr): boolean;
begin
  return exists i: ListIndex do
    i < mshrs[m].count & mshrs[m].list[i].kind = WaitLoad
  end;
end;

function wb_room(): boolean;
begin
  return exists e: WbEntry do !wb_table[e].valid end;
end;

function wb_holds(l: Line): boolean;
begin
  return exists e: WbEntry do wb_table[e].valid & wb_table[e].line = l end;
end;

function release_room(): boolean;
begin
  return exists k: ReleaseSlot do !releases[k].valid end;
end;

-- Reference values
--
-- Every copy of a byte is held relative to the newest value of that byte,
-- which is our last store to it, or memory's value for the shared line. A
-- store or an outside write that changes the value flips every copy, so the
-- newest value always reads 0. The protocol never looks at data, so this is
-- a symmetry of the model and removes the stored values from the state.

function exactly(v: Value): ValueSet;
var set: ValueSet;
begin
  for x: Value do
    set[x] := (x = v);
  end;
  return set;
end;

function allowed_now(l: Line): Allowed;
var a: Allowed;
begin
  for b: Byte do
    if l = SHARED & b = 0 then
      a[b] := since_acquire;
    else
      a[b] := exactly(0);
    end;
  end;
  return a;
end;

procedure swap(var set: ValueSet);
var keep: boolean;
begin
  keep := set[0];
  set[0] := set[1];
  set[1] := keep;
end;

procedure flip(l: Line; b: Byte);
begin
  memory[l][b] := 1 - memory[l][b];
  for w: Way do
    if holds_line(w, l) & cache[w].state != Invalid then
      cache[w].data[b] := 1 - cache[w].data[b];
    end;
  end;
  for e: WbEntry do
    if wb_table[e].valid & wb_table[e].line = l then
      wb_table[e].data[b] := 1 - wb_table[e].data[b];
    end;
  end;
  for m: Mshr do
    if mshrs[m].valid & mshrs[m].line = l then
      mshrs[m].fill[b] := 1 - mshrs[m].fill[b];
      for i: ListIndex do
        if i < mshrs[m].count then
          if mshrs[m].list[i].kind = WaitLoad then
            swap(mshrs[m].list[i].allowed[b]);
          elsif mshrs[m].list[i].written[b] then
            mshrs[m].list[i].data[b] := 1 - mshrs[m].list[i].data[b];
          end;
        end;
      end;
    end;
  end;
  if l = SHARED then
    swap(since_acquire);
  else
    for k: ReleaseSlot do
      if releases[k].valid then
        swap(releases[k].expected[l][b]);
      end;
    end;
  end;
end;

procedure check_load(a: Allowed; data: SectorData);
begin
  for b: Byte do
    assert a[b][data[b]] "load returned a value the ordering rules forbid";
  end;
end;

procedure answer(id: RequestId);
begin
  assert outstanding[id] "response for a request that is not outstanding";
  outstanding[id] := false;
end;

-- A store byte of 1 in the ingress means it differs from the newest value
procedure accept_store(l: Line; written: ByteMask; var data: SectorData);
begin
  for b: Byte do
    if written[b] then
      if data[b] = 1 then
        flip(l, b);
        data[b] := 0;
      end;
      for k: ReleaseSlot do
        if releases[k].valid then
          releases[k].expected[l][b][0] := true;
        end;
      end;
    end;
  end;
end;

-- Slice actions

procedure write_back(l: Line; data: SectorData);
var done: boolean;
begin
  done := false;
  for e: WbEntry do
    if !done & !wb_table[e].valid then
      wb_table[e].valid := true;
      wb_table[e].line := l;
      wb_table[e].data := data;
      for x: WbEntry do
        wb_table[e].behind[x] := wb_table[x].valid & x != e;
      end;
      done := true;
    end;
  end;
  assert done "write-back table overflow";
end;

procedure invalidate(w: Way);
begin
  undefine cache[w].stamp;
  undefine cache[w].data;
  cache[w].state := Invalid;
end;

procedure store_into(w: Way; written: ByteMask; data: SectorData);
begin
  if cache[w].state != Dirty then
    cache[w].stamp := epoch_current;
  end;
  cache[w].state := Dirty;
  for b: Byte do
    if written[b] then
      cache[w].data[b] := data[b];
    end;
  end;
end;

function outcome(): Outcome;
var
  w: Way;
  m: Mshr;
begin
  if ingress.op = Release then
    if stores_waiting() > 0 | counter_full() | !release_room() then
      return Stall;
    end;
    return StartRelease;
  end;

  if ingress.op = Acquire then
    if counter_full() then
      return Stall;
    end;
    return RecordAcquire;
  end;

  if !line_present(ingress.line) then
    return LineMiss;
  end;
  w := way_of(ingress.line);

  -- hits
  if ingress.op = FullStore & cache[w].state != Invalid then
    return Hit;
  end;
  if cache[w].state != Invalid & !stale(w) then
    return Hit;
  end;

  -- fill in flight
  if fill_pending(w) then
    m := mshr_of(w);
    if ingress.op != FullStore & epoch_acquire_valid & mshrs[m].epoch <= epoch_acquire then
      return Stall;
    end;
    if mshrs[m].count = LIST_DEPTH then
      return Stall;
    end;
    if ingress.op != Load & (load_waiting(m) | stores_waiting() = STORE_SLOTS) then
      return Stall;
    end;
    return Join;
  end;

  -- sector miss
  if wb_holds(ingress.line) then
    return Stall;
  end;
  if ingress.op = FullStore then
    return Allocate;
  end;
  if !mshr_free() then
    return Stall;
  end;
  if ingress.op = PartialStore & stores_waiting() = STORE_SLOTS then
    return Stall;
  end;
  return Miss;
end;

function can_commit(): boolean;
var result: Outcome;
begin
  result := outcome();
  return result != Stall & result != LineMiss;
end;

function new_waiter(): Waiter;
var entry: Waiter;
begin
  undefine entry;
  entry.id := ingress.id;
  if ingress.op = Load then
    entry.kind := WaitLoad;
    entry.allowed := allowed_now(ingress.line);
  else
    entry.kind := WaitStore;
    entry.written := ingress.written;
    entry.data := ingress.data;
  end;
  return entry;
end;

procedure commit();
var
  w: Way;
  m: Mshr;
  result: Outcome;
  done: boolean;
begin
  result := outcome();
  if ingress.op = PartialStore | ingress.op = FullStore then
    accept_store(ingress.line, ingress.written, ingress.data);
  end;
  if result = Hit | result = Join | result = Miss | result = Allocate then
    w := way_of(ingress.line);
  end;

  if result = Hit then
    if ingress.op = Load then
      check_load(allowed_now(ingress.line), cache[w].data);
    else
      store_into(w, ingress.written, ingress.data);
    end;
    answer(ingress.id);

  elsif result = Join then
    m := mshr_of(w);
    mshrs[m].list[mshrs[m].count] := new_waiter();
    mshrs[m].count := mshrs[m].count + 1;

  elsif result = Miss then
    invalidate(w);
    done := false;
    for n: Mshr do
      if !done & !mshrs[n].valid then
        mshrs[n].valid := true;
        mshrs[n].line := ingress.line;
        mshrs[n].way := w;
        mshrs[n].epoch := epoch_current;
        mshrs[n].fill := memory[ingress.line];
        mshrs[n].list[0] := new_waiter();
        mshrs[n].count := 1;
        done := true;
      end;
    end;

  elsif result = Allocate then
    store_into(w, ingress.written, ingress.data);
    answer(ingress.id);

  elsif result = StartRelease then
    done := false;
    for k: ReleaseSlot do
      if !done & !releases[k].valid then
        releases[k].valid := true;
        releases[k].id := ingress.id;
        releases[k].steps := WAYS;
        for e: WbEntry do
          releases[k].wait_wb[e] := false;
        end;
        for l: Line do
          if l != SHARED then
            for b: Byte do
              releases[k].expected[l][b] := exactly(0);
            end;
          end;
        end;
        done := true;
      end;
    end;
    epoch_release := epoch_current;
    epoch_current := epoch_current + 1;

  elsif result = RecordAcquire then
    epoch_acquire := epoch_current;
    epoch_acquire_valid := true;
    epoch_current := epoch_current + 1;
    since_acquire := exactly(memory[SHARED][0]);
    outside_written := false;
    answer(ingress.id);

  else
    error "commit of a stalled request";
  end;

  undefine ingress;
  ingress.valid := false;
end;

-- Requester
--
-- A request that can commit at once does so as it is issued, because
-- nothing sees it before its commit. Only a stalled request waits in the
-- ingress, which saves the states of a request that merely has not moved.

procedure issue(id: RequestId);
begin
  ingress.valid := true;
  ingress.id := id;
  outstanding[id] := true;
  if can_commit() then
    commit();
  end;
end;

ruleset id: RequestId; l: Line do
  rule "issue load"
    !ingress.valid & !outstanding[id]
  ==>
  begin
    ingress.op := Load;
    ingress.line := l;
    issue(id);
  end;
end;

ruleset id: RequestId; l: Line; b: Byte; v: Value do
  rule "issue partial store"
    l = STORE_LINE & !ingress.valid & !outstanding[id]
  ==>
  begin
    ingress.op := PartialStore;
    ingress.line := l;
    for x: Byte do
      ingress.written[x] := (x = b);
    end;
    ingress.data[b] := v;
    issue(id);
  end;
end;

ruleset id: RequestId; l: Line; v: Value do
  rule "issue full store"
    l = STORE_LINE & !ingress.valid & !outstanding[id]
  ==>
  begin
    ingress.op := FullStore;
    ingress.line := l;
    for x: Byte do
      ingress.written[x] := true;
      ingress.data[x] := v;
    end;
    issue(id);
  end;
end;

ruleset id: RequestId do
  rule "issue release"
    !ingress.valid & !outstanding[id]
  ==>
  begin
    ingress.op := Release;
    issue(id);
  end;

  rule "issue acquire"
    !ingress.valid & !outstanding[id]
  ==>
  begin
    ingress.op := Acquire;
    issue(id);
  end;
end;

-- Slice: requests in order

rule "commit request"
  ingress.valid & can_commit()
==>
begin
  commit();
end;

-- The request stays at the head and replays as a sector miss
ruleset victim: Way do
  rule "evict and allocate way"
    ingress.valid & ingress.op != Release & ingress.op != Acquire
    & !line_present(ingress.line)
    & !fill_pending(victim)
    & (cache[victim].state != Dirty | wb_room())
  ==>
  begin
    if cache[victim].state = Dirty then
      write_back(cache[victim].tag, cache[victim].data);
    end;
    undefine cache[victim];
    cache[victim].tagged := true;
    cache[victim].tag := ingress.line;
    cache[victim].state := Invalid;
  end;
end;

-- Slice: fills
--
-- Memory serves the read as the MSHR is taken, and the fill lands later.
-- A read that the memory port holds back is served later still and can
-- only return newer data, which every check also allows. A read never
-- passes a write-back of its own sector, because such a miss stalls.

ruleset m: Mshr do
  rule "fill lands"
    mshrs[m].valid
  ==>
  var
    data: SectorData;
    stored: boolean;
    loaded: boolean;
  begin
  alias entry: mshrs[m] do
    assert holds_line(entry.way, entry.line) "fill into a way that changed line";
    data := entry.fill;
    stored := false;
    loaded := false;
    for i: ListIndex do
      if i < entry.count then
        if entry.list[i].kind = WaitStore then
          assert !loaded "store waiting behind a load";
          for b: Byte do
            if entry.list[i].written[b] then
              data[b] := entry.list[i].data[b];
            end;
          end;
          stored := true;
        else
          check_load(entry.list[i].allowed, data);
          loaded := true;
        end;
        answer(entry.list[i].id);
      end;
    end;
    cache[entry.way].data := data;
    cache[entry.way].stamp := entry.epoch;
    if stored then
      cache[entry.way].state := Dirty;
    else
      cache[entry.way].state := Clean;
    end;
  end;
  undefine mshrs[m];
  mshrs[m].valid := false;
  end;
end;

-- Memory port. Two write-backs of one sector leave in the order they were
-- queued. Memory keeps requests to one address in order, so a write-back
-- is applied when it leaves.

ruleset e: WbEntry do
  rule "write-back leaves"
    wb_table[e].valid
    & !exists x: WbEntry do
        wb_table[e].behind[x] & wb_table[x].line = wb_table[e].line
      end
  ==>
  begin
    memory[wb_table[e].line] := wb_table[e].data;
    undefine wb_table[e];
    wb_table[e].valid := false;
    for x: WbEntry do
      if wb_table[x].valid then
        wb_table[x].behind[e] := false;
      end;
    end;
    for k: ReleaseSlot do
      if releases[k].valid then
        releases[k].wait_wb[e] := false;
      end;
    end;
  end;
end;

-- One outside write per acquire is enough to make any older copy stale,
-- and the limit leaves a stuck slice with no move but a repeated one
rule "other agent writes memory"
  !outside_written
==>
begin
  outside_written := true;
  flip(SHARED, 0);
  memory[SHARED][0] := 0;
  since_acquire[0] := true;
  for m: Mshr do
    if mshrs[m].valid & mshrs[m].line = SHARED then
      for i: ListIndex do
        if i < mshrs[m].count then
          mshrs[m].list[i].allowed[0][0] := true;
        end;
      end;
    end;
  end;
end;

-- Epoch unit: walker, sweep and release acknowledge

function walk_writes_back(w: Way): boolean;
begin
  return cache[w].state = Dirty
       & ((walking() & cache[w].stamp <= epoch_release)
          | (sweep_state = SweepLap & in_window(cache[w].stamp)));
end;

procedure raise_floor();
begin
  for w: Way do
    if cache[w].state != Invalid then
      assert !in_window(cache[w].stamp) "sector left below the new floor";
      cache[w].stamp := cache[w].stamp - WINDOW;
    end;
  end;
  for m: Mshr do
    if mshrs[m].valid then
      assert !in_window(mshrs[m].epoch) "MSHR left below the new floor";
      mshrs[m].epoch := mshrs[m].epoch - WINDOW;
    end;
  end;

  -- The sweep has cleared every clean sector stamped A or older
  if epoch_acquire_valid then
    if in_window(epoch_acquire) then
      epoch_acquire_valid := false;
      undefine epoch_acquire;
    else
      epoch_acquire := epoch_acquire - WINDOW;
    end;
  end;

  -- A bound below the floor selects nothing that the sweep has not written back
  if walking() then
    if in_window(epoch_release) then
      epoch_release := 0;
    else
      epoch_release := epoch_release - WINDOW;
    end;
  end;

  assert !in_window(epoch_current) "counter reached the floor";
  epoch_current := epoch_current - WINDOW;
end;

rule "walker step"
  (walking() | sweep_state = SweepLap) & (!walk_writes_back(walk_pos) | wb_room())
==>
var next: Way;
begin
  alias line: cache[walk_pos] do
    if walk_writes_back(walk_pos) then
      write_back(line.tag, line.data);
      line.state := Clean;
    end;
    if sweep_state = SweepLap & line.state != Invalid then
      if in_window(line.stamp) then
        if epoch_acquire_valid & line.stamp <= epoch_acquire then
          invalidate(walk_pos);
        else
          line.stamp := WINDOW;
        end;
      end;
    end;
  end;

  for k: ReleaseSlot do
    if releases[k].valid & releases[k].steps > 0 then
      releases[k].steps := releases[k].steps - 1;
      if releases[k].steps = 0 then
        for e: WbEntry do
          releases[k].wait_wb[e] := wb_table[e].valid;
        end;
      end;
    end;
  end;

  if sweep_state = SweepLap then
    sweep_steps := sweep_steps - 1;
    if sweep_steps = 0 then
      raise_floor();
      sweep_state := SweepIdle;
      undefine sweep_steps;
    end;
  end;

  if !walking() then
    undefine epoch_release;
  end;

  -- two ways, so the next position is the other one
  for w: Way do
    if w != walk_pos then
      next := w;
    end;
  end;
  walk_pos := next;
end;

rule "sweep starts"
  sweep_state = SweepIdle & epoch_current >= EPOCHS - WINDOW
==>
begin
  sweep_state := SweepDrain;
end;

rule "sweep lap starts"
  sweep_state = SweepDrain
  & !exists m: Mshr do mshrs[m].valid & in_window(mshrs[m].epoch) end
==>
begin
  sweep_state := SweepLap;
  sweep_steps := WAYS;
end;

ruleset k: ReleaseSlot do
  rule "acknowledge release"
    releases[k].valid & releases[k].steps = 0
    & !exists e: WbEntry do releases[k].wait_wb[e] end
  ==>
  begin
    for l: Line do
      for b: Byte do
        assert l = SHARED | releases[k].expected[l][b][memory[l][b]]
          "release acknowledged before an earlier store reached memory";
      end;
    end;
    answer(releases[k].id);
    undefine releases[k];
    releases[k].valid := false;
  end;
end;

startstate
var first: boolean;
begin
  undefine cache;
  for w: Way do
    cache[w].tagged := false;
    cache[w].state := Invalid;
  end;
  undefine mshrs;
  for m: Mshr do
    mshrs[m].valid := false;
  end;
  undefine wb_table;
  for e: WbEntry do
    wb_table[e].valid := false;
  end;
  undefine ingress;
  ingress.valid := false;

  epoch_current := 0;
  undefine epoch_release;
  undefine epoch_acquire;
  epoch_acquire_valid := false;
  first := true;
  for w: Way do
    if first then
      walk_pos := w;
      first := false;
    end;
  end;
  undefine releases;
  for k: ReleaseSlot do
    releases[k].valid := false;
  end;
  sweep_state := SweepIdle;
  undefine sweep_steps;

  for l: Line do
    for b: Byte do
      memory[l][b] := 0;
    end;
  end;
  since_acquire := exactly(0);
  outside_written := false;
  for id: RequestId do
    outstanding[id] := false;
  end;
end;

-- Ownership

invariant "one way per line"
  forall w: Way do forall x: Way do
    (w != x & cache[w].tagged & cache[x].tagged) -> cache[w].tag != cache[x].tag
  end end;

invariant "one MSHR per sector"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshrs[m].valid & mshrs[n].valid) -> mshrs[m].way != mshrs[n].way
  end end;

invariant "MSHR owns an empty sector of its line"
  forall m: Mshr do
    mshrs[m].valid ->
      (holds_line(mshrs[m].way, mshrs[m].line) & cache[mshrs[m].way].state = Invalid)
  end;

invariant "the shared line is never dirty"
  forall w: Way do
    holds_line(w, SHARED) -> cache[w].state != Dirty
  end;

-- Epochs stay between the floor and the counter

invariant "stamps not ahead of the counter"
  forall w: Way do
    cache[w].state != Invalid -> cache[w].stamp <= epoch_current
  end;

invariant "MSHR epochs not ahead of the counter"
  forall m: Mshr do
    mshrs[m].valid -> mshrs[m].epoch <= epoch_current
  end;

invariant "acquire epoch behind the counter"
  epoch_acquire_valid -> epoch_acquire < epoch_current;

invariant "release bound behind the counter"
  walking() -> epoch_release < epoch_current;

