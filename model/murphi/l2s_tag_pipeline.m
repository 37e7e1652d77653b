-- Brant-L2S tag pipeline and one bank, cycle by cycle, for one set

const
  WAYS: 2;
  LINES: 3;
  BYTES: 2;
  MSHRS: 2;
  LIST_DEPTH: 2;
  STORE_SLOTS: 2;
  WB_ENTRIES: 2;
  QUEUE_DEPTH: 2;
  INGRESS_DEPTH: 2;
  REQUESTS: 3;
  RELEASES: 2;
  -- The design's bound is eight cycles. Two is reached within the budget
  -- below, and the counter logic is the same.
  STARVE_LIMIT: 2;

  -- Requests in one run. A drained run only toggles finished_phase, so a
  -- state in which nothing but the clock can move, and the clock changes
  -- nothing, is a deadlock.
  BUDGET: 4;

  -- A request rewound this often is taken as a livelock
  REWIND_LIMIT: 4;

  -- Only this line takes stores. The others always hold zero data.
  STORE_LINE: 1;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Byte: 0..BYTES-1;
  Value: 0..1;
  Epoch: 0..BUDGET;
  Mshr: 0..MSHRS-1;
  ListIndex: 0..LIST_DEPTH-1;
  ListCount: 0..LIST_DEPTH;
  StoreSlot: 0..STORE_SLOTS-1;
  WbEntry: 0..WB_ENTRIES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Slot: 0..INGRESS_DEPTH-1;
  SlotCount: 0..INGRESS_DEPTH;
  RequestId: scalarset(REQUESTS);
  ReleaseSlot: 0..RELEASES-1;
  Steps: 0..WAYS;
  Budget: 0..BUDGET;
  Refused: 0..STARVE_LIMIT;

  SectorState: enum { Invalid, Clean, Dirty };
  ReqKind: enum { Load, PartialStore, FullStore, Release };
  OpKind: enum { Request, FillOp, ListOp, WalkStep };
  CmdKind: enum { CmdRead, CmdWrite, CmdMerge, CmdBuffer, CmdFill, CmdFillRead, CmdEvict };
  MshrPhase: enum { ReadOut, FillReady, Filling, Draining };
  WaitKind: enum { WaitLoad, WaitStore };

  SectorData: array [Byte] of Value;
  ByteMask: array [Byte] of boolean;

  -- Tag, sector state and timestamp of one way of the set
  Row: record
    tagged: boolean;
    tag: Line;
    state: SectorState;
    stamp: Epoch;
  end;
  Rows: array [Way] of Row;

  RowWrite: record
    valid: boolean;
    way: Way;
    row: Row;
  end;

  Command: record
    valid: boolean;
    kind: CmdKind;
    row: Way;
    id: RequestId;
    written: ByteMask;
    data: SectorData;
    read: SectorData;
    expect: SectorData;
    store_slot: StoreSlot;
    merge_count: ListCount;
    merge: array [ListIndex] of StoreSlot;
    entry: WbEntry;
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    slot: Slot;
    mshr: Mshr;
    index: ListIndex;
    way: Way;
    rows: Rows;
    write: RowWrite;
    command: Command;
  end;

  IngressEntry: record
    kind: ReqKind;
    id: RequestId;
    line: Line;
    written: ByteMask;
    data: SectorData;
  end;

  Waiter: record
    kind: WaitKind;
    id: RequestId;
    store_slot: StoreSlot;
    expect: SectorData;
  end;

  MshrEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    epoch: Epoch;
    phase: MshrPhase;
    count: ListCount;
    next: ListCount;
    list: array [ListIndex] of Waiter;
  end;

  StoreEntry: record
    valid: boolean;
    written: ByteMask;
    data: SectorData;
  end;

  WbTableEntry: record
    valid: boolean;
    line: Line;
    ready: boolean;
    data: SectorData;
    behind: array [WbEntry] of boolean;
  end;

  PendingRelease: record
    valid: boolean;
    id: RequestId;
    steps: Steps;
    wait_wb: array [WbEntry] of boolean;
  end;

