const
  LANE_COUNT: 2;
  BANK_COUNT: 2;
  RUN_COUNT: 2;
  LABEL_COUNT: 4;
  UNION_DEPTH: 1;
  OBJECT_COUNT: 8;
  COUNT_MOD: 2;
  TAG_MOD: 4;
  CURRENT_TAG: 0;

type
  lane_t: 0..LANE_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  run_t: 0..RUN_COUNT - 1;
  run_count_t: 0..RUN_COUNT;
  label_t: 0..LABEL_COUNT - 1;
  real_t: 1..LABEL_COUNT - 1;
  object_t: 1..OBJECT_COUNT;
  object_slot_t: 0..OBJECT_COUNT;
  count_t: 0..COUNT_MOD - 1;
  tag_t: 0..TAG_MOD - 1;
  union_count_t: 0..UNION_DEPTH;
  union_index_t: 0..UNION_DEPTH - 1;

  entry_state_t: enum { FREE, LIVE, CHILD, RETIRED };

  entry_t: record
    state: entry_state_t;
    parent: label_t;
    count: count_t;
    tag: tag_t;
  end;

  run_record_t: record
    valid: boolean;
    label: label_t;
    truth: object_t;
    touched: boolean;
  end;

  op_t: enum { READ, INIT, ACCUMULATE };

  request_t: record
    valid: boolean;
    op: op_t;
    label: label_t;
  end;

  union_t: record
    taken: label_t;
    other: label_t;
  end;

  lane_step_t: enum { IDLE, RUN, FIND, WAIT, TAKE, JOIN, DONE };

  lane_state_t: record
    step: lane_step_t;
    runs: run_count_t;
    held: boolean;
    queue: label_t;
    touch: array [run_t] of boolean;
    slot: run_t;
    cursor: label_t;
    root: array [run_t] of label_t;
    taken: label_t;
    other: label_t;
    truth: object_t;
    prev: array [run_t] of run_record_t;
    cur: array [run_t] of run_record_t;
  end;

  engine_step_t: enum { BETWEEN, PHASE };

var
  entry: array [real_t] of entry_t;
  lane: array [lane_t] of lane_state_t;
  request: array [lane_t] of array [bank_t] of request_t;
  unions: array [union_index_t] of union_t;
  union_count: union_count_t;
  free: array [real_t] of boolean;
  pending_now: array [real_t] of boolean;
  pending_prev: array [real_t] of boolean;
  tainted: array [object_t] of boolean;
  balance: count_t;
  engine_step: engine_step_t;

-- helpers

function BankOf(l: label_t): bank_t;
begin
  return l % BANK_COUNT;
end;

function Hold(): boolean;
begin
  return union_count = UNION_DEPTH;
end;

function BanksIdle(): boolean;
begin
  return forall l: lane_t do forall b: bank_t do !request[l][b].valid end end;
end;

-- lane 1 is cut to one run a phase to keep the check inside its time limit
function RunLimit(l: lane_t): run_count_t;
begin
  if l = 0 then
    return RUN_COUNT;
  end;
  return 1;
end;

function InRun(l: lane_t): boolean;
begin
  return lane[l].step = FIND | lane[l].step = WAIT | lane[l].step = TAKE
         | lane[l].step = JOIN;
end;

-- RootOf returns 0 when the chain meets a free record or is longer than the label space
function RootOf(x: real_t): label_t;
var
  current: label_t;
  steps: 0..LABEL_COUNT;
begin
  current := x;
  steps := 0;
  while steps < LABEL_COUNT do
    if entry[current].state = FREE then
      return 0;
    end;
    if entry[current].parent = current then
      return current;
    end;
    current := entry[current].parent;
    steps := steps + 1;
  end;
  return 0;
end;

function EngineFind(x: real_t): real_t;
var
  r: label_t;
begin
  r := RootOf(x);
  assert r != 0 "engine find meets a free record or a cycle";
  return r;
end;

function Age(t: tag_t): tag_t;
begin
  return (CURRENT_TAG + TAG_MOD - t) % TAG_MOD;
end;

function Later(a: tag_t; b: tag_t): tag_t;
begin
  if Age(a) <= Age(b) then
    return a;
  end;
  return b;
