const
  REQUESTERS: 2;
  ADDRESSES: 2;
  ACCUMULATE_LIMIT: 3;

type
  requester_t: 0..REQUESTERS - 1;
  address_t: 0..ADDRESSES - 1;
  count_t: 0..ACCUMULATE_LIMIT;
  op_t: enum { READ, ACCUMULATE };
  choice_t: enum { NONE, READ_0, READ_1, ACCUMULATE_0, ACCUMULATE_1 };

  request_t: record
    valid: boolean;
    op: op_t;
    address: address_t;
    sequence: boolean;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    address: address_t;
    who: requester_t;
    data: count_t;
    expected: count_t;
  end;

var
  memory: array [address_t] of count_t;
  port: array [requester_t] of request_t;
  issue_sequence: array [requester_t] of boolean;
  taken_sequence: array [requester_t] of boolean;
  read_outstanding: array [requester_t] of boolean;
  last_grant: requester_t;
  bank_input: stage_t;
  macro: stage_t;
  read_register: stage_t;
  issued: array [address_t] of count_t;
  accepted: array [address_t] of count_t;

procedure Empty(var s: stage_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.address;
  undefine s.who;
  undefine s.data;
  undefine s.expected;
end;

function Issue(r: requester_t; c: choice_t): boolean;
begin
  switch c
  case NONE:
    return true;
  case READ_0, READ_1:
    return !port[r].valid & !read_outstanding[r];
  case ACCUMULATE_0, ACCUMULATE_1:
    return !port[r].valid;
  end;
end;

function Adds(c: choice_t; a: address_t): count_t;
begin
  if (c = ACCUMULATE_0 & a = 0) | (c = ACCUMULATE_1 & a = 1) then
    return 1;
  end;
  return 0;
end;

procedure Offer(r: requester_t; c: choice_t);
begin
  if c = NONE then
    return;
  end;
  port[r].valid := true;
  port[r].sequence := !issue_sequence[r];
  issue_sequence[r] := !issue_sequence[r];
  switch c
  case READ_0:
    port[r].op := READ;
    port[r].address := 0;
    read_outstanding[r] := true;
  case READ_1:
    port[r].op := READ;
    port[r].address := 1;
    read_outstanding[r] := true;
  case ACCUMULATE_0:
    port[r].op := ACCUMULATE;
    port[r].address := 0;
    issued[0] := issued[0] + 1;
  case ACCUMULATE_1:
    port[r].op := ACCUMULATE;
    port[r].address := 1;
    issued[1] := issued[1] + 1;
  end;
end;

startstate
begin
  for a: address_t do
    memory[a] := 0;
    issued[a] := 0;
    accepted[a] := 0;
  end;
  for r: requester_t do
    port[r].valid := false;
    issue_sequence[r] := false;
    taken_sequence[r] := false;
    read_outstanding[r] := false;
  end;
  last_grant := REQUESTERS - 1;
  Empty(bank_input);
  Empty(macro);
  Empty(read_register);
end;

-- one core clock edge, with the requests that the two requesters offer after it
ruleset c0: choice_t; c1: choice_t do
  rule "clock"
    Issue(0, c0) & Issue(1, c1)
    & (forall a: address_t do issued[a] + Adds(c0, a) + Adds(c1, a) <= ACCUMULATE_LIMIT end)
  ==>
  var
    port_busy: boolean;
    winner: requester_t;
    granted: boolean;
  begin
    port_busy := false;

    -- write two edges after the read
    if read_register.valid & read_register.op = ACCUMULATE then
      assert read_register.data < ACCUMULATE_LIMIT "count overflows the model's range";
      memory[read_register.address] := read_register.data + 1;
      port_busy := true;
    end;

    -- response register
    if read_register.valid & read_register.op = READ then
      assert read_register.data = read_register.expected "read misses an accumulate accepted before it";
      read_outstanding[read_register.who] := false;
    end;

    -- read register
    read_register := macro;

    -- macro read, forwarded from a pending write to the same address
    if bank_input.valid then
      assert !port_busy "macro read in the cycle of a write";
      macro := bank_input;
      if read_register.valid & read_register.op = ACCUMULATE
         & read_register.address = bank_input.address then
        macro.data := read_register.data + 1;
      else
        macro.data := memory[bank_input.address];
      end;
    else
      Empty(macro);
    end;

    -- arbitration into the input register, none while an accumulate waits for its write
    Empty(bank_input);
    granted := false;
    if !(read_register.valid & read_register.op = ACCUMULATE) then
      if port[0].valid & port[1].valid then
        winner := (last_grant + 1) % REQUESTERS;
        granted := true;
      elsif port[0].valid then
        winner := 0;
        granted := true;
      elsif port[1].valid then
        winner := 1;
        granted := true;
      end;
    end;
    if granted then
      assert port[winner].sequence != taken_sequence[winner] "request bank_input twice";
      taken_sequence[winner] := port[winner].sequence;
      bank_input.valid := true;
      bank_input.op := port[winner].op;
      bank_input.address := port[winner].address;
      bank_input.who := winner;
      if bank_input.op = ACCUMULATE then
        accepted[bank_input.address] := accepted[bank_input.address] + 1;
      else
        bank_input.expected := accepted[bank_input.address];
      end;
      port[winner].valid := false;
      undefine port[winner].op;
      undefine port[winner].address;
      undefine port[winner].sequence;
      last_grant := winner;
    end;

    -- requests for the next edge
    Offer(0, c0);
    Offer(1, c1);
  end;
end;

-- properties

invariant "every request offered is bank_input once and in order"
  forall r: requester_t do
    port[r].valid
    | issue_sequence[r] = taken_sequence[r]
  end;

invariant "the stored count equals the accumulates issued once the bank is idle"
  bank_input.valid | macro.valid | read_register.valid
  | (exists r: requester_t do port[r].valid end)
  | (forall a: address_t do memory[a] = issued[a] end);

invariant "at most one read outstanding for each requester"
  forall r: requester_t do
    !read_outstanding[r]
    | (port[r].valid & port[r].op = READ)
    | (bank_input.valid & bank_input.who = r & bank_input.op = READ)
    | (macro.valid & macro.who = r & macro.op = READ)
    | (read_register.valid & read_register.who = r & read_register.op = READ)
  end;

liveness "every offered request is bank_input"
  !port[0].valid & !port[1].valid;
