-- -----------------------------------------------------------------------------
-- lookup_pipe.m : lookup pipeline cycle by cycle with its tables
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

const
  LINES        : 2;     -- line addresses, both in the one set
  WAYS         : 1;
  FLOWS        : 2;
  ENTRIES      : 2;
  TARGETS      : 2;
  QUEUE        : 3;     -- input queue
  PENDING      : 2;     -- requests a flow may have in flight
  DOWN_DEPTH   : 2;     -- accepted fills and snoops
  READ_DEPTH   : 2;
  SNOOPS_OUT   : 2;
  REQUESTS     : 3;     -- core requests in one run
  WRITES       : 1;     -- writes by other agents in one run
  ATOMICS      : true;
  IDLE_CYCLES  : true;  -- the arbiter may leave cycle 1 empty
  CHECK_R2     : false; -- cover a put held for its line's entry, then joining
  TAG_ERRORS   : 1;     -- correctable errors met by tag reads in one run
  CHECK_E3     : false; -- cover an issue again that finds another entry first

  -- Each switch below keeps one rule of the design. Set false, it removes
  -- that rule, and the run must then fail.
  FIX_SAME_SET       : true;    -- row write squashes cycle 1 of its set
  FIX_MASK_CLEAR     : true;    -- mask cleared after an E merge
  FIX_SHARED_PUT_ERR : true;    -- failed put invalidates its shared way
  HOLD_MISS_ON_WB    : true;    -- line in the eviction slot turns a miss away
  FIX_ONE_ENTRY      : true;    -- one live entry per line
  FIX_SAME_SOURCE    : true;    -- held row only for the operation that met the error

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Line     : scalarset(LINES);
  Flow     : scalarset(FLOWS);
  Way      : 0..WAYS-1;
  EntryId  : 0..ENTRIES-1;
  EntryRef : 0..ENTRIES;        -- ENTRIES means none
  Value    : 0..1;

  WayState : enum { INV, SHR, EXC, MOD };
  Op       : enum { OP_GET, OP_PUT, OP_ATOMIC };
  ReadType : enum { READ_SHARED, READ_OWN };
  Grant    : enum { GRANT_ERROR, GRANT_S, GRANT_E };
  SnpType  : enum { INVALIDATE, DOWNGRADE };
  WbKind   : enum { EVICT, SNOOP };
  DownKind : enum { FILL, SNP };
  Phase    : enum { MISS, REPLAY };
  HostDir  : enum { DIR_I, DIR_S, DIR_E };
  Kind     : enum { K_REQ, K_DOWN, K_REPLAY };
  Source   : enum { SRC_QUEUE, SRC_DOWN, SRC_REPLAY };
  R2Phase  : enum { R2_NONE, R2_HELD, R2_JOINED };

  Request : record
    flow  : Flow;
    op    : Op;
    line  : Line;
  end;

  Target : record
    flow : Flow;
    op   : Op;
  end;

  Entry : record
    live     : boolean;
    line     : Line;
    way      : Way;
    phase    : Phase;
    want     : ReadType;
    sent     : boolean;
    mask     : boolean;
    failed   : boolean;
    after    : EntryRef;
    count    : 0..TARGETS;
    targets  : array [0..TARGETS-1] of Target;
    unsure   : boolean;   -- marked bytes of a put not yet performed (check only)
  end;

  DownMsg : record
    kind  : DownKind;
    id    : EntryId;
    grant : Grant;
    data  : Value;
    snoop : SnpType;
    line  : Line;
  end;

  -- cycles 1 and 2, with the tag row as read at the end of cycle 1, or the
  -- held row of an issue again
  Early : record
    valid    : boolean;
    kind     : Kind;
    request  : Request;
    down     : DownMsg;
    id       : EntryId;
    held     : boolean;
    tagerror : boolean;
    rowstate : array [Way] of WayState;
    rowtag   : array [Way] of Line;
  end;

  WriteUse : enum { W_PUT, W_ATOMIC, W_FILL };

  -- cycle 3: tag write, data read and what the read feeds
  Late : record
    valid    : boolean;
    tagwrite : boolean;
    repair   : boolean;   -- corrected row written back, no way changed
    tway     : Way;
    tstate   : WayState;
    ttag     : Line;
    dread    : boolean;
    dway     : Way;
    respond  : boolean;
    rflow    : Flow;
    rop      : Op;
    rline    : Line;
    rcheck   : boolean;   -- the response carries the read value
    toslot   : boolean;   -- the read value goes to the eviction slot
    write    : boolean;
    wuse     : WriteUse;
    wvalue   : Value;
    wkeep    : boolean;   -- fill keeps the marked bytes
    performs : boolean;
    wline    : Line;
    answer   : boolean;
    ahit     : boolean;
    adirty   : boolean;
    await    : boolean;
    aline    : Line;
  end;

  -- cycles 4 to 6 of a row write
  RowWrite : record
    valid    : boolean;
    way      : Way;
    value    : Value;
    performs : boolean;
    line     : Line;
  end;

  Slot : record
    valid   : boolean;
    kind    : WbKind;
    line    : Line;
    hasdata : boolean;
    data    : Value;
  end;

  Outstanding : record
    line : Line;
    op   : Op;
  end;

  ReadMsg : record
    id   : EntryId;
    kind : ReadType;
    line : Line;
  end;

  Answer : record
    hit    : boolean;
    dirty  : boolean;
    waitwb : boolean;
  end;

  SentSnoop : record
    line   : Line;
    snoop  : SnpType;
    wbseen : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- tables
  tagstate  : array [Way] of WayState;
  tagline   : array [Way] of Line;
  rowdata   : array [Way] of Value;
  entry     : array [EntryId] of Entry;
  age       : array [0..ENTRIES-1] of EntryId;
  nage      : 0..ENTRIES;
  slot      : Slot;

  -- input queue and pipeline
  queue     : array [0..QUEUE-1] of Request;
  nqueue    : 0..QUEUE;
  qissue    : 0..QUEUE;
  dissue    : 0..DOWN_DEPTH;
  parked    : boolean;      -- queue head turned away, nothing changed since
  dparked   : boolean;      -- snoop waiting for a slot, nothing changed since
  c1        : Early;
  c2        : Early;
  c3        : Late;
  c4        : RowWrite;
  c5        : RowWrite;
  c6        : RowWrite;

  -- issue again after a tag error, with the corrected row of the lookup
  -- register. The check keeps the entry also when FIX_SAME_SOURCE is cleared.
  recirc     : boolean;
  recirckind : Kind;
  recircid   : EntryId;
  heldstate  : array [Way] of WayState;
  heldtag    : array [Way] of Line;
  errors     : 0..TAG_ERRORS;

  -- core side of each flow
  pending   : array [Flow] of array [0..PENDING-1] of Outstanding;
  npending  : array [Flow] of 0..PENDING;

  -- host link
  reads     : array [0..READ_DEPTH-1] of ReadMsg;
  nreads    : 0..READ_DEPTH;
  down      : array [0..DOWN_DEPTH-1] of DownMsg;
  ndown     : 0..DOWN_DEPTH;
  answers   : array [0..SNOOPS_OUT-1] of Answer;
  nanswers  : 0..SNOOPS_OUT;

  -- host
  memory    : array [Line] of Value;
  dir       : array [Line] of HostDir;
  hostread  : array [EntryId] of boolean;
  hostkind  : array [EntryId] of ReadType;
  hostline  : array [EntryId] of Line;
  snoops    : array [0..SNOOPS_OUT-1] of SentSnoop;
  nsnoops   : 0..SNOOPS_OUT;

  -- checks
  truth     : array [Line] of Value;
  issued    : 0..REQUESTS;
  written   : 0..WRITES;
  r2        : R2Phase;

