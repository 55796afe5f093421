-- -----------------------------------------------------------------------------
-- host_link.m : host-link messages between slice and host
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

const
  LINES        : 2;
  FLOWS        : 2;
  ENTRIES      : 2;
  TARGETS      : 2;
  PENDING      : 2;     -- requests a flow may have in flight
  DOWN_DEPTH   : 2;     -- accepted fills and snoops not yet delivered
  READ_DEPTH   : 2;
  SNOOPS_OUT   : 2;     -- host snoops awaiting an answer
  CORE_RESETS  : 1;     -- core resets allowed in one run
  REQUESTS     : 3;     -- core requests in one run
  WRITES       : 1;     -- writes by other agents in one run
  ATOMICS      : true;

  -- Each switch below keeps one rule of the design. Set false, it removes
  -- that rule, and the run must then fail.
  FIX_MASK_CLEAR     : true;    -- mask cleared after an E merge
  FIX_RESET_ANSWER   : true;    -- snoops answered through a core reset
  FIX_RESET_WB       : true;    -- write-back leaves only with both beats
  FIX_SHARED_PUT_ERR : true;    -- failed put invalidates its shared way
  HOLD_MISS_ON_WB    : true;    -- line in the eviction buffer turns a miss away
  DELIVER_IN_ORDER   : true;    -- fills and snoops in order of acceptance

  -- The host keeps this rule as well as H1 to H5. Set false, the run must fail.
  HOST_WB_FIRST      : true;    -- presented write-back taken before an err=1 answer

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Line     : scalarset(LINES);
  Flow     : scalarset(FLOWS);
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

  Request : record
    valid : boolean;
    flow  : Flow;
    op    : Op;
    line  : Line;
  end;

  Target : record
    flow : Flow;
    op   : Op;
  end;

  Entry : record
    live    : boolean;
    line    : Line;
    phase   : Phase;
    want    : ReadType;
    sent    : boolean;
    mask    : boolean;
    failed  : boolean;
    after   : EntryRef;
    count   : 0..TARGETS;
    targets : array [0..TARGETS-1] of Target;
    unsure  : boolean;    -- marked bytes of a put not yet performed (check only)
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

  DownMsg : record
    kind  : DownKind;
    id    : EntryId;
    grant : Grant;
    data  : Value;
    snoop : SnpType;
    line  : Line;
  end;

  WriteBack : record
    valid    : boolean;
    kind     : WbKind;
    line     : Line;
    data     : Value;
    hostside : boolean;
    beat     : 0..1;
  end;

  Answer : record
    hit    : boolean;
    dirty  : boolean;
    failed : boolean;
    waitwb : boolean;
  end;

  SentSnoop : record
    line   : Line;
    snoop  : SnpType;
    wbseen : boolean;
  end;

  HeldSnoop : record
    valid : boolean;
    snoop : SnpType;
    line  : Line;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- slice
  way       : array [Line] of WayState;
  wdata     : array [Line] of Value;
  entry     : array [EntryId] of Entry;
  age       : array [0..ENTRIES-1] of EntryId;
  nage      : 0..ENTRIES;
  blocked   : array [EntryId] of boolean;
  head      : Request;
  held      : HeldSnoop;
  wb        : WriteBack;

  -- core side of each flow
  pending   : array [Flow] of array [0..PENDING-1] of Outstanding;
  npending  : array [Flow] of 0..PENDING;

  -- channels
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
  resets    : 0..CORE_RESETS;
  issued    : 0..REQUESTS;
  written   : 0..WRITES;

-- -----------------------------------------------------------------------------
-- Slice helpers
-- -----------------------------------------------------------------------------

function Valid(l: Line): boolean;
begin
  return way[l] != INV;
end;