var
  -- tag arrays and pipeline
  array_rows: Rows;
  last_write: RowWrite;
  -- the op in cycle 2 (rows out), 3 (compare register) and 4 (decision register)
  stage: array [2..4] of Op;

  -- ingress: a ring of entries, the issue pointer counts from the head
  ingress: array [Slot] of IngressEntry;
  ingress_head: Slot;
  ingress_count: SlotCount;
  issue_offset: SlotCount;
  stall: boolean;
  rewinds: 0..REWIND_LIMIT;

  -- tag tables
  mshrs: array [Mshr] of MshrEntry;
  store_used: array [StoreSlot] of boolean;
  wb_table: array [WbEntry] of WbTableEntry;
  bank_credits: QueueCount;

  -- epoch unit and walker
  epoch_current: Epoch;
  epoch_release: Epoch;
  releases: array [ReleaseSlot] of PendingRelease;
  walk_pos: Way;
  walk_reserved: boolean;
  refused: Refused;

  -- station S1, bank queue, bank pipeline (cycles 7, 8, 9) and bank storage
  station: Command;
  queue: array [QueueIndex] of Command;
  queue_count: QueueCount;
  bank: array [7..9] of Command;
  bank_rows: array [Way] of SectorData;
  store_buffer: array [StoreSlot] of StoreEntry;
  fill_register: SectorData;

  -- memory port, memory and requester
  fill_valid: boolean;
  fill_mshr: Mshr;
  fill_data: SectorData;
  memory: array [Line] of SectorData;
  outstanding: array [RequestId] of boolean;
  budget: Budget;
  reference: SectorData;
  finished_phase: boolean;

-- Functions

function zero(): SectorData;
var d: SectorData;
begin
  for b: Byte do
    d[b] := 0;
  end;
  return d;
end;

function ingress_slot(offset: SlotCount): Slot;
begin
  return (ingress_head + offset) % INGRESS_DEPTH;
end;

function walking(): boolean;
begin
  return exists k: ReleaseSlot do releases[k].valid & releases[k].steps > 0 end;
end;

function in_pipeline(kind: OpKind): boolean;
begin
  return exists s: 2..4 do stage[s].valid & stage[s].kind = kind end;
end;

function apply(rows: Rows; w: RowWrite): Rows;
var r: Rows;
begin
  r := rows;
  if w.valid then
    r[w.way] := w.row;
  end;
  return r;
end;

function wb_free_count(): 0..WB_ENTRIES;
var n: 0..WB_ENTRIES;
begin
  n := 0;
  for e: WbEntry do
    if !wb_table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function wb_holds(l: Line): boolean;
begin
  return exists e: WbEntry do wb_table[e].valid & wb_table[e].line = l end;
end;

function stores_waiting(): boolean;
begin
  return exists m: Mshr do
    mshrs[m].valid & mshrs[m].phase != Draining
    & exists i: ListIndex do i < mshrs[m].count & mshrs[m].list[i].kind = WaitStore end
  end;
end;

function store_slot_free(): boolean;
begin
  return exists s: StoreSlot do !store_used[s] end;
end;

procedure answer(id: RequestId);
begin
  assert outstanding[id] "response for a request that is not outstanding";
  outstanding[id] := false;
end;

procedure check_data(expect: SectorData; data: SectorData);
begin
  assert expect = data "read returned data an in-order slice would not";
end;

-- Decisions, made in cycle 3 from the rows the op holds

function find_way(rows: Rows; l: Line): 0..WAYS;
begin
  for w: Way do
    if rows[w].tagged & rows[w].tag = l then
      return w;
    end;
  end;
  return WAYS;
end;

function mshr_on(w: Way): 0..MSHRS;
begin
  for m: Mshr do
    if mshrs[m].valid & mshrs[m].way = w then
      return m;
    end;
  end;
  return MSHRS;
end;

function load_waiting(m: Mshr): boolean;
begin
  return exists i: ListIndex do i < mshrs[m].count & mshrs[m].list[i].kind = WaitLoad end;
end;

function free_mshr(): 0..MSHRS;
begin
  for m: Mshr do
    if !mshrs[m].valid then
      return m;
    end;
  end;
  return MSHRS;
end;

-- Whether the request would be rewound, from the rows the op holds
function must_rewind(e: IngressEntry; rows: Rows): boolean;
var
  w: 0..WAYS;
  m: 0..MSHRS;