-- -----------------------------------------------------------------------------
-- Table helpers
-- -----------------------------------------------------------------------------

function HoldsFlow(e: EntryId; f: Flow): boolean;
begin
  for t := 0 to TARGETS-1 do
    if t < entry[e].count then
      if entry[e].targets[t].flow = f then
        return true;
      end;
    end;
  end;
  return false;
end;

function HoldsReader(e: EntryId): boolean;
begin
  for t := 0 to TARGETS-1 do
    if t < entry[e].count then
      if entry[e].targets[t].op != OP_PUT then
        return true;
      end;
    end;
  end;
  return false;
end;

function EntryOf(l: Line): EntryRef;
begin
  for e: EntryId do
    if entry[e].live & entry[e].line = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function Youngest(f: Flow): EntryRef;
var found: EntryRef;
begin
  found := ENTRIES;
  for i := 0 to ENTRIES-1 do
    if i < nage then
      if HoldsFlow(age[i], f) then
        found := age[i];
      end;
    end;
  end;
  return found;
end;

function FreeEntry(): EntryRef;
begin
  for e: EntryId do
    if !entry[e].live & !hostread[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

function Reserved(w: Way): boolean;
begin
  for e: EntryId do
    if entry[e].live & entry[e].way = w then
      return true;
    end;
  end;
  return false;
end;

procedure Allocate(e: EntryId; l: Line; w: Way; ph: Phase; k: ReadType; waitfor: EntryRef);
begin
  undefine entry[e];
  entry[e].live := true;
  entry[e].line := l;
  entry[e].way := w;
  entry[e].phase := ph;
  if ph = MISS then
    entry[e].want := k;
    entry[e].sent := false;
  end;
  entry[e].mask := false;
  entry[e].unsure := false;
  entry[e].failed := false;
  entry[e].after := waitfor;
  entry[e].count := 0;
  age[nage] := e;
  nage := nage + 1;
end;

procedure AddTarget(e: EntryId; f: Flow; o: Op);
begin
  entry[e].targets[entry[e].count].flow := f;
  entry[e].targets[entry[e].count].op := o;
  entry[e].count := entry[e].count + 1;
end;

procedure ClearEntry(e: EntryId);
var j: 0..ENTRIES;
begin
  undefine entry[e];
  entry[e].live := false;
  j := 0;
  for i := 0 to ENTRIES-1 do
    if i < nage then
      if age[i] != e then
        age[j] := age[i];
        j := j + 1;
      end;
    end;
  end;
  nage := j;
  for i := 0 to ENTRIES-1 do
    if i >= nage then
      undefine age[i];
    end;
  end;
  for o: EntryId do
    if entry[o].live & entry[o].after = e then
      entry[o].after := ENTRIES;
    end;
  end;
end;

procedure PopTarget(e: EntryId);
begin
  for t := 0 to TARGETS-2 do
    entry[e].targets[t] := entry[e].targets[t+1];
  end;
  undefine entry[e].targets[TARGETS-1];
  entry[e].count := entry[e].count - 1;
  if entry[e].count = 0 then
    ClearEntry(e);
  end;
end;

procedure TurnToMiss(e: EntryId; k: ReadType);
begin
  entry[e].phase := MISS;
  entry[e].want := k;
  entry[e].sent := false;
end;

procedure Respond(f: Flow; o: Op; l: Line);
begin
  assert npending[f] > 0 "response with nothing in flight";
  assert pending[f][0].line = l & pending[f][0].op = o "response out of flow order";
  for i := 0 to PENDING-2 do
    pending[f][i] := pending[f][i+1];
  end;
  undefine pending[f][PENDING-1];
  npending[f] := npending[f] - 1;
end;

-- -----------------------------------------------------------------------------
-- Cycle 2 decision
-- -----------------------------------------------------------------------------

function Owned(s: WayState): boolean;
begin
  return s = EXC | s = MOD;
end;

procedure NewLate(var d: Late);
begin
  undefine d;
  d.valid := true;
  d.tagwrite := false;
  d.repair := false;
  d.dread := false;
  d.respond := false;
  d.rcheck := false;
  d.toslot := false;
  d.write := false;
  d.answer := false;
end;

procedure SetTag(var d: Late; w: Way; s: WayState; l: Line);
begin
  d.tagwrite := true;
  d.tway := w;
  d.tstate := s;
  d.ttag := l;
end;

procedure SetResponse(var d: Late; f: Flow; o: Op; l: Line; check: boolean);
begin
  d.respond := true;
  d.rflow := f;
  d.rop := o;
  d.rline := l;
  d.rcheck := check;
end;

-- Every write is read-modify-write of the whole row.
procedure SetWrite(var d: Late; w: Way; u: WriteUse; v: Value; keep: boolean; perf: boolean; l: Line);
begin
  d.dread := true;
  d.dway := w;
  d.write := true;
  d.wuse := u;
  d.wvalue := v;
  d.wkeep := keep;
  d.performs := perf;
  d.wline := l;
end;

function HitWay(x: Early; l: Line): Way;
begin
  for w: Way do
    if x.rowstate[w] != INV & x.rowtag[w] = l then
      return w;
    end;
  end;
  return 0;
end;

function Hits(x: Early; l: Line): boolean;
begin
  for w: Way do
    if x.rowstate[w] != INV & x.rowtag[w] = l then
      return true;
    end;
  end;
  return false;
end;

function PutValue(l: Line): Value;
begin
  return 1 - truth[l];
end;

function InSlot(l: Line): boolean;
begin
  return slot.valid & slot.line = l;
end;

-- The held put of R2 joins the line's entry (check only).
procedure NoteAccepted(joined: boolean);
begin
  if r2 = R2_HELD then
    if joined then
      r2 := R2_JOINED;
    else
      r2 := R2_NONE;
    end;
  end;
end;

-- Request in cycle 2. Returns false when the request is turned away.
function DecideRequest(x: Early; var d: Late): boolean;
var r: Request;
    m: EntryRef;
    y: EntryRef;
    e: EntryRef;
    w: Way;
    s: WayState;
    hit: boolean;
    found: boolean;
begin
  r := x.request;
  m := EntryOf(r.line);
  y := Youngest(r.flow);
  hit := Hits(x, r.line);
  w := HitWay(x, r.line);
  if hit then
    s := x.rowstate[w];
  else
    s := INV;
  end;

  -- one entry per line: join it, or wait in the queue until it may be joined
  if m != ENTRIES & (FIX_ONE_ENTRY | y = ENTRIES | y = m) then
    if entry[m].failed then return false; end;
    if entry[m].count = TARGETS then return false; end;
    if y != ENTRIES & y != m then
      if CHECK_R2 & r.op = OP_PUT & !HoldsReader(m) then
        r2 := R2_HELD;
      end;
      return false;
    end;
    if r.op != OP_PUT then
      AddTarget(m, r.flow, r.op);
      NoteAccepted(false);
      return true;
    end;
    if HoldsReader(m) then return false; end;
    if entry[m].phase = MISS & entry[m].want = READ_OWN then
      SetWrite(d, entry[m].way, W_PUT, PutValue(r.line), false, false, r.line);
      entry[m].mask := true;
      entry[m].unsure := true;
      AddTarget(m, r.flow, r.op);
      NoteAccepted(true);
      return true;
    end;
    if hit & Owned(s) then
      SetWrite(d, w, W_PUT, PutValue(r.line), false, true, r.line);
      if s = EXC then SetTag(d, w, MOD, r.line); end;
      if !FIX_MASK_CLEAR then entry[m].mask := true; end;
      AddTarget(m, r.flow, r.op);
      NoteAccepted(false);
      return true;
    end;
    return false;
  end;

  -- hit with the flow idle
  if hit & y = ENTRIES & (r.op = OP_GET | Owned(s)) then
    if r.op = OP_GET then
      d.dread := true;
      d.dway := w;
      SetResponse(d, r.flow, r.op, r.line, true);
    else
      if r.op = OP_PUT then
        SetWrite(d, w, W_PUT, PutValue(r.line), false, true, r.line);
        SetResponse(d, r.flow, r.op, r.line, false);
      else
        SetWrite(d, w, W_ATOMIC, 0, false, true, r.line);
        SetResponse(d, r.flow, r.op, r.line, true);
      end;
      if s = EXC then SetTag(d, w, MOD, r.line); end;
    end;
    NoteAccepted(false);
    return true;
  end;

  e := FreeEntry();
  if e = ENTRIES then return false; end;

  -- hit behind the flow's youngest entry: pin the way and replay later
  if hit & (r.op = OP_GET | Owned(s)) then
    Allocate(e, r.line, w, REPLAY, READ_SHARED, y);
    if r.op = OP_PUT then
      SetWrite(d, w, W_PUT, PutValue(r.line), false, true, r.line);
      if s = EXC then SetTag(d, w, MOD, r.line); end;
      if !FIX_MASK_CLEAR then entry[e].mask := true; end;
    end;
    AddTarget(e, r.flow, r.op);
    NoteAccepted(false);
    return true;
  end;

  -- a line in the eviction slot is neither fetched nor upgraded until its
  -- write-back has finished
  if HOLD_MISS_ON_WB & InSlot(r.line) then return false; end;

  -- put or atomic on a shared line keeps its way and asks for ownership
  if hit then
    Allocate(e, r.line, w, MISS, READ_OWN, y);
  else
    -- an empty way first, else the lowest open way in place of the LRU choice
    found := false;
    for v: Way do
      if !found & !Reserved(v) & x.rowstate[v] = INV then
        found := true;
        w := v;
      end;
    end;
    for v: Way do
      if !found & !Reserved(v) then
        found := true;
        w := v;
      end;
    end;
    if !found then return false; end;
    if x.rowstate[w] = MOD then
      if slot.valid then return false; end;
      slot.valid := true;
      slot.kind := EVICT;
      slot.line := x.rowtag[w];
      slot.hasdata := false;
      d.dread := true;
      d.dway := w;
      d.toslot := true;
    end;
    if x.rowstate[w] != INV then
      SetTag(d, w, INV, r.line);
    end;
    if r.op = OP_GET then
      Allocate(e, r.line, w, MISS, READ_SHARED, y);
    else
      Allocate(e, r.line, w, MISS, READ_OWN, y);
    end;
  end;
  if r.op = OP_PUT then
    SetWrite(d, w, W_PUT, PutValue(r.line), false, false, r.line);
    entry[e].mask := true;
    entry[e].unsure := true;
  end;
  AddTarget(e, r.flow, r.op);
  NoteAccepted(false);
  return true;
end;

procedure DecideFill(x: Early; var d: Late);
var e: EntryId;
    l: Line;
    w: Way;
begin
  e := x.down.id;
  assert entry[e].live & entry[e].phase = MISS & entry[e].sent "fill for no request";
  l := entry[e].line;
  w := entry[e].way;
  entry[e].phase := REPLAY;
  undefine entry[e].want;
  undefine entry[e].sent;

  if x.down.grant = GRANT_ERROR then
    entry[e].failed := true;
    if FIX_SHARED_PUT_ERR & entry[e].mask then
      SetTag(d, w, INV, l);
    end;
    return;
  end;

  if entry[e].mask then
    if x.down.grant = GRANT_E then
      assert entry[e].unsure "fill merge kept bytes that were already performed";
      entry[e].unsure := false;
      SetTag(d, w, MOD, l);
      SetWrite(d, w, W_FILL, x.down.data, true, true, l);
      if FIX_MASK_CLEAR then
        entry[e].mask := false;
      end;
    else
      -- marked bytes stay marked under an S grant, and only an atomic target
      -- asks again for ownership
      SetTag(d, w, SHR, l);
      SetWrite(d, w, W_FILL, x.down.data, true, false, l);
    end;
  else
    if x.down.grant = GRANT_E then
      SetTag(d, w, EXC, l);
    else
      SetTag(d, w, SHR, l);
    end;
    SetWrite(d, w, W_FILL, x.down.data, false, false, l);
  end;
end;

-- Snoop in cycle 2. Returns false when it must wait for an eviction slot.
function DecideSnoop(x: Early; var d: Late): boolean;
var l: Line;
    w: Way;
    s: WayState;
begin
  l := x.down.line;
  d.aline := l;
  if Hits(x, l) then
    w := HitWay(x, l);
    s := x.rowstate[w];
    if s = MOD then
      if slot.valid then return false; end;
      slot.valid := true;
      slot.kind := SNOOP;
      slot.line := l;
      slot.hasdata := false;
      d.dread := true;
      d.dway := w;
      d.toslot := true;
    end;
    if x.down.snoop = INVALIDATE then
      SetTag(d, w, INV, l);
    elsif s != SHR then
      SetTag(d, w, SHR, l);
    end;
    d.answer := true;
    d.ahit := true;
    d.adirty := s = MOD;
    d.await := s = MOD;
  elsif slot.valid & slot.line = l & slot.kind = EVICT then
    d.answer := true;
    d.ahit := true;
    d.adirty := true;
    d.await := true;
  else
    d.answer := true;
    d.ahit := false;
    d.adirty := false;
    d.await := false;
  end;
  return true;
end;

-- Replay in cycle 2. Returns false when it is not accepted and stays ready.
function DecideReplay(x: Early; var d: Late): boolean;
var e: EntryId;
    t: Target;
    l: Line;
    w: Way;
    s: WayState;
    hit: boolean;
begin
  e := x.id;
  t := entry[e].targets[0];
  l := entry[e].line;
  hit := Hits(x, l);
  w := HitWay(x, l);
  if hit then
    s := x.rowstate[w];
  else
    s := INV;
  end;

  -- a put's bytes went in when it was accepted, so its replay only answers
  if entry[e].failed | t.op = OP_PUT then
    SetResponse(d, t.flow, t.op, l, false);
    PopTarget(e);
    return true;
  end;
  if t.op = OP_GET & hit then
    d.dread := true;
    d.dway := w;
    SetResponse(d, t.flow, t.op, l, true);
    PopTarget(e);
    return true;
  end;
  if t.op = OP_ATOMIC & hit & Owned(s) then
    SetWrite(d, w, W_ATOMIC, 0, false, true, l);
    if s = EXC then SetTag(d, w, MOD, l); end;
    SetResponse(d, t.flow, t.op, l, true);
    PopTarget(e);
    return true;
  end;

  -- a miss waits while the line is in the eviction slot, then asks again
  if HOLD_MISS_ON_WB & InSlot(l) then
    return false;
  end;
  if t.op = OP_GET then
    TurnToMiss(e, READ_SHARED);
  else
    TurnToMiss(e, READ_OWN);
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Queues
-- -----------------------------------------------------------------------------

procedure PopQueue();
begin
  for i := 0 to QUEUE-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE-1];
  nqueue := nqueue - 1;
  qissue := qissue - 1;
