-- The engine's issue and replay pipeline, one rule per core cycle. A rule
-- reads the registers as they stand during the cycle, takes that cycle's
-- tx_ready, return word and I0 offer, and computes the registers after the
-- closing edge.

const
  WINDOW: 4;
  SEQ_MOD: 16;
  STAGES: 2;
  SKID: 2;
  BOUND: 5;
  PROGRESS: 4;

  -- 0 the rules as fixed; 1 output register held on the registered ready;
  -- 2 rewind whenever the registered ready is low (CE4); 3 replay state
  -- cleared one edge after the last read is captured (CE5). BOUND 4 gives
  -- CE3.
  VARIANT: 0;

  -- return word at the pins in one cycle: none, ACK last_acked + k
  -- (k = 1 to WINDOW), NAK last_acked + 1 + k (k = 0 to WINDOW), or a NAK
  -- behind the window
  ACK_FIRST: 1;
  NAK_FIRST: WINDOW + 1;
  NAK_STALE: 2 * WINDOW + 2;

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..WINDOW;
  entry_t: 0..WINDOW-1;
  stage_t: 1..STAGES;
  choice_t: 0..NAK_STALE;

  stage_flit_t: record
    valid: boolean;
    data: seq_t;
  end;

  word_t: record
    valid: boolean;
    seq: seq_t;
    data: seq_t;
  end;

  out_t: record
    valid: boolean;
    seq: seq_t;
    data: seq_t;
    replay: boolean;
    checked: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    data: seq_t;
  end;

  return_reg_t: record
    valid: boolean;
    value: seq_t;
    ready_seen: boolean;
  end;

var
  -- pins, registered
  ready_q: boolean;
  ack_q: return_reg_t;
  nak_q: return_reg_t;

  -- I0 and the window
  window: count_t;
  issue_tag: seq_t;
  last_acked: seq_t;
  written: count_t;

  -- I1 to I5, shortened
  stage: array[stage_t] of stage_flit_t;

  -- O
  store: array[entry_t] of entry_state_t;
  skid: array[0..SKID-1] of word_t;
  skid_count: 0..SKID;
  out: out_t;

  -- replay control and read path
  replaying: boolean;
  read_ptr: seq_t;
  replay_end: seq_t;
  out_next: seq_t;
  macro_out: word_t;
  read_reg: word_t;
  lost_q: boolean;

  -- port monitor
  next_new: seq_t;
  monitor_replaying: boolean;
  monitor_next: seq_t;
  monitor_end: seq_t;
  sent_end: seq_t;

  -- NAK to first replayed flit, and cycles of ready with nothing taken
  bound_active: boolean;
  bound_cycles: 0..BOUND+1;
  bound_ready: boolean;
  idle_ready: 0..PROGRESS;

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

-- numbers from last_acked + 1 that have crossed the port at least once
function sent_count(): count_t;
begin
  return seq_diff(sent_end, seq_add(last_acked, 1));
end;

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

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.seq;
  undefine w.data;
end;

procedure clear_return(var r: return_reg_t);
begin
  r.valid := false;
  undefine r.value;
  undefine r.ready_seen;
end;

-- the port monitor takes one flit as it crosses the port
procedure monitor_take(seq: seq_t; data: seq_t; replay: boolean);
begin
  if data != seq then
    error "data: the flit differs from the one first numbered";
  end;
  if replay then
    if !monitor_replaying then
      error "order: a replayed flit outside a replay";
    end;
    if seq != monitor_next then
      error "order: a replayed flit out of sequence";
    end;
    monitor_next := seq_add(monitor_next, 1);
    if monitor_next = monitor_end then
      monitor_replaying := false;
      undefine monitor_next;
      undefine monitor_end;
    end;
  else
    if monitor_replaying then
      error "order: a new flit before the replay has ended";
    end;
    if seq != next_new then
      error "order: a new flit lost, repeated or out of sequence";
    end;
    next_new := seq_add(next_new, 1);
  end;
  if seq_diff(seq, sent_end) < SEQ_MOD / 2 then
    sent_end := seq_add(seq, 1);
  end;