function Owned(l: Line): boolean;
begin
  return way[l] = EXC | way[l] = MOD;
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
    if !entry[e].live & !blocked[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

function InEvictBuffer(l: Line): boolean;
begin
  return wb.valid & wb.line = l;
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

procedure Respond(f: Flow; op: Op; l: Line);
begin
  assert npending[f] > 0 "response with nothing in flight";
  assert pending[f][0].line = l & pending[f][0].op = op
    "response out of flow order";
  for i := 0 to PENDING-2 do
    pending[f][i] := pending[f][i+1];
  end;
  undefine pending[f][PENDING-1];
  npending[f] := npending[f] - 1;
end;

procedure ReadLine(l: Line);
begin
  assert Valid(l) "read of an invalid way";
  assert wdata[l] = truth[l] "get or atomic read a stale value";
end;

-- A write with ownership takes effect at once.
procedure WriteOwned(l: Line; v: Value);
begin
  assert Owned(l) "write without ownership";
  wdata[l] := v;
  way[l] := MOD;
  truth[l] := v;
end;

procedure AddTarget(e: EntryId; r: Request);
begin
  entry[e].targets[entry[e].count].flow := r.flow;
  entry[e].targets[entry[e].count].op := r.op;
  entry[e].count := entry[e].count + 1;
end;

procedure Allocate(e: EntryId; l: Line; ph: Phase; k: ReadType; waitfor: EntryRef);
begin
  undefine entry[e];
  entry[e].live := true;
  entry[e].line := l;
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

-- Marked bytes go into the way at once and stay marked until ownership.
procedure MarkPut(e: EntryId; l: Line; v: Value);
begin
  wdata[l] := v;
  entry[e].mask := true;
  entry[e].unsure := true;
end;

-- -----------------------------------------------------------------------------
-- Request decision (one step at message level)
-- -----------------------------------------------------------------------------

function PutValue(l: Line): Value;
begin
  return 1 - truth[l];
end;

-- A request to a pending line joins that line's entry or waits. A put joins
-- only an entry without a get or atomic target, and writes into the way when
-- the entry has asked for ownership or the line is owned.
function CanJoin(m: EntryId; r: Request; y: EntryRef): boolean;
begin
  if entry[m].failed then return false; end;
  if y != ENTRIES & y != m then return false; end;
  if entry[m].count = TARGETS then return false; end;
  if r.op != OP_PUT then return true; end;
  if HoldsReader(m) then return false; end;
  return (entry[m].phase = MISS & entry[m].want = READ_OWN) | Owned(r.line);
end;

function CanAccept(r: Request): boolean;
var m: EntryRef;
    y: EntryRef;
begin
  m := EntryOf(r.line);
  y := Youngest(r.flow);
  if m != ENTRIES then
    return CanJoin(m, r, y);
  end;
  if Valid(r.line) & (r.op = OP_GET | Owned(r.line)) then
    return y = ENTRIES | FreeEntry() != ENTRIES;
  end;
  if HOLD_MISS_ON_WB & InEvictBuffer(r.line) then
    return false;
  end;
  return FreeEntry() != ENTRIES;
end;

procedure Accept(r: Request);
var m: EntryRef;
    y: EntryRef;
    e: EntryRef;
    v: Value;
begin
  m := EntryOf(r.line);
  y := Youngest(r.flow);
  v := PutValue(r.line);

  -- merge into the line's entry
  if m != ENTRIES then
    if r.op = OP_PUT then
      if entry[m].phase = MISS & entry[m].want = READ_OWN then
        MarkPut(m, r.line, v);
      else
        WriteOwned(r.line, v);
        if !FIX_MASK_CLEAR then
          entry[m].mask := true;
        end;
      end;
    end;
    AddTarget(m, r);
    return;
  end;

  -- plain hit with the flow idle
  if Valid(r.line) & y = ENTRIES & (r.op = OP_GET | Owned(r.line)) then
    if r.op = OP_GET then
      ReadLine(r.line);
    elsif r.op = OP_PUT then
      WriteOwned(r.line, v);
    else
      ReadLine(r.line);
      WriteOwned(r.line, 1 - wdata[r.line]);
    end;
    Respond(r.flow, r.op, r.line);
    return;
  end;

  e := FreeEntry();
  assert e != ENTRIES "no free entry after the check";

  -- hit behind the flow's youngest entry: pin the way and replay later
  if Valid(r.line) & (r.op = OP_GET | Owned(r.line)) then
    Allocate(e, r.line, REPLAY, READ_SHARED, y);
    if r.op = OP_PUT then
      WriteOwned(r.line, v);
      if !FIX_MASK_CLEAR then
        entry[e].mask := true;
      end;
    end;
    AddTarget(e, r);
    return;
  end;

  -- miss, or put and atomic on a shared line
  if r.op = OP_GET then
    Allocate(e, r.line, MISS, READ_SHARED, y);
  else
    Allocate(e, r.line, MISS, READ_OWN, y);
  end;
  if r.op = OP_PUT then
    MarkPut(e, r.line, v);
  end;
  AddTarget(e, r);
end;

-- -----------------------------------------------------------------------------
-- Fill, replay and snoop at the slice
-- -----------------------------------------------------------------------------

procedure Fill(id: EntryId; g: Grant; v: Value);
var l: Line;
begin
  assert entry[id].live & entry[id].phase = MISS & entry[id].sent "fill for no request";
  l := entry[id].line;

  if g = GRANT_ERROR then
    entry[id].failed := true;
    entry[id].phase := REPLAY;
    if FIX_SHARED_PUT_ERR & entry[id].mask then
      way[l] := INV;
    end;
    if way[l] = INV then
      undefine wdata[l];
    end;
    return;
  end;

  assert g = GRANT_E | entry[id].want = READ_SHARED "shared grant to an ownership request";
  if entry[id].mask then
    if g = GRANT_E then
      assert entry[id].unsure "fill merge kept bytes that were already performed";
      way[l] := MOD;
      truth[l] := wdata[l];
      entry[id].unsure := false;
      if FIX_MASK_CLEAR then
        entry[id].mask := false;
      end;
    else
      -- shared grant over marked bytes: the way stays S and the entry asks again
      way[l] := SHR;
    end;
  else
    assert v = truth[l] "fill carries stale data";
    wdata[l] := v;
    if g = GRANT_E then
      way[l] := EXC;
    else
      way[l] := SHR;
    end;
  end;
  entry[id].phase := REPLAY;
  undefine entry[id].want;
  undefine entry[id].sent;
end;

procedure Retire(e: EntryId);
var l: Line;
begin
  l := entry[e].line;
  ClearEntry(e);
  if way[l] = INV then
    undefine wdata[l];
  end;
end;

procedure TurnToMiss(e: EntryId; k: ReadType);
begin
  entry[e].phase := MISS;
  entry[e].want := k;
  entry[e].sent := false;
end;

procedure PopTarget(e: EntryId);
begin
  for t := 0 to TARGETS-2 do
    entry[e].targets[t] := entry[e].targets[t+1];
  end;
  undefine entry[e].targets[TARGETS-1];
  entry[e].count := entry[e].count - 1;
  if entry[e].count = 0 then
    Retire(e);
  end;
end;

-- A get or atomic replay that would miss is not taken while its line is in
-- the eviction buffer.
function ReplayWaits(e: EntryId): boolean;
var l: Line;
    o: Op;
begin
  l := entry[e].line;
  o := entry[e].targets[0].op;
  if entry[e].failed | o = OP_PUT then return false; end;
  if o = OP_GET & Valid(l) then return false; end;
  if o = OP_ATOMIC & Owned(l) then return false; end;
  return HOLD_MISS_ON_WB & InEvictBuffer(l);
end;

procedure Replay(e: EntryId);
var l: Line;
    t: Target;
begin
  l := entry[e].line;
  t := entry[e].targets[0];
  if entry[e].failed then
    Respond(t.flow, t.op, l);
    PopTarget(e);
    return;
  end;
  if t.op = OP_GET then
    if Valid(l) then
      ReadLine(l);
      Respond(t.flow, t.op, l);
      PopTarget(e);
    else
      TurnToMiss(e, READ_SHARED);
    end;
  elsif t.op = OP_PUT then
    Respond(t.flow, t.op, l);
    PopTarget(e);
  else
    if Owned(l) then
      ReadLine(l);
      WriteOwned(l, 1 - wdata[l]);
      Respond(t.flow, t.op, l);
      PopTarget(e);
    else
      TurnToMiss(e, READ_OWN);
    end;
  end;
end;

procedure PushAnswer(hit: boolean; dirty: boolean; waitwb: boolean);
begin
  assert nanswers < SNOOPS_OUT "answer without a snoop";
  answers[nanswers].hit := hit;
  answers[nanswers].dirty := dirty;
  answers[nanswers].failed := false;
  answers[nanswers].waitwb := waitwb;
  nanswers := nanswers + 1;
end;

function SnoopNeedsSlot(l: Line): boolean;
begin
  return way[l] = MOD;
end;

procedure Snoop(k: SnpType; l: Line);
begin
  if way[l] = MOD then
    assert !wb.valid "snoop write-back without a slot";
    wb.valid := true;
    wb.kind := SNOOP;
    wb.line := l;
    wb.data := wdata[l];
    wb.hostside := false;
    wb.beat := 0;
    if k = INVALIDATE then
      way[l] := INV;
    else
      way[l] := SHR;
    end;
    PushAnswer(true, true, true);
  elsif way[l] != INV then
    if k = INVALIDATE then
      way[l] := INV;
    else
      way[l] := SHR;
    end;
    PushAnswer(true, false, false);
  elsif InEvictBuffer(l) & wb.kind = EVICT then
    PushAnswer(true, true, true);
  else
    PushAnswer(false, false, false);
  end;
  if way[l] = INV & EntryOf(l) = ENTRIES then
    undefine wdata[l];
  end;
end;

procedure PopDown(i: 0..DOWN_DEPTH-1);
begin
  for j := 0 to DOWN_DEPTH-2 do
    if j >= i then
      down[j] := down[j+1];
    end;
  end;
  undefine down[DOWN_DEPTH-1];
  ndown := ndown - 1;
end;

procedure PushDown(m: DownMsg);
begin
  down[ndown] := m;
  ndown := ndown + 1;
end;

-- -----------------------------------------------------------------------------
-- Host helpers
-- -----------------------------------------------------------------------------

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

procedure PopSnoop();
begin
  for i := 0 to SNOOPS_OUT-2 do
    snoops[i] := snoops[i+1];
  end;
  undefine snoops[SNOOPS_OUT-1];
  nsnoops := nsnoops - 1;
end;

procedure PopAnswer();
begin
  for i := 0 to SNOOPS_OUT-2 do
    answers[i] := answers[i+1];
  end;
  undefine answers[SNOOPS_OUT-1];
  nanswers := nanswers - 1;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  for l: Line do
    way[l] := INV;
    undefine wdata[l];
    memory[l] := 0;
    truth[l] := 0;
    dir[l] := DIR_I;
  end;
  for e: EntryId do
    undefine entry[e];
    entry[e].live := false;
    blocked[e] := false;
    hostread[e] := false;
    undefine hostkind[e];
    undefine hostline[e];
  end;
  undefine age;
  nage := 0;
  for f: Flow do
    undefine pending[f];
    npending[f] := 0;
  end;
  undefine head;
  head.valid := false;
  undefine held;
  held.valid := false;
  undefine wb;
  wb.valid := false;
  undefine reads;
  nreads := 0;
  undefine down;
  ndown := 0;
  undefine answers;
  nanswers := 0;
  undefine snoops;
  nsnoops := 0;
  resets := 0;
  issued := 0;
  written := 0;
end;

-- -----------------------------------------------------------------------------
-- Core side
-- -----------------------------------------------------------------------------

ruleset f: Flow; o: Op; l: Line do
  rule "core issues a request"
    !head.valid & npending[f] < PENDING & issued < REQUESTS & (ATOMICS | o != OP_ATOMIC)
  ==>
  begin
    issued := issued + 1;
    head.valid := true;
    head.flow := f;
    head.op := o;
    head.line := l;
    pending[f][npending[f]].line := l;
    pending[f][npending[f]].op := o;
    npending[f] := npending[f] + 1;
  end;
end;

rule "slice accepts the request at the head"
  head.valid & CanAccept(head)
==>
begin
  Accept(head);
  undefine head;
  head.valid := false;
end;

ruleset e: EntryId do
  rule "entry replays its oldest target"
    entry[e].live & entry[e].phase = REPLAY & entry[e].after = ENTRIES & entry[e].count > 0
    & !ReplayWaits(e)
  ==>
  begin
    Replay(e);
  end;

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

ruleset l: Line do
  rule "slice evicts a line"
    Valid(l) & EntryOf(l) = ENTRIES & (way[l] != MOD | !wb.valid)
  ==>
  begin
    if way[l] = MOD then
      wb.valid := true;
      wb.kind := EVICT;
      wb.line := l;
      wb.data := wdata[l];
      wb.hostside := false;
      wb.beat := 0;
    end;
    way[l] := INV;
    undefine wdata[l];
  end;
end;

-- A snoop waiting for a slot stays at the head of the queue, and the fills
-- behind it wait too.
rule "slice delivers a fill"
  ndown > 0 & down[0].kind = FILL & !held.valid
==>
begin
  Fill(down[0].id, down[0].grant, down[0].data);
  PopDown(0);
end;

ruleset i: 0..DOWN_DEPTH-1 do
  rule "slice takes a snoop"
    i < ndown & down[i].kind = SNP & !held.valid
    & (i = 0 | !DELIVER_IN_ORDER)
    & forall j: 0..DOWN_DEPTH-1 do j >= i | down[j].kind = FILL end
  ==>
  begin
    if SnoopNeedsSlot(down[i].line) & wb.valid then
      held.valid := true;
      held.snoop := down[i].snoop;
      held.line := down[i].line;
    else
      Snoop(down[i].snoop, down[i].line);
    end;
    PopDown(i);
  end;
end;

rule "held snoop gets its slot"
  held.valid & !(SnoopNeedsSlot(held.line) & wb.valid)
==>
begin
  Snoop(held.snoop, held.line);
  undefine held;
  held.valid := false;
end;

rule "write-back reaches the host-side registers"
  FIX_RESET_WB & wb.valid & !wb.hostside
==>
begin
  wb.hostside := true;
end;

rule "core reset"
  resets < CORE_RESETS
==>
begin
  resets := resets + 1;

  -- the host side answers every snoop it accepted
  if FIX_RESET_ANSWER then
    undefine answers;
    nanswers := nsnoops;
    for i := 0 to SNOOPS_OUT-1 do
      if i < nsnoops then
        answers[i].hit := false;
        answers[i].dirty := false;
        answers[i].failed := true;
        answers[i].waitwb := false;
      end;
    end;
  else
    undefine answers;
    nanswers := 0;
  end;

  -- a write-back in host-side registers completes on host_wb, and the error
  -- answers do not wait for it; one still in the core side is lost
  if wb.valid & !wb.hostside then
    assert wb.beat = 0 "write-back cut between its beats";
    undefine wb;
    wb.valid := false;
  end;

  -- requests the host took keep their IDs blocked until their fills arrive
  for e: EntryId do
    if hostread[e] then
      blocked[e] := true;
    end;
    undefine entry[e];
    entry[e].live := false;
  end;
  for l: Line do
    way[l] := INV;
    undefine wdata[l];
    truth[l] := memory[l];
    if wb.valid & wb.line = l then
      truth[l] := wb.data;
    end;
  end;
  undefine age;
  nage := 0;
  for f: Flow do
    undefine pending[f];
    npending[f] := 0;
  end;
  undefine head;
  head.valid := false;
  undefine held;
  held.valid := false;
  undefine reads;
  nreads := 0;
  undefine down;
  ndown := 0;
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

-- Fills of different IDs leave in any order. A fill whose ID the slice
-- blocked at a core reset is dropped on the host side of the link.
ruleset id: EntryId; g: Grant do
  rule "host sends a fill"
    hostread[id] & ndown < DOWN_DEPTH & !SnoopOpen(hostline[id])
    & (g = GRANT_ERROR
       | g = GRANT_E | hostkind[id] = READ_SHARED)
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
    if blocked[id] then
      blocked[id] := false;
    else
      PushDown(m);
    end;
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
  wb.valid & (wb.hostside | !FIX_RESET_WB)
==>
var l: Line;
begin
  if !FIX_RESET_WB & wb.beat = 0 then
    wb.beat := 1;
  else
    l := wb.line;
    assert wb.data = truth[l] "write-back carries stale data";
    if wb.kind = EVICT then
      assert dir[l] = DIR_E | resets > 0 "eviction of a line the host never granted E";
      dir[l] := DIR_I;
    else
      assert SnoopOpen(l) "snoop write-back without a snoop";
    end;
    memory[l] := wb.data;
    for i := 0 to SNOOPS_OUT-1 do
      if i < nsnoops then
        if snoops[i].line = l then
          snoops[i].wbseen := true;
        end;
      end;
    end;
    for i := 0 to SNOOPS_OUT-1 do
      if i < nanswers then
        answers[i].waitwb := false;
      end;
    end;
    undefine wb;
    wb.valid := false;
  end;
end;

-- An err=1 answer after a core reset does not wait for a write-back of its
-- line that the host side already presents, so the host takes that first.
rule "host takes the oldest snoop answer"
  nanswers > 0 & !answers[0].waitwb
  & !(HOST_WB_FIRST & answers[0].failed & wb.valid & wb.hostside & wb.line = snoops[0].line)
==>
var l: Line;
begin
  assert nsnoops > 0 "snoop answer without a snoop";
  l := snoops[0].line;
  if answers[0].failed then
    dir[l] := DIR_I;
  else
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
  end;
  PopSnoop();
  PopAnswer();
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
  forall l: Line do
    (Owned(l) -> dir[l] = DIR_E)
  end;

invariant "no shared copy beside an owner"
  forall l: Line do
    (way[l] = SHR -> dir[l] != DIR_I)
  end;

invariant "one live entry per line"
  forall e: EntryId do forall o: EntryId do
    (e != o & entry[e].live & entry[o].live -> entry[e].line != entry[o].line)
  end end;

invariant "owned data is current"
  forall l: Line do
    (Owned(l) -> wdata[l] = truth[l])
  end;

invariant "memory is current unless the slice owns the line"
  forall l: Line do
    (dir[l] != DIR_E -> memory[l] = truth[l])
  end;

-- Every run ends, because the core issues a bounded number of requests. A
-- final state that still holds work is reported as a deadlock.
rule "idle with nothing in flight"
  forall f: Flow do npending[f] = 0 end & nsnoops = 0 & !head.valid
==>
begin
end;