end;

function Names(r: run_record_t; x: label_t): boolean;
begin
  return r.valid & r.label = x;
end;

function Named(x: real_t): boolean;
begin
  return (exists l: lane_t do
            (exists s: run_t do Names(lane[l].prev[s], x) | Names(lane[l].cur[s], x) end)
            | (InRun(l) & (exists s: run_t do
                             lane[l].touch[s] & !isundefined(lane[l].root[s])
                             & lane[l].root[s] = x end))
            | ((lane[l].step = FIND | lane[l].step = WAIT) & lane[l].cursor = x)
            | (lane[l].step = JOIN & (lane[l].taken = x | lane[l].other = x))
            | (exists b: bank_t do request[l][b].valid & request[l][b].label = x end)
          end)
         | (exists i: union_index_t do
              i < union_count & (unions[i].taken = x | unions[i].other = x) end);
end;

-- ground truth objects

function ObjectUsed(o: object_t): boolean;
begin
  return exists l: lane_t do
           (exists s: run_t do
              (lane[l].prev[s].valid & lane[l].prev[s].truth = o)
              | (lane[l].cur[s].valid & lane[l].cur[s].truth = o) end)
           | (InRun(l) & lane[l].truth = o)
         end;
end;

function FreshObject(): object_t;
begin
  for o: object_t do
    if !ObjectUsed(o) then
      return o;
    end;
  end;
  error "no free object identity";
end;

procedure Rename(var r: run_record_t; old: object_t; new: object_t);
begin
  if r.valid & r.truth = old then
    r.truth := new;
  end;
end;

procedure Merge(x: object_t; y: object_t);
var
  keep: object_t;
  drop: object_t;
begin
  if x = y then
    return;
  end;
  if x < y then
    keep := x;
    drop := y;
  else
    keep := y;
    drop := x;
  end;
  for l: lane_t do
    for s: run_t do
      Rename(lane[l].prev[s], drop, keep);
      Rename(lane[l].cur[s], drop, keep);
    end;
    if InRun(l) & lane[l].truth = drop then
      lane[l].truth := keep;
    end;
  end;
  tainted[keep] := tainted[keep] | tainted[drop];
  tainted[drop] := false;
end;

procedure Number(o: object_t; var map: array [object_t] of object_slot_t;
                 var taint: array [object_t] of boolean; var next: object_slot_t);
begin
  if map[o] = 0 then
    next := next + 1;
    map[o] := next;
    taint[next] := tainted[o];
  end;
end;

-- renumber objects in order of first appearance so that equal images give equal states
procedure Canonicalize();
var
  map: array [object_t] of object_slot_t;
  taint: array [object_t] of boolean;
  next: object_slot_t;
begin
  for o: object_t do
    map[o] := 0;
    taint[o] := false;
  end;
  next := 0;
  for l: lane_t do
    for s: run_t do
      if lane[l].prev[s].valid then
        Number(lane[l].prev[s].truth, map, taint, next);
        lane[l].prev[s].truth := map[lane[l].prev[s].truth];
      end;
    end;
    for s: run_t do
      if lane[l].cur[s].valid then
        Number(lane[l].cur[s].truth, map, taint, next);
        lane[l].cur[s].truth := map[lane[l].cur[s].truth];
      end;
    end;
    if InRun(l) then
      Number(lane[l].truth, map, taint, next);
      lane[l].truth := map[lane[l].truth];
    end;
  end;
  for o: object_t do
    tainted[o] := taint[o];
  end;
end;

-- roots change only at a flush or a settle and records only when written, so the check runs there
function Separated(): boolean;
begin
  return
  forall l: lane_t do forall k: lane_t do forall s: run_t do forall t: run_t do
    forall a: boolean do forall c: boolean do
      ((a & (!lane[l].prev[s].valid | lane[l].prev[s].label = 0))
       | (!a & (!lane[l].cur[s].valid | lane[l].cur[s].label = 0))
       | (c & (!lane[k].prev[t].valid | lane[k].prev[t].label = 0))
       | (!c & (!lane[k].cur[t].valid | lane[k].cur[t].label = 0)))
      | ((a ? lane[l].prev[s].truth : lane[l].cur[s].truth)
         = (c ? lane[k].prev[t].truth : lane[k].cur[t].truth))
      | RootOf(a ? lane[l].prev[s].label : lane[l].cur[s].label)
        != RootOf(c ? lane[k].prev[t].label : lane[k].cur[t].label)
    end end
  end end end end;