end;

startstate
begin
  ready_q := false;
  clear_return(ack_q);
  clear_return(nak_q);
  window := 0;
  issue_tag := 0;
  last_acked := SEQ_MOD - 1;
  written := 0;
  for i: stage_t do
    stage[i].valid := false;
    undefine stage[i].data;
  end;
  for e: entry_t do
    store[e].valid := false;
    undefine store[e].data;
  end;
  for i: 0..SKID-1 do
    clear_word(skid[i]);
  end;
  skid_count := 0;
  out.valid := false;
  undefine out.seq;
  undefine out.data;
  undefine out.replay;
  undefine out.checked;
  replaying := false;
  undefine read_ptr;
  undefine replay_end;
  undefine out_next;
  clear_word(macro_out);
  clear_word(read_reg);
  lost_q := false;
  next_new := 0;
  monitor_replaying := false;
  undefine monitor_next;
  undefine monitor_end;
  sent_end := 0;
  bound_active := false;
  undefine bound_cycles;
  undefine bound_ready;
  idle_ready := 0;
end;

ruleset ready: boolean do
ruleset offer: boolean do
-- The partner can only acknowledge or NAK numbers that have crossed the
-- port, so ACK and NAK values stop at the highest number sent.
ruleset pin_return: choice_t do
rule "cycle"
  (pin_return >= ACK_FIRST & pin_return < NAK_FIRST
   -> pin_return - ACK_FIRST + 1 <= sent_count())
  & (pin_return >= NAK_FIRST & pin_return < NAK_STALE
     -> pin_return - NAK_FIRST <= sent_count())
==>
var
  window_before: count_t;
  distance: seq_t;
  start: boolean;
  stop: boolean;
  nak_value: seq_t;
  gate: boolean;
  advance: boolean;
  rewind: boolean;
  accept: boolean;
  out_free: boolean;
  issue: boolean;
  entering: boolean;
  enter_word: word_t;
  reading: boolean;
  old_out: out_t;
  replay_loaded: boolean;
  has_work: boolean;
  wrote: boolean;
  stage_valid_before: boolean;
