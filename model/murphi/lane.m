const
  PEERS: 2;
  LANE_BLOCKS: 2;
  WINDOWS: 3;
  PERIOD: 28;
  LOAD_LIMIT: 14;

  -- switches for the failing runs
  TURNOVER_RULE: true;
  UPDATE_BYPASS: true;
  WRITTEN_BYPASS: true;
  OLDER_FIRST: true;
  UPDATED_PARTIAL: true;

type
  peer_t: 0..PEERS-1;
  window_t: 0..WINDOWS-1;
  count_t: 1..LANE_BLOCKS;
  cycle_t: 0..PERIOD-1;
  wait_t: 0..LOAD_LIMIT;

  op_t: enum { LANE_STEP, LANE_RESTART, LANE_CLEAR };
  kind_t: enum { ZERO, PART };
  load_t: enum { NO_LOAD, WAIT_HOLE, LOAD_PENDING };

  -- zero, or the first c blocks of this lane in window w of a peer
  value_t: record
    kind: kind_t;
    owner: peer_t;
    w: window_t;
    c: count_t;
  end;

  -- acc_mem word, with h the key version of its H^4
  word_t: record
    h: boolean;
    x: value_t;
  end;

  slot_t: record
    valid: boolean;
    peer: peer_t;
    op: op_t;
    emit: boolean;
    emit_h4: boolean;
    expect: value_t;
    next: value_t;
    h: boolean;
    read: word_t;
    x: value_t;
    hv: boolean;
  end;

  entry_t: record
    valid: boolean;
    peer: peer_t;
    word: word_t;
  end;

  ghost_t: record
    lane: value_t;
    last_window: window_t;
    h: boolean;
  end;

var
  cycle: cycle_t;
  acc_mem: array [peer_t] of word_t;

  -- stages after the read
  fetch: slot_t;
  merge: slot_t;
  operand: slot_t;
  update: slot_t;

  result: entry_t;
  held: entry_t;
  written: entry_t;

  load: load_t;
  load_peer: peer_t;
  load_wait: wait_t;

  ghost: array [peer_t] of ghost_t;


function serves(c: cycle_t): boolean;
begin
  if c <= 12 then
    return c % 2 = 0;
  else
    return c >= 15 & c % 2 = 1;
  endif;
end;

function same(a: value_t; b: value_t): boolean;
begin
  if a.kind != b.kind then
    return false;
  endif;
  if a.kind = ZERO then
    return true;
  endif;
  return a.owner = b.owner & a.w = b.w & a.c = b.c;
end;

function zero(): value_t;
var v: value_t;
begin
  undefine v;
  v.kind := ZERO;
  return v;
end;

function part(p: peer_t; w: window_t; c: count_t): value_t;
var v: value_t;
begin
  v.kind := PART;
  v.owner := p;
  v.w := w;
  v.c := c;
  return v;
end;

function in_pipe(p: peer_t): boolean;
begin
  return (fetch.valid & fetch.peer = p) | (merge.valid & merge.peer = p)
       | (operand.valid & operand.peer = p) | (update.valid & update.peer = p);
end;

function blocked(p: peer_t): boolean;
begin
  return load != NO_LOAD & load_peer = p;
end;


-- one clock cycle, in which tap reads acc_mem
procedure clock(tap: slot_t; hole: boolean);
var
  access: boolean;
  write: boolean;
  address: peer_t;
  data: word_t;
  x_stored: value_t;
  x_next: value_t;
  sent: value_t;
  sent_h4: boolean;
  next_result: entry_t;
  next_held: entry_t;
  next_written: entry_t;
  slot: slot_t;