begin
  if e.kind = Release then
    return stores_waiting() | !exists k: ReleaseSlot do !releases[k].valid end;
  end;
  w := find_way(rows, e.line);
  if w = WAYS then
    return true;
  end;
  if rows[w].state != Invalid then
    return false;
  end;
  m := mshr_on(w);
  if m != MSHRS then
    if mshrs[m].phase = Draining | mshrs[m].count = LIST_DEPTH then
      return true;
    end;
    if e.kind != Load & (load_waiting(m) | !store_slot_free()) then
      return true;
    end;
    return false;
  end;
  if wb_holds(e.line) then
    return true;
  end;
  if e.kind = FullStore then
    return false;
  end;
  return free_mshr() = MSHRS | (e.kind = PartialStore & !store_slot_free());
end;

-- Whether the stall after a rewind still holds. A line miss waits only
-- until some way can be taken.
function can_evict(rows: Rows; w: Way): boolean;
begin
  return mshr_on(w) = MSHRS
       & (rows[w].state != Dirty | wb_free_count() > 1 | (wb_free_count() = 1 & !walk_reserved));
end;

function stalled(e: IngressEntry; rows: Rows): boolean;
begin
  if e.kind != Release & find_way(rows, e.line) = WAYS then
    return !exists w: Way do can_evict(rows, w) end;
  end;
  return must_rewind(e, rows);
end;

-- The replacement choice is free among the ways that can be taken
function pick_victim(rows: Rows; preferred: Way): 0..WAYS;
begin
  if can_evict(rows, preferred) then
    return preferred;
  end;
  for w: Way do
    if can_evict(rows, w) then
      return w;
    end;
  end;
  return WAYS;
end;

function same_rows(a: Rows; b: Rows): boolean;
begin
  return forall w: Way do
    a[w].tagged = b[w].tagged
    & (a[w].tagged -> a[w].tag = b[w].tag)
    & a[w].state = b[w].state
    & (a[w].state = Dirty -> a[w].stamp = b[w].stamp)
  end;
end;

-- Architectural rows: the array plus the write in the decision register
function current_rows(): Rows;
begin
  return apply(array_rows, stage[4].write);
end;

function owns_empty_way(m: Mshr): boolean;
var rows: Rows;
begin
  rows := current_rows();
  return rows[mshrs[m].way].tagged
       & rows[mshrs[m].way].tag = mshrs[m].line
       & rows[mshrs[m].way].state = Invalid;
end;

function drained(): boolean;
begin
  return ingress_count = 0 & forall id: RequestId do !outstanding[id] end;
end;

-- Issue mux

function list_claim(): 0..MSHRS;
begin
  for m: Mshr do
    if mshrs[m].valid & mshrs[m].phase = Draining & mshrs[m].next < mshrs[m].count then
      return m;
    end;
  end;
  return MSHRS;
end;

function fill_claim(): boolean;
begin
  return fill_valid & !in_pipeline(FillOp) & !in_pipeline(ListOp)
       & !exists m: Mshr do mshrs[m].valid & mshrs[m].phase = Draining end;
end;

function walk_claim(): boolean;
begin
  return walking() & !in_pipeline(WalkStep) & wb_free_count() > 0;
end;

-- Bank, one cycle

procedure bank_cycle();
var
  head: Command;
  data: SectorData;
  held: boolean;
  accesses: 0..2;
