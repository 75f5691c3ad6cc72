-- Messages between one engine and its link partner: new and replayed flits
-- one way, ACK, NAK and credit returns the other, at the smallest size at
-- which the window, the replay and the credit rules meet.

const
  WINDOW: 4;
  SEQ_MOD: 16;
  ISSUE_DEPTH: 2;
  VCS: 1;
  CREDIT_MAX: 1;
  PARTNER_BUFFER: 2;
  LINK_DEPTH: 2;
  RETURN_DEPTH: 2;

  -- 0 the rules as fixed; 1 window counted at O; 2 credit return
  -- saturated before the issue is taken off; 3 partner repeats an ACK of
  -- any age (CE1); 4 the link loses flits without a trace (CE2)
  VARIANT: 0;

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..WINDOW;
  entry_t: 0..WINDOW-1;
  vc_t: 0..VCS-1;
  credit_t: 0..CREDIT_MAX;
  occupancy_t: 0..PARTNER_BUFFER;
  field_t: enum { ACK_FIELD, NAK_FIELD, CREDIT_FIELD };

  issued_t: record
    vc: vc_t;
    data: seq_t;
  end;

  entry_state_t: record
    valid: boolean;
    vc: vc_t;
    data: seq_t;
  end;

  wire_flit_t: record
    seq: seq_t;
    vc: vc_t;
    data: seq_t;
    replay: boolean;
  end;

  -- everything the partner returns in one cycle
  return_t: record
    ack_valid: boolean;
    ack: seq_t;
    nak_valid: boolean;
    nak: seq_t;
    credit_valid: boolean;
    credit_vc: vc_t;
  end;

var
  -- engine
  credit: array[vc_t] of credit_t;
  window: count_t;
  issue_tag: seq_t;
  pipe: array[0..ISSUE_DEPTH-1] of issued_t;
  pipe_count: 0..ISSUE_DEPTH;
  last_acked: seq_t;
  written: count_t;
  store: array[entry_t] of entry_state_t;
  replaying: boolean;
  replay_ptr: seq_t;

  -- wires, both in order
  link: array[0..LINK_DEPTH-1] of wire_flit_t;
  link_count: 0..LINK_DEPTH;
  returns: array[0..RETURN_DEPTH-1] of return_t;
  return_count: 0..RETURN_DEPTH;

  -- partner
  expected: seq_t;
  nak_pending: boolean;
  partner_acked: seq_t;
  tail_open: boolean;
  occupancy: array[vc_t] of occupancy_t;

  -- credits lost to a legal saturation, for the credit balance
  credit_lost: array[vc_t] of 0..PARTNER_BUFFER;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function next_seq(): seq_t;
begin
  return seq_add(last_acked, 1 + written);
end;

-- true when s lies in [first, first + length)
function in_range(s: seq_t; first: seq_t; length: count_t): boolean;
begin
  return seq_diff(s, first) < length;
end;

-- engine side

procedure free_entries(count: count_t);
begin
  for i: 1..WINDOW do
    if i <= count then
      store[seq_add(last_acked, i) % WINDOW].valid := false;
    end;
  end;
  written := written - count;
  window := window - count;
end;

procedure apply_ack(s: seq_t);
var distance: seq_t;
begin
  distance := seq_diff(s, last_acked);
  if distance = 0 then
    cover "duplicate ACK" true;
  elsif distance <= written then
    free_entries(distance);
    last_acked := s;
    cover "ACK during a replay" replaying;
  else
    cover "ACK outside the window dropped" true;
  end;
end;

procedure apply_nak(n: seq_t);
var distance: seq_t;
begin
  distance := seq_diff(n, seq_add(last_acked, 1));
  if distance <= written then
    free_entries(distance);
    last_acked := seq_diff(n, 1);
    if written > 0 then
      cover "NAK during a replay" replaying;
      replaying := true;
      replay_ptr := n;
    else
      -- the next unassigned number: everything acknowledged, nothing resent
      cover "NAK of the next unassigned number" true;
      cover "NAK of the next unassigned number ends a replay" replaying;
      replaying := false;
      undefine replay_ptr;
    end;
  else
    -- a partner in step never sends one, and the engine would drop it and
    -- leave the partner waiting for ever
    error "NAK from a partner in step falls outside the window";
  end;