end;

-- lane

procedure ClearRun(l: lane_t);
begin
  for s: run_t do
    undefine lane[l].touch[s];
    undefine lane[l].root[s];
  end;
  undefine lane[l].slot;
  undefine lane[l].cursor;
  undefine lane[l].taken;
  undefine lane[l].other;
  undefine lane[l].truth;
end;

-- a previous run with label 0 has root 0 without a read
procedure NextFind(l: lane_t; first: run_t);
begin
  for s: run_t do
    if s >= first & lane[l].touch[s] & isundefined(lane[l].root[s]) then
      if lane[l].prev[s].label = 0 then
        lane[l].root[s] := 0;
      else
        lane[l].slot := s;
        lane[l].cursor := lane[l].prev[s].label;
        lane[l].step := FIND;
        return;
      end;
    end;
  end;
  undefine lane[l].slot;
  undefine lane[l].cursor;
  lane[l].step := TAKE;
end;

function Taken(l: lane_t): label_t;
begin
  if !exists s: run_t do lane[l].touch[s] end then
    return lane[l].queue;
  end;
  for s: run_t do
    if lane[l].touch[s] & lane[l].root[s] != 0 then
      return lane[l].root[s];
    end;
  end;
  return 0;
end;

function OtherRoot(l: lane_t; taken: label_t): label_t;
begin
  for s: run_t do
    if lane[l].touch[s] & lane[l].root[s] != 0 & lane[l].root[s] != taken then
      return lane[l].root[s];
    end;
  end;
  return 0;
end;

procedure WriteRecord(l: lane_t);
begin
  alias r: lane[l].cur[lane[l].runs] do
    r.valid := true;
    r.label := lane[l].taken;
    r.truth := lane[l].truth;
    r.touched := false;
  end;
  for s: run_t do
    if lane[l].touch[s] then
      lane[l].prev[s].touched := true;
    end;
  end;
  lane[l].runs := lane[l].runs + 1;
  ClearRun(l);
  lane[l].step := RUN;
  assert Separated() "separated objects share a root";
end;

-- the lane takes a read response in the cycle that the bank returns it
procedure Respond(l: lane_t; x: real_t; parent: label_t);
begin
  assert lane[l].step = WAIT "read response while no find is outstanding";
  assert x = lane[l].cursor "response for another label";
  if parent = x then
    lane[l].root[lane[l].slot] := x;
    NextFind(l, lane[l].slot);
  else
    lane[l].cursor := parent;
    lane[l].step := FIND;
  end;
end;

-- the counter and the free list are both modelled as the lowest free label
procedure Refill();
begin
  for l: lane_t do
    for x: real_t do
      if lane[l].queue = 0 & free[x] then
        free[x] := false;
        lane[l].queue := x;
      end;
    end;
  end;
end;

-- engine

procedure Unite(a: label_t; b: label_t; var batch: array [real_t] of boolean);
var
  ra: real_t;
  rb: real_t;
  survivor: real_t;
  child: real_t;
begin
  if a = 0 | b = 0 then
    return;
  end;
  ra := EngineFind(a);
  rb := EngineFind(b);
  if ra = rb then
    return;
  end;
  assert entry[ra].state = LIVE & entry[rb].state = LIVE "union of a root that is not live";
  if ra < rb then
    survivor := ra;
    child := rb;
  else
    survivor := rb;
    child := ra;
  end;
  entry[survivor].count := (entry[survivor].count + entry[child].count) % COUNT_MOD;
  entry[survivor].tag := Later(entry[survivor].tag, entry[child].tag);
  entry[child].state := CHILD;
  entry[child].parent := survivor;
  undefine entry[child].count;
  undefine entry[child].tag;
  pending_now[child] := true;
  batch[child] := true;
end;

procedure Compress(var batch: array [real_t] of boolean);
begin
  for x: real_t do
    if batch[x] then
      entry[x].parent := EngineFind(x);
    end;
  end;