begin
  accesses := 0;

  -- cycle 9: output register, and the write of a read-modify-write
  alias out: bank[9] do
    if out.valid then
      if out.kind = CmdRead | out.kind = CmdFillRead then
        check_data(out.expect, out.read);
        answer(out.id);
      elsif out.kind = CmdEvict then
        check_data(out.expect, out.read);
        wb_table[out.entry].ready := true;
        wb_table[out.entry].data := out.read;
      elsif out.kind = CmdMerge then
        bank_rows[out.row] := out.read;
        accesses := accesses + 1;
        answer(out.id);
      end;
    end;
  end;

  -- cycle 8: merge
  bank[9] := bank[8];
  if bank[9].valid & bank[9].kind = CmdMerge then
    for b: Byte do
      if bank[9].written[b] then
        bank[9].read[b] := bank[9].data[b];
      end;
    end;
  end;
  bank[8] := bank[7];

  -- Hold the head on a row whose read-modify-write has read but not
  -- written, and in the cycle that write takes the macro port.
  held := false;
  if queue_count > 0 & queue[0].kind != CmdBuffer & queue[0].kind != CmdFillRead then
    for s: 7..9 do
      if bank[s].valid & bank[s].kind = CmdMerge & bank[s].row = queue[0].row then
        held := true;
      end;
    end;
    if accesses > 0 then
      held := true;
    end;
  end;

  -- cycle 6: head of the queue drives the macros
  undefine bank[7];
  bank[7].valid := false;
  if queue_count > 0 & !held then
    head := queue[0];
    if head.kind = CmdRead | head.kind = CmdEvict | head.kind = CmdMerge then
      head.read := bank_rows[head.row];
      accesses := accesses + 1;
    elsif head.kind = CmdWrite then
      bank_rows[head.row] := head.data;
      accesses := accesses + 1;
      answer(head.id);
    elsif head.kind = CmdFill then
      data := head.data;
      for i: ListIndex do
        if i < head.merge_count then
          for b: Byte do
            if store_buffer[head.merge[i]].written[b] then
              data[b] := store_buffer[head.merge[i]].data[b];
            end;
          end;
        end;
      end;
      bank_rows[head.row] := data;
      fill_register := data;
      accesses := accesses + 1;
    elsif head.kind = CmdBuffer then
      store_buffer[head.store_slot].valid := true;
      store_buffer[head.store_slot].written := head.written;
      store_buffer[head.store_slot].data := head.data;
    elsif head.kind = CmdFillRead then
      head.read := fill_register;
    end;

    bank[7] := head;
    for i: QueueIndex do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
    bank_credits := bank_credits + 1;
  end;
  assert accesses <= 1 "two accesses to the bank macros in one cycle";

  -- cycle 5 to 6: station S1 into the queue
  if station.valid then
    queue[queue_count] := station;
    queue_count := queue_count + 1;
  end;
end;

-- Tag, cycle 3: decide from the compare register and the decision register

procedure allocate_wb(l: Line; var entry: WbEntry);
var done: boolean;
begin
  done := false;
  for e: WbEntry do
    if !done & !wb_table[e].valid then
      wb_table[e].valid := true;
      wb_table[e].line := l;
      wb_table[e].ready := false;
      for x: WbEntry do
        wb_table[e].behind[x] := wb_table[x].valid & x != e;
      end;
      entry := e;
      done := true;
    end;
  end;
  assert done "write-back table overflow";
end;

function take_store_slot(): StoreSlot;
var slot: StoreSlot;
begin
  undefine slot;
  for s: StoreSlot do
    if !store_used[s] & isundefined(slot) then
      slot := s;
    end;
  end;
  return slot;
end;

function expected(l: Line): SectorData;
begin
  if l = STORE_LINE then
    return reference;
  end;
  return zero();
end;

procedure store_row(var op: Op; w: Way; rows: Rows);
begin
  op.write.valid := true;
  op.write.way := w;
  op.write.row := rows[w];
  if rows[w].state != Dirty then
    op.write.row.stamp := epoch_current;
  end;
  op.write.row.state := Dirty;
end;

procedure accept_store(e: IngressEntry);
begin
  for b: Byte do
    if e.written[b] then
      reference[b] := e.data[b];
    end;
  end;
end;

function bubble(): Op;
var op: Op;
begin
  undefine op;
  op.valid := false;
  op.write.valid := false;
  op.command.valid := false;
  return op;
end;

procedure drop_younger_requests(var op: Op);
begin
  if op.valid & op.kind = Request then
    op := bubble();
    bank_credits := bank_credits + 1;
  end;
end;

-- Returns true when the request was rewound
function decide_request(var op: Op; rows: Rows; preferred: Way): boolean;
var
  e: IngressEntry;
  victim: 0..WAYS;
  w: 0..WAYS;
  m: 0..MSHRS;
  slot: StoreSlot;
  k: 0..RELEASES;