end;

-- freed entries keep their data in the macro, but the model forgets it
-- unless a running replay can still read it
procedure forget_free_entries();
var s: seq_t;
    keep: boolean;
begin
  for e: entry_t do
    if !store[e].valid then
      keep := false;
      if replaying then
        s := replay_ptr;
        while s != next_seq() do
          if s % WINDOW = e then
            keep := true;
          end;
          s := seq_add(s, 1);
        end;
      end;
      if !keep then
        undefine store[e].vc;
        undefine store[e].data;
      end;
    end;
  end;
end;

procedure push_flit(s: seq_t; vc: vc_t; data: seq_t; replay: boolean);
begin
  link[link_count].seq := s;
  link[link_count].vc := vc;
  link[link_count].data := data;
  link[link_count].replay := replay;
  link_count := link_count + 1;
end;

-- partner side

procedure clear_return(i: 0..RETURN_DEPTH-1);
begin
  returns[i].ack_valid := false;
  undefine returns[i].ack;
  returns[i].nak_valid := false;
  undefine returns[i].nak;
  returns[i].credit_valid := false;
  undefine returns[i].credit_vc;
end;

-- A return goes into a new cycle on the wire, or with merge set into the
-- cycle at the tail, if the partner has taken no flit since it opened that
-- cycle and the field is free there.
function return_slot(merge: boolean): 0..RETURN_DEPTH;
begin
  if merge then
    if return_count = 0 | !tail_open then
      return RETURN_DEPTH;
    end;
    return return_count - 1;
  end;
  if return_count = RETURN_DEPTH then
    return RETURN_DEPTH;
  end;
  return return_count;
end;

function can_return(merge: boolean; field: field_t): boolean;
var slot: 0..RETURN_DEPTH;
begin
  slot := return_slot(merge);
  if slot = RETURN_DEPTH then
    return false;
  end;
  switch field
  case ACK_FIELD:
    return !returns[slot].ack_valid;
  case NAK_FIELD:
    return !returns[slot].nak_valid;
  else
    return !returns[slot].credit_valid;
  end;
end;

procedure open_slot(slot: 0..RETURN_DEPTH-1);
begin
  if slot = return_count then
    return_count := return_count + 1;
  end;
  tail_open := true;
end;

startstate
begin
  for v: vc_t do
    credit[v] := CREDIT_MAX;
    occupancy[v] := 0;
    credit_lost[v] := 0;
  end;
  window := 0;
  issue_tag := 0;
  pipe_count := 0;
  for i: 0..ISSUE_DEPTH-1 do
    undefine pipe[i];
  end;
  last_acked := SEQ_MOD - 1;
  written := 0;
  for e: entry_t do
    store[e].valid := false;
    undefine store[e].vc;
    undefine store[e].data;
  end;
  replaying := false;
  undefine replay_ptr;

  link_count := 0;
  for i: 0..LINK_DEPTH-1 do
    undefine link[i];
  end;
  -- the partner grants one credit per VC more than the counter holds, so
  -- that a return can meet a full counter
  return_count := 0;
  for i: 0..RETURN_DEPTH-1 do
    clear_return(i);
  end;
  for v: vc_t do
    returns[v].credit_valid := true;
    returns[v].credit_vc := v;
  end;
  return_count := VCS;

  expected := 0;
  nak_pending := false;
  partner_acked := SEQ_MOD - 1;
  tail_open := false;
end;

-- One engine cycle: returns taken from the wire, then I0. The credit counter
-- sees the return and the issue of the same cycle summed.
ruleset issue_vc: 0..VCS do
ruleset take_return: boolean do
rule "engine cycle"
  (issue_vc < VCS | take_return)
  & (take_return -> return_count > 0)
  & (issue_vc < VCS -> (credit[issue_vc] > 0 & window < WINDOW
                        & pipe_count < ISSUE_DEPTH))
==>
var r: return_t;
    returned: 0..1;
    issued: 0..1;
    sum: 0..CREDIT_MAX+1;