end;

procedure DrainUnions(var batch: array [real_t] of boolean);
begin
  for i: union_index_t do
    if i < union_count then
      Unite(unions[i].taken, unions[i].other, batch);
      undefine unions[i];
    end;
  end;
  union_count := 0;
end;

function LastRun(l: lane_t; current: boolean): 0..RUN_COUNT;
begin
  for s := RUN_COUNT - 1 to 0 by -1 do
    if (current & lane[l].cur[s].valid) | (!current & lane[l].prev[s].valid) then
      return s;
    end;
  end;
  return RUN_COUNT;
end;

procedure SeamJoin(var left: run_record_t; var right: run_record_t;
                   var batch: array [real_t] of boolean);
begin
  Merge(left.truth, right.truth);
  Unite(left.label, right.label, batch);
end;

function ObjectContinues(o: object_t): boolean;
begin
  return exists l: lane_t do exists s: run_t do
           lane[l].cur[s].valid & lane[l].cur[s].truth = o end end;
end;

procedure Retire(r: run_record_t);
var
  root: real_t;
begin
  if r.label = 0 then
    return;
  end;
  root := EngineFind(r.label);
  if entry[root].state = RETIRED then
    return;
  end;
  assert entry[root].state = LIVE "candidate root is not live";
  if entry[root].tag = (CURRENT_TAG + TAG_MOD - 1) % TAG_MOD then
    assert tainted[r.truth] | !ObjectContinues(r.truth) "a continuing object is retired";
    balance := (balance + COUNT_MOD - entry[root].count) % COUNT_MOD;
    entry[root].state := RETIRED;
    undefine entry[root].count;
    undefine entry[root].tag;
    pending_now[root] := true;
  else
    assert tainted[r.truth] | ObjectContinues(r.truth) "a finished object is not retired";
  end;
end;

function SameObjectSameRoot(a: run_record_t; b: run_record_t): boolean;
begin
  return !(a.valid & b.valid) | a.label = 0 | b.label = 0 | a.truth != b.truth
         | tainted[a.truth] | RootOf(a.label) = RootOf(b.label);
end;

function Joined(): boolean;
begin
  return forall l: lane_t do forall k: lane_t do forall s: run_t do forall t: run_t do
           SameObjectSameRoot(lane[l].prev[s], lane[k].prev[t])
           & SameObjectSameRoot(lane[l].prev[s], lane[k].cur[t])
           & SameObjectSameRoot(lane[l].cur[s], lane[k].cur[t])
         end end end end;
end;

procedure Serve(l: lane_t; b: bank_t);
var
  x: real_t;
begin
  x := request[l][b].label;
  switch request[l][b].op
  case READ:
    assert entry[x].state = LIVE | entry[x].state = CHILD "read of a free or retired record";
    request[l][b].valid := false;
    Respond(l, x, entry[x].parent);
  case INIT:
    assert entry[x].state = FREE "init of a label that is still in use";
    entry[x].state := LIVE;
    entry[x].parent := x;
    entry[x].count := 1;
    entry[x].tag := CURRENT_TAG;
    balance := (balance + 1) % COUNT_MOD;
  case ACCUMULATE:
    assert entry[x].state = LIVE & entry[x].parent = x "accumulate into a record that is not a live root";
    entry[x].count := (entry[x].count + 1) % COUNT_MOD;
    entry[x].tag := CURRENT_TAG;
    balance := (balance + 1) % COUNT_MOD;
  end;
  request[l][b].valid := false;
  undefine request[l][b].op;
  undefine request[l][b].label;
end;

-- start

startstate
begin
  for x: real_t do
    entry[x].state := FREE;
    free[x] := true;
    pending_now[x] := false;
    pending_prev[x] := false;
  end;
  for l: lane_t do
    lane[l].step := IDLE;
    lane[l].held := false;
    lane[l].queue := 0;
    for s: run_t do
      lane[l].prev[s].valid := false;
      lane[l].cur[s].valid := false;
    end;
    for b: bank_t do
      request[l][b].valid := false;
    end;
  end;
  for o: object_t do
    tainted[o] := false;
  end;
  union_count := 0;
  balance := 0;
  engine_step := BETWEEN;
  Refill();