begin
  e := ingress[op.slot];
  assert op.slot = ingress_head "decision out of request order";

  if must_rewind(e, rows) then
    -- a line miss takes a way that has no fill in flight, writing back its
    -- dirty sector, and replays as a sector miss
    victim := WAYS;
    if e.kind != Release & find_way(rows, e.line) = WAYS then
      victim := pick_victim(rows, preferred);
    end;
    if victim != WAYS then
      if rows[victim].state = Dirty then
        op.command.valid := true;
        op.command.kind := CmdEvict;
        op.command.row := victim;
        op.command.expect := expected(rows[victim].tag);
        allocate_wb(rows[victim].tag, op.command.entry);
      end;
      op.write.valid := true;
      op.write.way := victim;
      op.write.row.tagged := true;
      op.write.row.tag := e.line;
      op.write.row.state := Invalid;
    end;
    return true;
  end;

  if e.kind = Release then
    k := 0;
    for r: ReleaseSlot do
      if !releases[r].valid & k = 0 then
        releases[r].valid := true;
        releases[r].id := e.id;
        releases[r].steps := WAYS;
        for x: WbEntry do
          releases[r].wait_wb[x] := false;
        end;
        k := 1;
      end;
    end;
    epoch_release := epoch_current;
    epoch_current := epoch_current + 1;
    return false;
  end;

  w := find_way(rows, e.line);
  if rows[w].state != Invalid then
    op.command.valid := true;
    op.command.row := w;
    op.command.id := e.id;
    if e.kind = Load then
      op.command.kind := CmdRead;
      op.command.expect := expected(e.line);
    else
      if e.kind = FullStore then
        op.command.kind := CmdWrite;
      else
        op.command.kind := CmdMerge;
      end;
      op.command.written := e.written;
      op.command.data := e.data;
      store_row(op, w, rows);
      accept_store(e);
    end;
    return false;
  end;

  m := mshr_on(w);
  if m = MSHRS & e.kind = FullStore then
    op.command.valid := true;
    op.command.kind := CmdWrite;
    op.command.row := w;
    op.command.id := e.id;
    op.command.written := e.written;
    op.command.data := e.data;
    store_row(op, w, rows);
    accept_store(e);
    return false;
  end;

  if m = MSHRS then
    m := free_mshr();
    mshrs[m].valid := true;
    mshrs[m].line := e.line;
    mshrs[m].way := w;
    mshrs[m].epoch := epoch_current;
    mshrs[m].phase := ReadOut;
    mshrs[m].count := 0;
    mshrs[m].next := 0;
  end;

  alias entry: mshrs[m].list[mshrs[m].count] do
    entry.id := e.id;
    if e.kind = Load then
      entry.kind := WaitLoad;
      entry.expect := expected(e.line);
    else
      slot := take_store_slot();
      store_used[slot] := true;
      entry.kind := WaitStore;
      entry.store_slot := slot;
      op.command.valid := true;
      op.command.kind := CmdBuffer;
      op.command.store_slot := slot;
      op.command.written := e.written;
      op.command.data := e.data;
      accept_store(e);
    end;
  end;
  mshrs[m].count := mshrs[m].count + 1;
  return false;
end;

procedure decide_fill(var op: Op; rows: Rows);
var
  stored: boolean;
begin
  alias entry: mshrs[op.mshr] do
    assert rows[entry.way].tagged & rows[entry.way].tag = entry.line
           & rows[entry.way].state = Invalid "fill into a way that changed line";
    assert fill_valid & fill_mshr = op.mshr "fill op without its fill";
    op.command.valid := true;
    op.command.kind := CmdFill;
    op.command.row := entry.way;
    op.command.data := fill_data;
    op.command.merge_count := 0;
    stored := false;
    for i: ListIndex do
      if i < entry.count & entry.list[i].kind = WaitStore then
        op.command.merge[op.command.merge_count] := entry.list[i].store_slot;
        op.command.merge_count := op.command.merge_count + 1;
        store_used[entry.list[i].store_slot] := false;
        stored := true;
      end;
    end;
    op.write.valid := true;
    op.write.way := entry.way;
    op.write.row := rows[entry.way];
    if stored then
      op.write.row.state := Dirty;
      op.write.row.stamp := entry.epoch;
    else
      op.write.row.state := Clean;
    end;
    entry.phase := Draining;
  end;
  undefine fill_data;
  undefine fill_mshr;
  fill_valid := false;
end;

procedure decide_list(var op: Op);
begin
  alias entry: mshrs[op.mshr] do
    alias waiter: entry.list[op.index] do
      if waiter.kind = WaitLoad then
        op.command.valid := true;
        op.command.kind := CmdFillRead;
        op.command.id := waiter.id;
        op.command.expect := waiter.expect;
      else
        answer(waiter.id);
      end;
    end;
    if op.index = entry.count - 1 then
      undefine entry;
      entry.valid := false;
    end;
  end;
end;

procedure decide_walk(var op: Op; rows: Rows);
begin
  alias row: rows[op.way] do
    if row.state = Dirty & row.stamp <= epoch_release then
      op.command.valid := true;
      op.command.kind := CmdEvict;
      op.command.row := op.way;
      op.command.expect := expected(row.tag);
      allocate_wb(row.tag, op.command.entry);
      op.write.valid := true;
      op.write.way := op.way;
      op.write.row := row;
      op.write.row.state := Clean;
      undefine op.write.row.stamp;
    end;
  end;
  walk_reserved := false;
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
  if !walking() then
    undefine epoch_release;
  end;