begin
  if take_return then
    r := returns[0];
    for i: 0..RETURN_DEPTH-2 do
      returns[i] := returns[i+1];
    end;
    clear_return(RETURN_DEPTH-1);
    return_count := return_count - 1;

    if r.ack_valid & r.nak_valid then
      cover "ACK and NAK in one cycle" true;
    end;
    if r.ack_valid then
      apply_ack(r.ack);
    end;
    if r.nak_valid then
      apply_nak(r.nak);
    end;
  end;

  for v: vc_t do
    returned := 0;
    if take_return then
      if r.credit_valid & r.credit_vc = v then
        returned := 1;
      end;
    end;
    issued := 0;
    if issue_vc = v then
      issued := 1;
    end;
    cover "return and issue at a full counter" returned = 1 & issued = 1 & credit[v] = CREDIT_MAX;

    sum := credit[v] + returned - issued;
    if sum > CREDIT_MAX then
      cover "credit overflow" true;
      credit_lost[v] := credit_lost[v] + 1;
    end;
    if VARIANT = 2 then
      if credit[v] + returned > CREDIT_MAX then
        credit[v] := CREDIT_MAX - issued;
      else
        credit[v] := credit[v] + returned - issued;
      end;
    elsif sum > CREDIT_MAX then
      credit[v] := CREDIT_MAX;
    else
      credit[v] := sum;
    end;
  end;

  if issue_vc < VCS then
    pipe[pipe_count].vc := issue_vc;
    pipe[pipe_count].data := issue_tag;
    pipe_count := pipe_count + 1;
    issue_tag := seq_add(issue_tag, 1);
    if VARIANT != 1 then
      window := window + 1;
    end;
  end;

  forget_free_entries();
end;
end;
end;

-- O: number the oldest issued flit, write its entry and send it. The issue
-- pipeline holds while a replay runs.
rule "engine O"
  !replaying & pipe_count > 0 & link_count < LINK_DEPTH
==>
var s: seq_t;
    e: entry_t;