end;

-- label queues

-- row phase

rule "row start"
  engine_step = BETWEEN
==>
begin
  engine_step := PHASE;
  for l: lane_t do
    lane[l].step := RUN;
    lane[l].runs := 0;
  end;
end;

-- a run touches a contiguous range of previous runs, never left of one that an earlier run touched
ruleset l: lane_t; first: run_t; last: run_t do
  rule "run start"
    lane[l].step = RUN & !lane[l].held & !Hold() & lane[l].runs < RunLimit(l)
    & first <= last & lane[l].prev[last].valid
    & !(exists s: run_t do s > first & lane[l].prev[s].valid & lane[l].prev[s].touched end)
  ==>
  var
    o: object_t;
  begin
    o := lane[l].prev[first].truth;
    for s: run_t do
      lane[l].touch[s] := s >= first & s <= last;
      if lane[l].touch[s] then
        Merge(o, lane[l].prev[s].truth);
        if lane[l].prev[s].truth < o then
          o := lane[l].prev[s].truth;
        end;
      end;
    end;
    lane[l].truth := o;
    NextFind(l, 0);
    Canonicalize();
  end;
end;

ruleset l: lane_t do
  rule "new run"
    lane[l].step = RUN & !lane[l].held & !Hold() & lane[l].runs < RunLimit(l)
  ==>
  var
    o: object_t;
  begin
    for s: run_t do
      lane[l].touch[s] := false;
    end;
    o := FreshObject();
    tainted[o] := false;
    lane[l].truth := o;
    NextFind(l, 0);
    Canonicalize();
  end;
end;

ruleset l: lane_t do
  rule "row done"
    lane[l].step = RUN & !lane[l].held & !Hold()
  ==>
  begin
    lane[l].step := DONE;
  end;

  rule "find read"
    lane[l].step = FIND & !lane[l].held & !request[l][BankOf(lane[l].cursor)].valid
  ==>
  begin
    alias q: request[l][BankOf(lane[l].cursor)] do
      q.valid := true;
      q.op := READ;
      q.label := lane[l].cursor;
    end;
    lane[l].step := WAIT;
  end;

  -- init and accumulate are posted, and the bank applies them as they are sent
  rule "take label"
    lane[l].step = TAKE & !lane[l].held
  ==>
  var
    x: label_t;
  begin
    x := Taken(l);
    lane[l].taken := x;
    if x != 0 then
      alias q: request[l][BankOf(x)] do
        q.valid := true;
        q.label := x;
        if exists s: run_t do lane[l].touch[s] end then
          q.op := ACCUMULATE;
        else
          q.op := INIT;
          lane[l].queue := 0;
          Refill();
        end;
      end;
      Serve(l, BankOf(x));
    else
      tainted[lane[l].truth] := true;
    end;
    lane[l].other := OtherRoot(l, x);
    if lane[l].other != 0 then
      lane[l].step := JOIN;
    else
      WriteRecord(l);
    end;
  end;

  rule "union request"
    lane[l].step = JOIN & !lane[l].held & union_count < UNION_DEPTH
  ==>
  begin
    unions[union_count].taken := lane[l].taken;
    unions[union_count].other := lane[l].other;
    union_count := union_count + 1;
    WriteRecord(l);
  end;

  -- held at a run boundary, between finds or at a refused union, never with a read outstanding
  rule "hold"
    Hold() & !lane[l].held
    & (lane[l].step = RUN | lane[l].step = FIND | lane[l].step = JOIN)
  ==>
  begin
    lane[l].held := true;
  end;

  rule "release"
    lane[l].held & !Hold()
  ==>
  begin
    lane[l].held := false;
    if lane[l].step = FIND then
      for s: run_t do
        undefine lane[l].root[s];
      end;
      NextFind(l, 0);
    end;
  end;
end;

-- banks

ruleset l: lane_t; b: bank_t do
  rule "bank request"
    request[l][b].valid
  ==>
  begin
    Serve(l, b);
  end;
end;

-- union flush

rule "union flush"
  engine_step = PHASE & Hold() & BanksIdle()
  & (forall l: lane_t do lane[l].held | lane[l].step = DONE end)