end;

-- One clock cycle of the slice

ruleset victim: Way do
  rule "clock"
    true
  ==>
  var
    issued: Op;
    decided: Op;
    compared: Op;
    view: Rows;
    rewound: boolean;
    urgent: 0..MSHRS;
    grant_walk: boolean;
  begin
    -- issue mux, from the state at the start of the cycle
    issued := bubble();
    grant_walk := false;
    urgent := list_claim();
    if bank_credits > 0 then
      if urgent != MSHRS then
        issued.valid := true;
        issued.kind := ListOp;
        issued.mshr := urgent;
        issued.index := mshrs[urgent].next;
        mshrs[urgent].next := mshrs[urgent].next + 1;
      elsif fill_claim() then
        issued.valid := true;
        issued.kind := FillOp;
        issued.mshr := fill_mshr;
        mshrs[fill_mshr].phase := Filling;
      elsif walk_claim() & refused = STARVE_LIMIT then
        grant_walk := true;
      elsif !stall & issue_offset < ingress_count then
        issued.valid := true;
        issued.kind := Request;
        issued.slot := ingress_slot(issue_offset);
        issue_offset := issue_offset + 1;
      elsif walk_claim() then
        grant_walk := true;
      end;
    end;
    if grant_walk then
      issued.valid := true;
      issued.kind := WalkStep;
      issued.way := walk_pos;
      walk_pos := (walk_pos + 1) % WAYS;
      walk_reserved := true;
    end;
    if walk_claim() & !grant_walk then
      if refused < STARVE_LIMIT then
        refused := refused + 1;
      end;
    else
      refused := 0;
    end;
    if issued.valid then
      issued.rows := array_rows;
      bank_credits := bank_credits - 1;
    end;

    -- bank cycles 6 to 9, then station S1 takes the decision register
    bank_cycle();
    station := stage[4].command;

    -- cycle 3: decide, with the decision register bypassed
    decided := stage[3];
    rewound := false;
    if decided.valid then
      assert same_rows(decided.rows, array_rows) "op holds a row that an older op has changed";
      view := apply(decided.rows, stage[4].write);
      if decided.kind = Request then
        rewound := decide_request(decided, view, victim);
      elsif decided.kind = FillOp then
        decide_fill(decided, view);
      elsif decided.kind = ListOp then
        decide_list(decided);
      else
        decide_walk(decided, view);
      end;
      if !decided.command.valid then
        bank_credits := bank_credits + 1;
      end;
      undefine decided.rows;
    end;

    -- cycle 2: compare, with the decision register and last cycle's write bypassed
    compared := stage[2];
    if compared.valid then
      compared.rows := apply(apply(compared.rows, last_write), stage[4].write);
    end;

    -- cycle 4: array write
    array_rows := apply(array_rows, stage[4].write);
    last_write := stage[4].write;

    -- advance
    stage[4] := decided;
    stage[3] := compared;
    stage[2] := issued;

    if rewound then
      drop_younger_requests(stage[3]);
      drop_younger_requests(stage[2]);
      issue_offset := 0;
      stall := true;
      assert rewinds < REWIND_LIMIT "request rewound without end";
      rewinds := rewinds + 1;
    elsif decided.valid & decided.kind = Request then
      rewinds := 0;
      ingress_head := (ingress_head + 1) % INGRESS_DEPTH;
      ingress_count := ingress_count - 1;
      issue_offset := issue_offset - 1;
    end;
    if decided.valid & decided.kind = Request & !rewound then
      undefine ingress[decided.slot];
    end;

    -- the stall holds while the rewound request would be rewound again
    if stall then
      stall := ingress_count > 0
             & stalled(ingress[ingress_head], apply(array_rows, stage[4].write));
    end;

    -- release acknowledge
    for k: ReleaseSlot do
      if releases[k].valid & releases[k].steps = 0
         & !exists e: WbEntry do releases[k].wait_wb[e] end then
        answer(releases[k].id);
        undefine releases[k];
        releases[k].valid := false;
      end;
    end;
  end;
end;

-- Requester

procedure arrive(kind: ReqKind; id: RequestId; l: Line);
begin
  alias e: ingress[ingress_slot(ingress_count)] do
    e.kind := kind;
    e.id := id;
    e.line := l;
  end;
  ingress_count := ingress_count + 1;
  outstanding[id] := true;
  budget := budget - 1;