end;

procedure PopDown();
begin
  for i := 0 to DOWN_DEPTH-2 do
    down[i] := down[i+1];
  end;
  undefine down[DOWN_DEPTH-1];
  ndown := ndown - 1;
  dissue := dissue - 1;
end;

procedure PushDown(m: DownMsg);
begin
  down[ndown] := m;
  ndown := ndown + 1;
end;

-- The cycle-1 operation goes back to its source and issues again.
procedure Squash();
begin
  if c1.valid then
    if c1.kind = K_REQ then
      qissue := qissue - 1;
    elsif c1.kind = K_DOWN then
      dissue := dissue - 1;
    end;
  end;
  undefine c1;
  c1.valid := false;
end;

function SnoopOpen(l: Line): boolean;
begin
  for i := 0 to SNOOPS_OUT-1 do
    if i < nsnoops then
      if snoops[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- One core cycle
-- -----------------------------------------------------------------------------

-- Cycle 1 waits behind a row write in cycle 3 or a data write in cycle 4.
-- A repair write in cycle 3 holds nothing, because only the issue again can
-- follow it and that reads no tag row.
function Held(): boolean;
begin
  return (c3.valid & (c3.write | c3.tagwrite)) | c4.valid;
end;

function ReplayReady(e: EntryId): boolean;
begin
  return entry[e].live & entry[e].phase = REPLAY & entry[e].after = ENTRIES;
end;

function FirstReady(): EntryRef;
begin
  for e: EntryId do
    if ReplayReady(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- Fills and snoops issue from the head of their queue, and neither they nor
-- replays issue while one of their own kind is in cycle 2.
function Available(src: Source): boolean;
begin
  if src = SRC_QUEUE then return qissue < nqueue & !parked; end;
  if src = SRC_DOWN then
    return ndown > 0 & dissue = 0 & !dparked & !(c2.valid & c2.kind = K_DOWN);
  end;
  if src = SRC_REPLAY then
    return !(c2.valid & c2.kind = K_REPLAY)
           & exists e: EntryId do ReplayReady(e) end;
  end;
  return false;
end;

function Busy(): boolean;
begin
  return c1.valid | c2.valid | c3.valid | c4.valid | c5.valid | c6.valid;
end;

-- Retries of a turned-away operation are not modelled: the operation waits
-- until a table it depends on has changed.
procedure Unpark();
begin
  parked := false;
  dparked := false;
end;

procedure EndIssueAgain();
begin
  recirc := false;
  undefine recirckind;
  undefine recircid;
  undefine heldstate;
  undefine heldtag;
end;

-- Only the source of the operation that met the error may issue, and it
-- issues alone with the held row. A request and a fill or snoop stay at the
-- head of their queue, but a fill decided in cycle 2 beside a replay in
-- cycle 1 can make a lower entry the first ready one.
procedure IssueAgain(issue: boolean);
var e: EntryRef;
begin
  if Held() then
    return;
  end;
  if recirckind != K_DOWN & !issue then
    return;
  end;

  c1.kind := recirckind;
  if recirckind = K_REQ then
    assert qissue = 0 & nqueue > 0 "issue again without the request";
    c1.request := queue[0];
    qissue := 1;
  elsif recirckind = K_DOWN then
    assert dissue = 0 & ndown > 0 "issue again without the fill or snoop";
    c1.down := down[0];
    dissue := 1;
  else
    e := FirstReady();
    assert e != ENTRIES "issue again without a ready entry";
    if FIX_SAME_SOURCE & e != recircid then
      -- another entry goes first, and the held entry issues later from the
      -- repaired row in the macro
      undefine c1;
      c1.valid := false;
      EndIssueAgain();
      return;
    end;
    assert e = recircid "held row issued with the replay of another entry";
    c1.id := e;
  end;
  c1.valid := true;
  c1.held := true;
  c1.tagerror := false;
  c1.rowstate := heldstate;
  c1.rowtag := heldtag;
  EndIssueAgain();
end;

-- An idle cycle stands for a cycle without a response credit, which holds
-- replays and requests but never fills or snoops.
procedure Cycle(issue: boolean; tagerror: boolean);
var d: Late;
    ok: boolean;
    old: Value;
    v: Value;
    rowwritten: boolean;
    found: boolean;
begin
  -- cycle 2 decision
  undefine d;
  d.valid := false;
  rowwritten := false;
  if c2.valid & c2.tagerror then
    -- A correctable error cancels the operation. The repair writes back the
    -- row that the model already holds, and the source issues it again.
    NewLate(d);
    d.repair := true;
    Squash();
    if c2.kind = K_REQ then
      qissue := 0;
    elsif c2.kind = K_DOWN then
      dissue := 0;
    end;
    recirc := true;
    recirckind := c2.kind;
    if c2.kind = K_REPLAY then
      recircid := c2.id;
    end;
    heldstate := c2.rowstate;
    heldtag := c2.rowtag;
  elsif c2.valid then
    NewLate(d);
    if c2.kind = K_REQ then
      ok := DecideRequest(c2, d);
      if ok then
        PopQueue();
      else
        NewLate(d);
        d.valid := false;
        qissue := 0;
        parked := true;
        if c1.valid & c1.kind = K_REQ then
          undefine c1;
          c1.valid := false;
        end;
      end;
    elsif c2.kind = K_DOWN then
      if c2.down.kind = FILL then
        DecideFill(c2, d);
        PopDown();
        Unpark();
      else
        ok := DecideSnoop(c2, d);
        if ok then
          PopDown();
          Unpark();
        else
          NewLate(d);
          d.valid := false;
          dissue := 0;
          dparked := true;
        end;
      end;
    else
      ok := DecideReplay(c2, d);
      if ok then
        Unpark();
      end;
    end;
    rowwritten := d.valid & (d.tagwrite | d.write);
  end;

  -- a tag or data row write squashes the same-set operation in cycle 1
  if FIX_SAME_SET & rowwritten then
    Squash();
  end;

  -- end of cycle: row write of cycle 6
  if c6.valid then
    assert !(c3.valid & c3.dread) "data read and row write in one cycle";
    rowdata[c6.way] := c6.value;
    if c6.performs then
      truth[c6.line] := c6.value;
    end;
  end;

  -- end of cycle: tag write and data read of cycle 3
  undefine c6;
  c6 := c5;
  c5 := c4;
  undefine c4;
  c4.valid := false;
  if c3.valid then
    if c3.repair then
      assert !c1.valid | c1.held "tag read and repair write in one cycle";
    end;
    if c3.tagwrite then
      assert !c1.valid "tag read and tag write in one cycle";
      tagstate[c3.tway] := c3.tstate;
      if c3.tstate = INV & !Reserved(c3.tway) then
        undefine tagline[c3.tway];
      else
        tagline[c3.tway] := c3.ttag;
      end;
    end;
    if c3.dread then
      -- the row of a reserved way holds no line yet, and a put overwrites it
      undefine old;
      if !isundefined(rowdata[c3.dway]) then
        old := rowdata[c3.dway];
      end;
      if c3.toslot then
        slot.hasdata := true;
        slot.data := old;
      end;
      if c3.respond & c3.rcheck then
        assert old = truth[c3.rline] "get or atomic read a stale value";
      end;
      if c3.write then
        if c3.wuse = W_PUT then
          v := c3.wvalue;
        elsif c3.wuse = W_ATOMIC then
          v := 1 - old;
        elsif c3.wkeep then
          v := old;
        else
          assert c3.wvalue = truth[c3.wline] "fill carries stale data";
          v := c3.wvalue;
        end;
        c4.valid := true;
        c4.way := c3.dway;
        c4.value := v;
        c4.performs := c3.performs;
        c4.line := c3.wline;
      end;
    end;
    if c3.respond then
      Respond(c3.rflow, c3.rop, c3.rline);
    end;
    if c3.answer then
      assert nanswers < SNOOPS_OUT "answer without a snoop";
      answers[nanswers].hit := c3.ahit;
      answers[nanswers].dirty := c3.adirty;
      -- the write-back of a line met in the eviction buffer may finish first
      answers[nanswers].waitwb := c3.await & slot.valid & slot.line = c3.aline;
      nanswers := nanswers + 1;
    end;
  end;
  undefine c3;
  c3 := d;
  if !c3.valid then
    undefine c3;
    c3.valid := false;
  end;

  -- end of cycle: tag read of cycle 1
  undefine c2;
  c2 := c1;
  if c2.valid & c2.held then
    for w: Way do
      assert c2.rowstate[w] = tagstate[w]
             & (tagstate[w] = INV | c2.rowtag[w] = tagline[w]) "held row differs from the tag row";
    end;
  elsif c2.valid then
    for w: Way do
      c2.rowstate[w] := tagstate[w];
      if tagstate[w] != INV then
        c2.rowtag[w] := tagline[w];
      end;
    end;
    c2.held := false;
    c2.tagerror := tagerror & errors < TAG_ERRORS;
    if c2.tagerror then
      errors := errors + 1;
    end;
  else
    undefine c2;
    c2.valid := false;
  end;

  -- cycle 1 issue for the next cycle, fill or snoop first, then replay,
  -- then request
  undefine c1;
  c1.valid := false;
  cover !CHECK_E3 | (recirc & recirckind = K_REPLAY & FirstReady() != recircid)
        "E3, issue again finds another entry ready first";
  if recirc then
    IssueAgain(issue);
    return;
  end;
  if Held() then
    return;
  end;
  if Available(SRC_DOWN) then
    c1.valid := true;
    c1.kind := K_DOWN;
    c1.down := down[0];
    dissue := 1;
  elsif !issue then
    return;
  elsif Available(SRC_REPLAY) then
    found := false;
    for e: EntryId do
      if !found & ReplayReady(e) then
        found := true;
        c1.valid := true;
        c1.kind := K_REPLAY;
        c1.id := e;
      end;
    end;
  elsif Available(SRC_QUEUE) then
    c1.valid := true;
    c1.kind := K_REQ;
    c1.request := queue[qissue];
    qissue := qissue + 1;
  end;
  if c1.valid then
    c1.held := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  for w: Way do
    tagstate[w] := INV;
    undefine tagline[w];
    undefine rowdata[w];
  end;
  for e: EntryId do
    undefine entry[e];
    entry[e].live := false;
    hostread[e] := false;
    undefine hostkind[e];
    undefine hostline[e];
  end;
  undefine age;
  nage := 0;
  undefine slot;
  slot.valid := false;
  undefine queue;
  nqueue := 0;
  qissue := 0;
  dissue := 0;
  parked := false;
  dparked := false;
  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
  undefine c4;
  c4.valid := false;
  undefine c5;
  c5.valid := false;
  undefine c6;
  c6.valid := false;
  for f: Flow do
    undefine pending[f];
    npending[f] := 0;
  end;
  undefine reads;
  nreads := 0;
  undefine down;
  ndown := 0;
  undefine answers;
  nanswers := 0;
  for l: Line do
    memory[l] := 0;
    truth[l] := 0;
    dir[l] := DIR_I;
  end;
  undefine snoops;
  nsnoops := 0;
  issued := 0;
  written := 0;
  r2 := R2_NONE;
  recirc := false;
  undefine recirckind;
  undefine recircid;
  undefine heldstate;
  undefine heldtag;
  errors := 0;
end;

-- -----------------------------------------------------------------------------
-- Core side
-- -----------------------------------------------------------------------------

ruleset f: Flow; o: Op; l: Line do
  rule "request enters the input queue"
    nqueue < QUEUE & npending[f] < PENDING & issued < REQUESTS & (ATOMICS | o != OP_ATOMIC)
  ==>
  begin
    issued := issued + 1;
    queue[nqueue].flow := f;
    queue[nqueue].op := o;
    queue[nqueue].line := l;
    nqueue := nqueue + 1;
    pending[f][npending[f]].line := l;
    pending[f][npending[f]].op := o;
    npending[f] := npending[f] + 1;
  end;
end;

-- A tag error is met by the operation that reads the tag row at the end of
-- the cycle.
ruleset issue: boolean; tagerror: boolean do
  rule "core clock"
    (issue | IDLE_CYCLES)
    & (!tagerror | (errors < TAG_ERRORS & c1.valid & !c1.held))
    & (Busy() | recirc | Available(SRC_DOWN) | Available(SRC_REPLAY) | Available(SRC_QUEUE))
  ==>
  begin
    Cycle(issue, tagerror);
  end;
end;

ruleset e: EntryId do
  rule "entry sends its read"
    entry[e].live & entry[e].phase = MISS & !entry[e].sent & nreads < READ_DEPTH
  ==>
  begin
    reads[nreads].id := e;
    reads[nreads].kind := entry[e].want;
    reads[nreads].line := entry[e].line;
    nreads := nreads + 1;
    entry[e].sent := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Host side
-- -----------------------------------------------------------------------------

rule "host takes the oldest read"
  nreads > 0
==>
var id: EntryId;
begin
  id := reads[0].id;
  assert !hostread[id] "request ID reused before its fill";
  hostread[id] := true;
  hostkind[id] := reads[0].kind;
  hostline[id] := reads[0].line;
  for i := 0 to READ_DEPTH-2 do
    reads[i] := reads[i+1];
  end;
  undefine reads[READ_DEPTH-1];
  nreads := nreads - 1;
end;

ruleset id: EntryId; g: Grant do
  rule "host sends a fill"
    hostread[id] & ndown < DOWN_DEPTH & !SnoopOpen(hostline[id])
    & (g = GRANT_ERROR | g = GRANT_E | hostkind[id] = READ_SHARED)
  ==>
  var m: DownMsg;
      l: Line;
  begin
    l := hostline[id];
    undefine m;
    m.kind := FILL;
    m.id := id;
    m.grant := g;
    m.line := l;
    if g != GRANT_ERROR then
      m.data := memory[l];
    end;
    if g = GRANT_E then
      dir[l] := DIR_E;
    elsif g = GRANT_S & dir[l] = DIR_I then
      dir[l] := DIR_S;
    end;
    PushDown(m);
    Unpark();
    hostread[id] := false;
    undefine hostkind[id];
    undefine hostline[id];
  end;
end;

ruleset l: Line; k: SnpType do
  rule "host sends a snoop"
    dir[l] != DIR_I & (k = INVALIDATE | dir[l] = DIR_E)
    & nsnoops < SNOOPS_OUT & ndown < DOWN_DEPTH & !SnoopOpen(l)
  ==>
  var m: DownMsg;
  begin
    undefine m;
    m.kind := SNP;
    m.snoop := k;
    m.line := l;
    snoops[nsnoops].line := l;
    snoops[nsnoops].snoop := k;
    snoops[nsnoops].wbseen := false;
    nsnoops := nsnoops + 1;
    PushDown(m);
  end;
end;

rule "host accepts a write-back"
  slot.valid & slot.hasdata
==>
var l: Line;
begin
  l := slot.line;
  assert slot.data = truth[l] "write-back carries stale data";
  if slot.kind = EVICT then
    assert dir[l] = DIR_E "eviction of a line the host never granted E";
    dir[l] := DIR_I;
  else
    assert SnoopOpen(l) "snoop write-back without a snoop";
  end;
  memory[l] := slot.data;
  for i := 0 to SNOOPS_OUT-1 do
    if i < nsnoops then
      if snoops[i].line = l then
        snoops[i].wbseen := true;
      end;
    end;
    if i < nanswers then
      answers[i].waitwb := false;
    end;
  end;
  undefine slot;
  slot.valid := false;
  Unpark();
end;

rule "host takes the oldest snoop answer"
  nanswers > 0 & !answers[0].waitwb
==>
var l: Line;
begin
  assert nsnoops > 0 "snoop answer without a snoop";
  l := snoops[0].line;
  assert !answers[0].dirty | snoops[0].wbseen "dirty answer before its write-back";
  if snoops[0].snoop = INVALIDATE then
    dir[l] := DIR_I;
  elsif dir[l] = DIR_E then
    if answers[0].hit then
      dir[l] := DIR_S;
    else
      dir[l] := DIR_I;
    end;
  end;
  for i := 0 to SNOOPS_OUT-2 do
    snoops[i] := snoops[i+1];
    answers[i] := answers[i+1];
  end;
  undefine snoops[SNOOPS_OUT-1];
  undefine answers[SNOOPS_OUT-1];
  nsnoops := nsnoops - 1;
  nanswers := nanswers - 1;
end;

ruleset l: Line do
  rule "another agent writes the line"
    dir[l] = DIR_I & !SnoopOpen(l) & written < WRITES
  ==>
  begin
    written := written + 1;
    memory[l] := 1 - memory[l];
    truth[l] := memory[l];
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "single writer"
  forall w: Way do
    (tagstate[w] = EXC | tagstate[w] = MOD -> dir[tagline[w]] = DIR_E)
  end;

invariant "no shared copy beside an owner"
  forall w: Way do
    (tagstate[w] = SHR -> dir[tagline[w]] != DIR_I)
  end;

invariant "one line in one way"
  forall v: Way do forall w: Way do
    (v != w & tagstate[v] != INV & tagstate[w] != INV -> tagline[v] != tagline[w])
  end end;

invariant "one live entry per line"
  forall e: EntryId do forall o: EntryId do
    (e != o & entry[e].live & entry[o].live -> entry[e].line != entry[o].line)
  end end;

invariant "memory is current unless the slice owns the line"
  forall l: Line do
    (dir[l] != DIR_E -> memory[l] = truth[l])
  end;

-- R2: a put to a pending line, held because its flow waits on another entry,
-- later joins the line's entry and marks its bytes there.
cover "R2, put held for its line's entry joins it later"
  !CHECK_R2 | r2 = R2_JOINED;

-- Every run ends, because the core issues a bounded number of requests. A
-- final state that still holds work is reported as a deadlock.
rule "idle with nothing in flight"
  forall f: Flow do npending[f] = 0 end & nsnoops = 0 & nqueue = 0
  & !c1.valid & !c2.valid & !c3.valid & !c4.valid & !c5.valid & !c6.valid
==>
begin
end;