begin
  window_before := window;
  old_out := out;
  start := false;
  stop := false;
  replay_loaded := false;
  stage_valid_before := stage[STAGES].valid;
  has_work := out.valid | skid_count > 0 | read_reg.valid | macro_out.valid
              | replaying | exists i: stage_t do stage[i].valid end;

  -- window check of the return captured at the last edge
  if ack_q.valid then
    distance := seq_diff(ack_q.value, last_acked);
    if distance <= written then
      cover "ACK frees entries of a running replay" replaying;
      free_entries(distance);
      last_acked := ack_q.value;
    end;
  end;
  if nak_q.valid then
    distance := seq_diff(nak_q.value, seq_add(last_acked, 1));
    if distance <= written then
      free_entries(distance);
      last_acked := seq_diff(nak_q.value, 1);
      nak_value := nak_q.value;
      if written > 0 then
        cover "NAK restarts a replay" replaying;
        start := true;
      else
        cover "NAK of the next unassigned number" true;
        cover "NAK of the next unassigned number during a replay" replaying;
        stop := replaying;
      end;
    else
      cover "NAK outside the window dropped" true;
    end;
  end;

  -- controls from registered state
  gate := ready_q & !replaying;
  advance := replaying & ready_q;
  if VARIANT = 2 then
    rewind := replaying & !ready_q;
  else
    rewind := replaying & lost_q;
  end;
  if VARIANT = 1 then
    accept := out.valid & ready_q;
    out_free := !out.valid | ready_q;
  else
    accept := out.valid & ready;
    out_free := !out.valid | ready;
  end;

  -- the port
  if accept & !out.checked then
    monitor_take(out.seq, out.data, out.replay);
  end;
  if accept then
    idle_ready := 0;
  end;

  -- I5 to O: number the flit and write its entry on this edge
  entering := gate & stage[STAGES].valid;
  clear_word(enter_word);
  if entering then
    enter_word.valid := true;
    enter_word.seq := next_seq();
    enter_word.data := stage[STAGES].data;
    if store[enter_word.seq % WINDOW].valid then
      error "ownership: an unacknowledged entry is overwritten";
    end;
    store[enter_word.seq % WINDOW].valid := true;
    store[enter_word.seq % WINDOW].data := enter_word.data;
    written := written + 1;
  end;

  -- I0 to I1
  issue := offer & gate & window_before < WINDOW;
  cover "I0 stops at a full window" offer & gate & window_before = WINDOW;
  if gate then
    for i: stage_t do
      if i < STAGES then
        stage[STAGES + 1 - i] := stage[STAGES - i];
      end;
    end;
    stage[1].valid := issue;
    if issue then
      stage[1].data := issue_tag;
      issue_tag := seq_add(issue_tag, 1);
      window := window + 1;
    else
      undefine stage[1].data;
    end;
  end;

  -- the output register and the skid buffer
  if start then
    -- flits in the skid buffer were never presented and lie in the replay
    -- range, so they are dropped; a presented flit stays
    for i: 0..SKID-1 do
      clear_word(skid[i]);
    end;
    skid_count := 0;
    if out.valid & !out_free then
      cover "NAK while a presented flit is held" true;
    else
      out.valid := false;
      undefine out.seq;
      undefine out.data;
      undefine out.replay;
      undefine out.checked;
    end;
  else
    if out_free then
      out.valid := false;
      undefine out.seq;
      undefine out.data;
      undefine out.replay;
      undefine out.checked;
      -- a rewind discards the read register before it reaches the output
      if read_reg.valid & !stop & !(replaying & rewind) then
        out.valid := true;
        out.seq := read_reg.seq;
        out.data := read_reg.data;
        out.replay := true;
        out.checked := false;
        if read_reg.seq != out_next then
          error "order: the read register holds the wrong entry";
        end;
        out_next := seq_add(out_next, 1);
        replay_loaded := true;
      elsif !replaying & skid_count > 0 then
        out.valid := true;
        out.seq := skid[0].seq;
        out.data := skid[0].data;
        out.replay := false;
        out.checked := false;
        for i: 0..SKID-2 do
          skid[i] := skid[i+1];
        end;
        clear_word(skid[SKID-1]);
        skid_count := skid_count - 1;
      elsif !replaying & entering then
        out.valid := true;
        out.seq := enter_word.seq;
        out.data := enter_word.data;
        out.replay := false;
        out.checked := false;
        entering := false;
      end;
    end;
    if entering then
      if skid_count = SKID then
        error "skid buffer overflow";
      end;
      skid[skid_count] := enter_word;
      skid_count := skid_count + 1;
    end;
  end;

  -- replay read path. The read register and the macro are clocked only on
  -- a replay advance (the macro also on a write), so a word waits in them
  -- while the registered ready is low.
  wrote := gate & stage_valid_before;
  reading := false;
  lost_q := false;
  if start then
    replaying := true;
    read_ptr := nak_value;
    out_next := nak_value;
    replay_end := next_seq();
    clear_word(macro_out);
    clear_word(read_reg);
  elsif stop then
    replaying := false;
    clear_word(macro_out);
    clear_word(read_reg);
  elsif replaying & rewind then
    cover "rewind" true;
    read_ptr := out_next;
    clear_word(macro_out);
    clear_word(read_reg);
  elsif replaying & advance then
    -- a word still in the read register is overwritten here
    if read_reg.valid & !replay_loaded then
      cover "read word overwritten" true;
      lost_q := true;
    end;
    read_reg := macro_out;
    if read_ptr != replay_end then
      reading := true;
      if isundefined(store[read_ptr % WINDOW].data) then
        error "replay reads an entry that holds nothing";
      end;
      if store[read_ptr % WINDOW].data != read_ptr then
        error "data: the store entry read differs from the one written";
      end;
      macro_out.valid := true;
      macro_out.seq := read_ptr;
      macro_out.data := store[read_ptr % WINDOW].data;
      read_ptr := seq_add(read_ptr, 1);
    else
      clear_word(macro_out);
      if VARIANT = 3 then
        replaying := false;
      end;
    end;
  else
    if replay_loaded then
      clear_word(read_reg);
    end;
    if wrote then
      -- a write edge leaves the macro output undefined
      clear_word(macro_out);
    end;
  end;
  -- the replay state clears on the edge at which the last replayed word
  -- enters the output register
  if VARIANT != 3 & replaying & !start & out_next = replay_end then
    replaying := false;
  end;
  if reading & wrote then
    error "store port: a read and a write on one edge";
  end;
  if !replaying & !read_reg.valid & !macro_out.valid then
    undefine read_ptr;
    undefine replay_end;
    undefine out_next;
  end;

  -- no withdrawal
  if old_out.valid & !ready then
    if !out.valid | out.seq != old_out.seq | out.data != old_out.data
       | out.replay != old_out.replay then
      error "a presented flit was withdrawn or changed";
    end;
  end;

  -- port monitor at a replay start or stop
  if start | stop then
    if out.valid & !out.checked then
      monitor_take(out.seq, out.data, out.replay);
      out.checked := true;
    end;
    if start then
      monitor_replaying := true;
      monitor_next := nak_value;
      monitor_end := replay_end;
      next_new := replay_end;
    else
      monitor_replaying := false;
      undefine monitor_next;
      undefine monitor_end;
      next_new := nak_value;
    end;
  end;

  -- bound from the NAK at the pin to the first replayed flit at the pin
  if bound_active then
    bound_cycles := bound_cycles + 1;
    bound_ready := bound_ready & ready;
    if replay_loaded then
      if bound_ready then
        cover "bound measured" true;
        if bound_cycles > BOUND then
          error "bound: first replayed flit too late after the NAK";
        end;
      end;
      bound_active := false;
      undefine bound_cycles;
      undefine bound_ready;
    elsif bound_cycles > BOUND then
      if bound_ready then
        error "bound: first replayed flit too late after the NAK";
      end;
      bound_active := false;
      undefine bound_cycles;
      undefine bound_ready;
    end;
  end;
  if start then
    bound_active := true;
    bound_cycles := 2;
    bound_ready := nak_q.ready_seen & ready;
  elsif stop then
    bound_active := false;
    undefine bound_cycles;
    undefine bound_ready;
  end;

  -- progress while the port is ready
  if start | stop | !has_work then
    idle_ready := 0;
  elsif ready & !accept then
    if idle_ready = PROGRESS then
      error "progress: the port is ready and nothing moves";
    end;
    idle_ready := idle_ready + 1;
  end;

  -- the pins, registered
  ready_q := ready;
  clear_return(ack_q);
  clear_return(nak_q);
  if pin_return >= ACK_FIRST & pin_return < NAK_FIRST then
    ack_q.valid := true;
    ack_q.value := seq_add(last_acked, pin_return - ACK_FIRST + 1);
  elsif pin_return >= NAK_FIRST then
    nak_q.valid := true;
    if pin_return = NAK_STALE then
      nak_q.value := last_acked;
    else
      nak_q.value := seq_add(last_acked, 1 + pin_return - NAK_FIRST);
    end;
    nak_q.ready_seen := ready;
  end;

  -- the model forgets entries that no read can reach
  for e: entry_t do
    if !store[e].valid then
      if !replaying
         | (e + WINDOW - out_next % WINDOW) % WINDOW >= seq_diff(replay_end, out_next) then
        undefine store[e].data;
      end;
    end;
  end;
end;
end;
end;
end;

function stage_count(): count_t;
var n: 0..STAGES;
begin
  n := 0;
  for i: stage_t do
    if stage[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "window count"
  window = written + stage_count();

-- The gates close one cycle after tx_ready falls, so one flit at most can
-- enter O while the output register holds. The plan's early clear (variant
-- 3) lets the first held flit in beside the last replayed word and uses the
-- second entry.
invariant "skid buffer: second entry never used"
  VARIANT = 3 | skid_count <= 1;