end;

ruleset id: RequestId; l: Line do
  rule "load arrives"
    budget > 0 & ingress_count < INGRESS_DEPTH & !outstanding[id]
  ==>
  begin
    arrive(Load, id, l);
  end;
end;

ruleset id: RequestId; b: Byte; v: Value do
  rule "partial store arrives"
    budget > 0 & ingress_count < INGRESS_DEPTH & !outstanding[id]
  ==>
  begin
    alias e: ingress[ingress_slot(ingress_count)] do
      for x: Byte do
        e.written[x] := (x = b);
      end;
      e.data[b] := v;
    end;
    arrive(PartialStore, id, STORE_LINE);
  end;
end;

ruleset id: RequestId; v: Value do
  rule "full store arrives"
    budget > 0 & ingress_count < INGRESS_DEPTH & !outstanding[id]
  ==>
  begin
    alias e: ingress[ingress_slot(ingress_count)] do
      for x: Byte do
        e.written[x] := true;
        e.data[x] := v;
      end;
    end;
    arrive(FullStore, id, STORE_LINE);
  end;
end;

ruleset id: RequestId do
  rule "release arrives"
    budget > 0 & ingress_count < INGRESS_DEPTH & !outstanding[id]
  ==>
  begin
    arrive(Release, id, STORE_LINE);
    undefine ingress[ingress_slot(ingress_count - 1)].line;
  end;
end;

-- Memory

ruleset m: Mshr do
  rule "memory returns a fill"
    mshrs[m].valid & mshrs[m].phase = ReadOut & !fill_valid
  ==>
  begin
    fill_valid := true;
    fill_mshr := m;
    fill_data := memory[mshrs[m].line];
    mshrs[m].phase := FillReady;
  end;
end;

ruleset e: WbEntry do
  rule "write-back leaves"
    wb_table[e].valid & wb_table[e].ready
    & !exists x: WbEntry do wb_table[e].behind[x] & wb_table[x].line = wb_table[e].line end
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

startstate
begin
  undefine array_rows;
  for w: Way do
    array_rows[w].tagged := false;
    array_rows[w].state := Invalid;
  end;
  undefine last_write;
  last_write.valid := false;
  for s: 2..4 do
    stage[s] := bubble();
  end;

  undefine ingress;
  ingress_head := 0;
  ingress_count := 0;
  issue_offset := 0;
  stall := false;
  rewinds := 0;

  undefine mshrs;
  for m: Mshr do
    mshrs[m].valid := false;
  end;
  for s: StoreSlot do
    store_used[s] := false;
  end;
  undefine wb_table;
  for e: WbEntry do
    wb_table[e].valid := false;
  end;
  bank_credits := QUEUE_DEPTH;

  epoch_current := 0;
  undefine epoch_release;
  undefine releases;
  for k: ReleaseSlot do
    releases[k].valid := false;
  end;
  walk_pos := 0;
  walk_reserved := false;
  refused := 0;

  undefine station;
  station.valid := false;
  undefine queue;
  queue_count := 0;
  undefine bank;
  for s: 7..9 do
    bank[s].valid := false;
  end;
  for w: Way do
    bank_rows[w] := zero();
  end;
  undefine store_buffer;
  for s: StoreSlot do
    store_buffer[s].valid := false;
  end;
  fill_register := zero();

  fill_valid := false;
  undefine fill_mshr;
  undefine fill_data;
  for l: Line do
    memory[l] := zero();
  end;
  for id: RequestId do
    outstanding[id] := false;
  end;
  budget := BUDGET;
  reference := zero();
  finished_phase := false;
end;

rule "run finished"
  budget = 0 & drained()
==>
begin
  finished_phase := !finished_phase;
end;

-- Ownership

invariant "one way per line"
  forall w: Way do forall x: Way do
    (w != x & array_rows[w].tagged & array_rows[x].tagged) -> array_rows[w].tag != array_rows[x].tag
  end end;

invariant "one MSHR per way"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshrs[m].valid & mshrs[n].valid) -> mshrs[m].way != mshrs[n].way
  end end;

invariant "a waiting MSHR owns an empty way of its line"
  forall m: Mshr do
    (mshrs[m].valid & mshrs[m].phase != Draining)
      -> owns_empty_way(m)
  end;