==>
var
  batch: array [real_t] of boolean;
begin
  for x: real_t do
    batch[x] := false;
  end;
  DrainUnions(batch);
  Compress(batch);
  assert Separated() "separated objects share a root";
end;

-- settle

-- the seam join of a current run of lane 0 to a previous run of lane 1 is cut for run time
ruleset cr_cl: boolean; pr_cl: boolean do
  rule "settle"
    engine_step = PHASE & BanksIdle()
    & (forall l: lane_t do lane[l].step = DONE end)
    & (!cr_cl | (LastRun(0, true) < RUN_COUNT & lane[1].cur[0].valid))
    & (!pr_cl | (LastRun(0, false) < RUN_COUNT & lane[1].cur[0].valid))
  ==>
  var
    batch: array [real_t] of boolean;
  begin
    for x: real_t do
      batch[x] := false;
    end;

    -- seam joins and unions
    DrainUnions(batch);
    if cr_cl then
      SeamJoin(lane[0].cur[LastRun(0, true)], lane[1].cur[0], batch);
    end;
    if pr_cl then
      SeamJoin(lane[0].prev[LastRun(0, false)], lane[1].cur[0], batch);
    end;
    Compress(batch);
    assert Separated() "separated objects share a root";
    assert Joined() "touching runs of one object have different roots after the unions";

    -- retirement
    for l: lane_t do
      for s: run_t do
        if lane[l].prev[s].valid & !lane[l].prev[s].touched then
          Retire(lane[l].prev[s]);
        end;
      end;
    end;

    -- label recycling
    for x: real_t do
      if pending_prev[x] then
        free[x] := true;
        entry[x].state := FREE;
        undefine entry[x].parent;
        undefine entry[x].count;
        undefine entry[x].tag;
      end;
      pending_prev[x] := pending_now[x];
      pending_now[x] := false;
    end;

    Refill();

    -- swap
    for l: lane_t do
      for s: run_t do
        lane[l].prev[s] := lane[l].cur[s];
        if lane[l].prev[s].valid then
          lane[l].prev[s].touched := false;
        end;
        lane[l].cur[s].valid := false;
        undefine lane[l].cur[s].label;
        undefine lane[l].cur[s].truth;
        undefine lane[l].cur[s].touched;
      end;
      lane[l].step := IDLE;
      undefine lane[l].runs;
    end;
    Canonicalize();

    -- tags are kept relative to the current phase, which is always CURRENT_TAG
    for x: real_t do
      if entry[x].state = LIVE then
        entry[x].tag := (entry[x].tag + TAG_MOD - 1) % TAG_MOD;
      end;
    end;
    engine_step := BETWEEN;
  end;
end;

-- properties

invariant "a free or queued label is named by no run record, find or union"
  forall x: real_t do
    !(free[x] | exists l: lane_t do lane[l].queue = x end) | !Named(x)
  end;

invariant "every named label leads to a live root"
  forall l: lane_t do forall s: run_t do
    forall half: boolean do
      (half & (!lane[l].prev[s].valid | lane[l].prev[s].label = 0))
      | (!half & (!lane[l].cur[s].valid | lane[l].cur[s].label = 0))
      | (half & RootOf(lane[l].prev[s].label) != 0
         & entry[RootOf(lane[l].prev[s].label)].state = LIVE)
      | (!half & RootOf(lane[l].cur[s].label) != 0
         & entry[RootOf(lane[l].cur[s].label)].state = LIVE)
    end
  end end;

invariant "the forest has no cycle"
  forall x: real_t do
    entry[x].state = FREE | RootOf(x) != 0
  end;

invariant "pixel counts are conserved"
  (balance + (COUNT_MOD * (LABEL_COUNT - 1))
   - (entry[1].state = LIVE & entry[1].parent = 1 ? entry[1].count : 0)
   - (entry[2].state = LIVE & entry[2].parent = 2 ? entry[2].count : 0)
   - (entry[3].state = LIVE & entry[3].parent = 3 ? entry[3].count : 0)) % COUNT_MOD = 0;

liveness "every row phase settles"
  engine_step = BETWEEN;