begin
  slot := tap;
  access := tap.valid;

  -- acc_mem port, reads first and then the oldest write
  write := false;
  undefine address;
  undefine data;
  if access then
    slot.read := acc_mem[tap.peer];
  elsif held.valid & (OLDER_FIRST | !result.valid) then
    write := true;
    address := held.peer;
    data := held.word;
  elsif result.valid then
    write := true;
    address := result.peer;
    data := result.word;
  elsif load = LOAD_PENDING then
    write := true;
    address := load_peer;
    data.h := !ghost[load_peer].h;
    data.x := zero();
  endif;

  -- update stage
  if update.valid then
    if update.op = LANE_STEP | update.emit then
      assert same(update.x, update.expect) "lane value wrong when used";
    endif;
    if update.op = LANE_STEP | (update.emit & update.emit_h4) then
      assert update.hv = update.h "H^4 of another key";
    endif;
    x_next := update.next;

    -- partial sent, as the flags select it
    if update.emit | update.emit_h4 then
      if update.emit_h4 & !update.emit & UPDATED_PARTIAL then
        sent := x_next;
        sent_h4 := false;
      else
        sent := update.x;
        sent_h4 := update.emit_h4;
      endif;
      if update.emit then
        assert same(sent, update.expect) & sent_h4 = update.emit_h4 "partial sent is not the one its flags select";
      else
        assert same(sent, update.next) & !sent_h4 "partial sent is not the one its flags select";
      endif;
    endif;
  endif;

  -- merge stage, newest copy first
  if merge.valid then
    if UPDATE_BYPASS & update.valid & update.peer = merge.peer then
      x_stored := x_next;
    elsif result.valid & result.peer = merge.peer then
      x_stored := result.word.x;
    elsif held.valid & held.peer = merge.peer then
      x_stored := held.word.x;
    elsif WRITTEN_BYPASS & written.valid & written.peer = merge.peer then
      x_stored := written.word.x;
    else
      x_stored := merge.read.x;
    endif;
  endif;

  -- write buffer
  assert !(access & held.valid & result.valid) "write buffer overflow";
  next_held := held;
  if result.valid & (access | held.valid) then
    next_held := result;
  elsif !access & held.valid & (OLDER_FIRST | !result.valid) then
    undefine next_held;
    next_held.valid := false;
  endif;
  if !OLDER_FIRST & !access & result.valid & held.valid then
    next_held := held;
  endif;

  undefine next_written;
  next_written.valid := write;
  if write then
    next_written.peer := address;
    next_written.word := data;
    acc_mem[address] := data;
    if load = LOAD_PENDING & address = load_peer & !held.valid & !result.valid then
      ghost[load_peer].h := !ghost[load_peer].h;
      load := NO_LOAD;
      undefine load_peer;
      load_wait := 0;
    endif;
  endif;

  undefine next_result;
  next_result.valid := update.valid;
  if update.valid then
    next_result.peer := update.peer;
    next_result.word.h := update.hv;
    next_result.word.x := x_next;
  endif;

  -- clock edge
  if load = LOAD_PENDING then
    assert load_wait < LOAD_LIMIT "H^4 load starved";
    load_wait := load_wait + 1;
  endif;
  if hole & load = WAIT_HOLE then
    load := LOAD_PENDING;
  endif;

  result := next_result;
  held := next_held;
  written := next_written;

  update := operand;
  operand := merge;
  if merge.valid then
    operand.x := x_stored;
    operand.hv := merge.read.h;
    undefine operand.read;
  endif;
  merge := fetch;
  fetch := slot;
  if !slot.valid then
    undefine fetch;
    fetch.valid := false;
  endif;

  cycle := (cycle + 1) % PERIOD;
end;


function empty_slot(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;


startstate "reset"
begin
  cycle := 0;
  for p: peer_t do
    acc_mem[p].h := false;
    acc_mem[p].x := zero();
    ghost[p].lane := zero();
    ghost[p].last_window := 0;
    ghost[p].h := false;
  endfor;
  fetch := empty_slot();
  merge := empty_slot();
  operand := empty_slot();
  update := empty_slot();
  undefine result;
  result.valid := false;
  undefine held;
  held.valid := false;
  undefine written;
  written.valid := false;
  load := NO_LOAD;
  undefine load_peer;
  load_wait := 0;
end;


rule "no slot"
  true
==>
begin
  clock(empty_slot(), serves(cycle));
end;

ruleset p: peer_t do
  rule "H^4 load requested"
    load = NO_LOAD & ghost[p].lane.kind = ZERO & !in_pipe(p)
  ==>
  begin
    load := WAIT_HOLE;
    load_peer := p;
    load_wait := 0;
  end;
end;

-- A slot with emit_h4 alone sends its updated partial, which leaves the lane
-- clean, since it is the window's last slot in that lane.
ruleset p: peer_t; op: op_t; emit_h4: boolean do
  rule "slot"
    serves(cycle) & !blocked(p)
    & (TURNOVER_RULE -> !(fetch.valid & fetch.peer = p))
    & (op = LANE_STEP -> (ghost[p].lane.kind = PART & ghost[p].lane.c < LANE_BLOCKS))
    & (op = LANE_CLEAR -> ghost[p].lane.kind = PART)
  ==>
  var
    s: slot_t;
    w: window_t;
  begin
    undefine s;
    s.valid := true;
    s.peer := p;
    s.op := op;
    s.emit := op != LANE_STEP & ghost[p].lane.kind = PART;
    s.emit_h4 := emit_h4;
    s.expect := ghost[p].lane;
    s.h := ghost[p].h;
    switch op
    case LANE_STEP:
      s.next := part(p, ghost[p].lane.w, ghost[p].lane.c + 1);
    case LANE_RESTART:
      w := (ghost[p].last_window + 1) % WINDOWS;
      ghost[p].last_window := w;
      s.next := part(p, w, 1);
    case LANE_CLEAR:
      s.next := zero();
    endswitch;
    ghost[p].lane := s.next;
    if !s.emit & emit_h4 then
      ghost[p].lane := zero();
    endif;
    clock(s, false);
  end;
end;