begin
  s := next_seq();
  e := s % WINDOW;
  if store[e].valid then
    error "ownership: an unacknowledged entry is overwritten";
  end;
  store[e].valid := true;
  store[e].vc := pipe[0].vc;
  store[e].data := pipe[0].data;
  written := written + 1;
  if VARIANT = 1 then
    window := window + 1;
  end;
  push_flit(s, pipe[0].vc, pipe[0].data, false);

  for i: 0..ISSUE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[ISSUE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

rule "engine replay"
  replaying & link_count < LINK_DEPTH
==>
var e: entry_t;
begin
  e := replay_ptr % WINDOW;
  if isundefined(store[e].data) then
    error "replay reads an entry that was never kept";
  end;
  if store[e].data != replay_ptr then
    error "data: a replayed flit differs from the flit first sent";
  end;
  cover "replay of a freed entry" !store[e].valid;
  push_flit(replay_ptr, store[e].vc, store[e].data, true);
  replay_ptr := seq_add(replay_ptr, 1);
  if replay_ptr = next_seq() then
    replaying := false;
    undefine replay_ptr;
  end;
  forget_free_entries();
end;

-- true when the flit at the head of the link makes the partner NAK
function partner_naks(corrupt: boolean): boolean;
begin
  if VARIANT = 4 then
    return !corrupt & !nak_pending
           & seq_diff(link[0].seq, expected) != 0
           & seq_diff(link[0].seq, expected) < SEQ_MOD / 2;
  end;
  return corrupt;
end;

-- The partner takes the flit at the head of the link. A flit with a bad CRC
-- is dropped, and the partner NAKs the number it expects.
ruleset corrupt: boolean do
rule "partner receive"
  link_count > 0
  & (partner_naks(corrupt) -> return_count < RETURN_DEPTH)
==>
var f: wire_flit_t;
    slot: 0..RETURN_DEPTH;
    distance: seq_t;
begin
  f := link[0];
  for i: 0..LINK_DEPTH-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
  tail_open := false;

  if corrupt & VARIANT = 4 then
    -- lost on the wire: the partner sees nothing
  elsif corrupt then
    cover "replayed flit corrupted" f.replay;
    slot := return_slot(false);
    open_slot(slot);
    returns[slot].nak_valid := true;
    returns[slot].nak := expected;
    nak_pending := true;
  else
    distance := seq_diff(f.seq, expected);
    if distance = 0 then
      if f.data != expected then
        error "order: the partner takes data out of sequence";
      end;
      occupancy[f.vc] := occupancy[f.vc] + 1;
      expected := seq_add(expected, 1);
      nak_pending := false;
    elsif distance < SEQ_MOD / 2 then
      if VARIANT = 4 & !nak_pending then
        slot := return_slot(false);
        open_slot(slot);
        returns[slot].nak_valid := true;
        returns[slot].nak := expected;
        nak_pending := true;
      elsif !nak_pending then
        error "order: a gap in the sequence with no NAK outstanding";
      end;
    else
      if !f.replay then
        error "order: a new flit carries a number already taken";
      end;
    end;
  end;
end;
end;

ruleset merge: boolean do
rule "partner ACK"
  seq_diff(expected, 1) != partner_acked
  & can_return(merge, ACK_FIELD)
==>
var slot: 0..RETURN_DEPTH;
begin
  slot := return_slot(merge);
  open_slot(slot);
  returns[slot].ack_valid := true;
  returns[slot].ack := seq_diff(expected, 1);
  partner_acked := seq_diff(expected, 1);
end;
end;

-- A partner may repeat its last ACK, for instance on a timer, even after
-- NAKs have moved past it, but never once it lies SEQ_MOD - WINDOW or more
-- behind the newest flit taken.
ruleset merge: boolean do
rule "partner repeats ACK"
  can_return(merge, ACK_FIELD)
  & (VARIANT = 3 | seq_diff(seq_diff(expected, 1), partner_acked) < SEQ_MOD - WINDOW)
==>
var slot: 0..RETURN_DEPTH;
begin
  slot := return_slot(merge);
  open_slot(slot);
  returns[slot].ack_valid := true;
  returns[slot].ack := partner_acked;
end;
end;

ruleset v: vc_t do
ruleset merge: boolean do
rule "partner frees a buffer"
  occupancy[v] > 0
  & can_return(merge, CREDIT_FIELD)
==>
var slot: 0..RETURN_DEPTH;
begin
  occupancy[v] := occupancy[v] - 1;
  slot := return_slot(merge);
  open_slot(slot);
  returns[slot].credit_valid := true;
  returns[slot].credit_vc := v;
end;
end;
end;

-- the window holds every numbered entry and every flit still in I1 to I5
invariant "window count"
  VARIANT = 1 | window = written + pipe_count;

-- nothing is freed that the partner has not taken
invariant "ownership: freed only after the partner took it"
  seq_diff(expected, seq_add(last_acked, 1)) <= written;

-- every credit is with the engine, in flight, in the partner's buffer or
-- lost to a counted overflow
function credits_held(v: vc_t): 0..PARTNER_BUFFER * 8;
var held: 0..PARTNER_BUFFER * 8;
    s: seq_t;
begin
  held := credit[v] + occupancy[v] + credit_lost[v];
  for i: 0..ISSUE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].vc = v then
        held := held + 1;
      end;
    end;
  end;
  for i: 0..RETURN_DEPTH-1 do
    if i < return_count then
      if returns[i].credit_valid & returns[i].credit_vc = v then
        held := held + 1;
      end;
    end;
  end;
  -- numbered entries from the partner's expected number on
  s := expected;
  while in_range(s, seq_add(last_acked, 1), written) do
    if store[s % WINDOW].vc = v then
      held := held + 1;
    end;
    s := seq_add(s, 1);
  end;
  return held;
end;

invariant "credit balance"
  forall v: vc_t do credits_held(v) = PARTNER_BUFFER end;

cover "I0 stops at a full window"
  window = WINDOW & credit[0] > 0;

liveness "all traffic acknowledged"
  pipe_count = 0 & written = 0 & link_count = 0 & return_count = 0
  & !replaying & expected = seq_add(last_acked, 1);
