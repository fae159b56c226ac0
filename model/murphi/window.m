const
  PEERS: 2;
  WINDOW_SLOTS: 5;
  OTHER_SLOTS: 1;
  WINDOW_TRANSACTIONS: 2;
  STAGE: 2;
  CREDITS: 1;
  WINDOWS: 2;
  COMMANDS: true;
  STALL_LIMIT: 4;

  -- switches for the failing runs
  TURNOVER_RULE: true;
  SPLIT_BEATS: true;
  FLUSH_HALVES: true;
  LAST_BEAT_EMITS: true;
  EMPTY_HALF_FLUSH: true;
  UPDATED_WITHOUT_H4: true;

type
  peer_t: 0..PEERS-1;
  pair_t: 0..1;
  half_t: 0..1;
  part_t: 0..3;
  window_t: 0..WINDOWS-1;
  index_t: 0..WINDOW_SLOTS-1;
  count_t: 0..WINDOW_SLOTS;
  stage_t: 0..STAGE;
  credit_t: 0..CREDITS;
  weight_t: 0..4;
  slots_t: 0..2;

  command_t: enum { NO_COMMAND, ENABLE, DISABLE };
  owner_t: enum { CLEAN, CURRENT, CLOSING };
  item_kind_t: enum { EMPTY, DATA, LAST, TAG };

  slot_t: record
    w: window_t;
    j: index_t;
    last: boolean;
    half: half_t;
  end;

  -- blocks of one window in a lane, up to block j
  value_t: record
    valid: boolean;
    w: window_t;
    j: index_t;
  end;

  item_t: record
    kind: item_kind_t;
    w: window_t;
    j: index_t;
  end;

  beat_t: record
    peer: peer_t;
    item: array [half_t] of item_t;
  end;

  close_t: record
    valid: boolean;
    w: window_t;
    n: count_t;
    last: part_t;
    weight: array [part_t] of weight_t;
    got: array [part_t] of boolean;
  end;

  flush_t: record
    valid: boolean;
    peer: peer_t;
    pair: pair_t;
  end;

  ingress_t: record
    enabled: boolean;
    command: command_t;
    in_transaction: boolean;
    dropping: boolean;
    w: window_t;
    transactions: 0..WINDOW_TRANSACTIONS;
    slots: count_t;
    half: half_t;
  end;

  receiver_t: record
    w: window_t;
    j: count_t;
    untagged: boolean;
  end;

var
  settled: boolean;
  stopping: boolean;
  moved: boolean;
  stalled: 0..STALL_LIMIT;
  pair: pair_t;
  repeat: boolean;
  reservation: flush_t;
  staged_total: stage_t;
  credits: credit_t;
  fifo: array [0..CREDITS-1] of beat_t;
  fifo_count: credit_t;
  previous_op: array [part_t] of record valid: boolean; peer: peer_t; end;

  ingress: array [peer_t] of ingress_t;
  staged: array [peer_t] of record
    count: stage_t;
    slot: array [0..STAGE-1] of slot_t;
  end;
  tag_end: array [peer_t] of record
    valid: boolean;
    w: window_t;
    n: count_t;
  end;
  rotation: array [peer_t] of record valid: boolean; w: window_t; s: part_t; end;
  owner: array [peer_t] of array [part_t] of owner_t;
  lane: array [part_t] of array [peer_t] of value_t;
  closing: array [peer_t] of close_t;
  mask: array [peer_t] of record valid: boolean; w: window_t; end;
  mask_pending: array [peer_t] of boolean;
  last_issue: array [peer_t] of record valid: boolean; pair: pair_t; end;
  receiver: array [peer_t] of receiver_t;


function in_fifo(p: peer_t): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < fifo_count then
      if fifo[i].peer = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function idle(p: peer_t): boolean;
begin
  return !ingress[p].enabled & staged[p].count = 0 & !closing[p].valid
       & !tag_end[p].valid & !in_fifo(p) & !mask_pending[p] & !ingress[p].in_transaction;
end;

-- a peer's next lane op must not follow its last one on the same partition
function blocked(p: peer_t): boolean;
begin
  return TURNOVER_RULE & last_issue[p].valid & last_issue[p].pair = pair;
end;

function fits(p: peer_t; s: slot_t; q: part_t): boolean;
begin
  if tag_end[p].valid & s.w != tag_end[p].w then
    return false;
  endif;
  if s.last & closing[p].valid then
    return false;
  endif;
  if s.half != q % 2 then
    return false;
  endif;
  if s.j = 0 then
    return true;
  endif;
  return rotation[p].valid & rotation[p].w = s.w & (s.j + rotation[p].s) % 4 = q;
end;

function first_fits(p: peer_t): boolean;
begin
  return staged[p].count > 0 & fits(p, staged[p].slot[0], 2 * pair + staged[p].slot[0].half);
end;

function second_fits(p: peer_t): boolean;
var a: slot_t; b: slot_t;
begin
  if staged[p].count < 2 then
    return false;
  endif;
  a := staged[p].slot[0];
  b := staged[p].slot[1];
  if a.half != 0 then
    return false;
  endif;
  if b.last & (closing[p].valid | a.last) then
    return false;
  endif;
  return !(tag_end[p].valid & b.w != tag_end[p].w);
end;

function closes(p: peer_t): boolean;
begin
  return staged[p].slot[0].last | (second_fits(p) & staged[p].slot[1].last);
end;

function tag_ready(p: peer_t): boolean;
begin
  if !closing[p].valid then
    return false;
  endif;
  for q: part_t do
    if closing[p].weight[q] != 0 & !closing[p].got[q] then
      return false;
    endif;
  endfor;
  return true;
end;

function reserved(): boolean;
begin
  return reservation.valid & reservation.pair = pair;
end;

-- A tag waits TAG_WAIT + 1 cycles after its close's last beat, which in this
-- model without latencies only keeps it behind its own F1.
function tag_can_go(p: peer_t): boolean;
begin
  return tag_ready(p) & credits > 0 & !blocked(p)
       & !(reservation.valid & reservation.peer = p);
end;

function any_tag(): boolean;
begin
  for p: peer_t do
    if tag_can_go(p) then
      return true;
    endif;
  endfor;
  return false;
end;

function any_mask(): boolean;
begin
  for p: peer_t do
    if mask_pending[p] & !blocked(p) then
      return true;
    endif;
  endfor;
  return false;
end;

function data_ready(p: peer_t): boolean;
begin
  return !mask_pending[p] & !blocked(p) & credits > 0 & first_fits(p)
    & (SPLIT_BEATS | staged[p].slot[0].half = 1 | staged[p].count < 2 | second_fits(p))
    & (closes(p) -> !reservation.valid);
end;

function end_ready(p: peer_t): boolean;
begin
  return !blocked(p) & tag_end[p].valid & !closing[p].valid
    & (staged[p].count = 0 | staged[p].slot[0].w != tag_end[p].w)
    & !reservation.valid;
end;

-- the packer may hold a lone even slot for its odd partner
function lone_even(p: peer_t): boolean;
begin
  return staged[p].count = 1 & staged[p].slot[0].half = 0 & !staged[p].slot[0].last
       & ingress[p].in_transaction;
end;

function any_beat(): boolean;
begin
  for p: peer_t do
    if end_ready(p) | (data_ready(p) & !lone_even(p)) then
      return true;
    endif;
  endfor;
  return false;
end;

function empty_item(): item_t;
var i: item_t;
begin
  undefine i;
  i.kind := EMPTY;
  return i;
end;

function window_slots(p: peer_t): count_t;
begin
  return p = 0 ? WINDOW_SLOTS : OTHER_SLOTS;
end;

function ingress_ok(p: peer_t; slots: slots_t; last: boolean; close: boolean): boolean;
begin
  if slots = 0 then
    return p = 0 & !last & !close;
  endif;
  return staged_total + slots <= STAGE
    & (close -> last)
    & (p != 0 -> last)
    & ((ingress[p].in_transaction ? !ingress[p].dropping : ingress[p].enabled)
       -> (ingress[p].slots + slots < window_slots(p)
           | (last & ingress[p].slots + slots = window_slots(p)
              & (close | ingress[p].transactions + 1 = WINDOW_TRANSACTIONS))));
end;

function drained(): boolean;
begin
  for p: peer_t do
    if staged[p].count != 0 | closing[p].valid | tag_end[p].valid | ingress[p].slots != 0
       | mask_pending[p] | ingress[p].command != NO_COMMAND then
      return false;
    endif;
  endfor;
  return fifo_count = 0;
end;

function environment(p: peer_t; slots: slots_t; last: boolean; close: boolean;
                     out: boolean; next_pair: pair_t): boolean;
begin
  return ingress_ok(p, slots, last, close) & (out -> fifo_count > 0)
       & !(repeat & next_pair = pair)
       & (stopping -> (slots = 0 & out = (fifo_count > 0)));
end;


procedure pop_slot(p: peer_t);
begin
  for i: 0..STAGE-1 do
    if i + 1 < staged[p].count then
      staged[p].slot[i] := staged[p].slot[i + 1];
    else
      undefine staged[p].slot[i];
    endif;
  endfor;
  staged[p].count := staged[p].count - 1;
  staged_total := staged_total - 1;
end;

procedure lane_op(p: peer_t; q: part_t);
begin
  assert !(previous_op[q].valid & previous_op[q].peer = p) "one peer on a partition in consecutive cycles";
  previous_op[q].valid := true;
  previous_op[q].peer := p;
end;

-- the packer applies H^4 by the lane's distance from the last partition
function heavy(p: peer_t; q: part_t): boolean;
begin
  return (closing[p].last + 4 - q) % 4 >= 2;
end;

-- tag finalization takes a partial
procedure emit(p: peer_t; q: part_t; h4: boolean);
var v: value_t;
begin
  v := lane[q][p];
  assert closing[p].valid "partial with no closing window";
  assert closing[p].weight[q] != 0 & !closing[p].got[q] "partial not expected";
  assert v.valid & v.w = closing[p].w "partial of another window";
  assert closing[p].n - v.j = closing[p].weight[q] "partial misses blocks or has the wrong weight";
  assert h4 = (closing[p].weight[q] >= 3) "partial with the wrong power of H";
  closing[p].got[q] := true;
end;

procedure release(p: peer_t; q: part_t);
begin
  undefine lane[q][p];
  lane[q][p].valid := false;
  owner[p][q] := CLEAN;
end;

procedure flush(p: peer_t; q: part_t);
begin
  if owner[p][q] = CLOSING then
    lane_op(p, q);
    emit(p, q, heavy(p, q));
    release(p, q);
  endif;
end;

procedure start_close(p: peer_t; w: window_t; n: count_t);
begin
  assert !closing[p].valid "second closing window";
  assert rotation[p].valid & rotation[p].w = w "close of a window that never issued";
  closing[p].valid := true;
  closing[p].w := w;
  closing[p].n := n;
  closing[p].last := (n - 1 + rotation[p].s) % 4;
  for q: part_t do
    closing[p].got[q] := false;
    closing[p].weight[q] := 0;
    if owner[p][q] = CURRENT then
      owner[p][q] := CLOSING;
    endif;
  endfor;
  for j: index_t do
    if j < n & j + 4 >= n then
      closing[p].weight[(j + rotation[p].s) % 4] := n - j;
    endif;
  endfor;
  for q: part_t do
    assert (closing[p].weight[q] != 0) = (owner[p][q] = CLOSING) "lane bookkeeping differs from the rotation";
  endfor;
end;

-- a data slot reaches partition q
procedure data(p: peer_t; q: part_t; s: slot_t);
var v: value_t;
begin
  lane_op(p, q);
  if s.j = 0 then
    rotation[p].valid := true;
    rotation[p].w := s.w;
    rotation[p].s := q;
  endif;
  v := lane[q][p];
  if owner[p][q] = CURRENT then
    assert v.valid & v.w = s.w & v.j + 4 = s.j "step out of order";
  else
    assert s.j < 4 "restart past the first four blocks";
    if owner[p][q] = CLOSING then
      emit(p, q, heavy(p, q));
    endif;
  endif;
  lane[q][p].valid := true;
  lane[q][p].w := s.w;
  lane[q][p].j := s.j;
  owner[p][q] := CURRENT;
  if s.last then
    start_close(p, s.w, s.j + 1);
  endif;
end;

procedure send(b: beat_t);
begin
  assert credits > 0 "beat sent without a credit";
  credits := credits - 1;
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
end;

procedure clear_ops(keep: array [part_t] of boolean);
begin
  for q: part_t do
    if !keep[q] then
      undefine previous_op[q];
      previous_op[q].valid := false;
    endif;
  endfor;
end;

procedure issued(p: peer_t);
begin
  for i: peer_t do
    if i != p then
      undefine last_issue[i];
      last_issue[i].valid := false;
    endif;
  endfor;
  last_issue[p].valid := true;
  last_issue[p].pair := pair;
end;

procedure issue(p: peer_t; reserved_beat: boolean; take_second: boolean);
var
  b: beat_t;
  s: slot_t;
  q: part_t;
  sent: boolean;
  ends: boolean;
  used: array [half_t] of boolean;
  touched: array [part_t] of boolean;
begin
  for i: part_t do
    touched[i] := false;
  endfor;
  b.peer := p;
  sent := false;
  ends := false;
  used[0] := false;
  used[1] := false;

  if (!reserved_beat | credits > 0) & first_fits(p) then
    s := staged[p].slot[0];
    q := 2 * pair + s.half;
    pop_slot(p);
    data(p, q, s);
    touched[q] := true;
    used[s.half] := true;
    b.item[s.half].kind := s.last ? LAST : DATA;
    b.item[s.half].w := s.w;
    b.item[s.half].j := s.j;
    sent := true;
    ends := s.last;
    if s.half = 0 & take_second then
      s := staged[p].slot[0];
      q := 2 * pair + 1;
      pop_slot(p);
      data(p, q, s);
      touched[q] := true;
      used[1] := true;
      b.item[1].kind := s.last ? LAST : DATA;
      b.item[1].w := s.w;
      b.item[1].j := s.j;
      ends := ends | s.last;
    endif;
  endif;

  -- last beat, lanes leave updated
  if ends & LAST_BEAT_EMITS then
    for h: half_t do
      q := 2 * pair + h;
      if used[h] & b.item[h].w = closing[p].w then
        emit(p, q, !UPDATED_WITHOUT_H4);
        release(p, q);
      endif;
    endfor;
  endif;

  -- halves without data flush their lanes
  for h: half_t do
    if !used[h] then
      b.item[h] := empty_item();
      if (reserved_beat & (FLUSH_HALVES | !sent)) | (ends & EMPTY_HALF_FLUSH) then
        q := 2 * pair + h;
        if owner[p][q] = CLOSING then
          touched[q] := true;
        endif;
        flush(p, q);
      endif;
    endif;
  endfor;

  clear_ops(touched);
  if sent then
    send(b);
  endif;
  issued(p);
end;

-- An idle or disable close marks the window's last slot while it is staged, and
-- ends the window at its tag only once all its slots have left, so that a peer
-- never has two windows waiting to end at their tags.
procedure end_window(p: peer_t);
begin
  if staged[p].count > 0 then
    assert staged[p].slot[staged[p].count - 1].w = ingress[p].w "staged slot of another window";
    staged[p].slot[staged[p].count - 1].last := true;
  else
    assert !tag_end[p].valid "second window ending at its tag";
    tag_end[p].valid := true;
    tag_end[p].w := ingress[p].w;
    tag_end[p].n := ingress[p].slots;
  endif;
  ingress[p].w := (ingress[p].w + 1) % WINDOWS;
  ingress[p].slots := 0;
  ingress[p].transactions := 0;
end;

procedure apply_command(p: peer_t);
begin
  if ingress[p].command = DISABLE then
    ingress[p].command := NO_COMMAND;
    ingress[p].enabled := false;
    if ingress[p].slots > 0 then
      end_window(p);
    endif;
  elsif ingress[p].command = ENABLE & idle(p) then
    ingress[p].command := NO_COMMAND;
    ingress[p].enabled := true;
    ingress[p].w := 0;
    ingress[p].slots := 0;
    ingress[p].transactions := 0;
    ingress[p].half := 0;
    mask_pending[p] := true;
    undefine rotation[p];
    rotation[p].valid := false;
    for q: part_t do
      assert owner[p][q] = CLEAN "lane left from before the disable";
    endfor;
    receiver[p].w := 0;
    receiver[p].j := 0;
    receiver[p].untagged := false;
  endif;
end;

procedure ingress_beat(p: peer_t; slots: slots_t; last: boolean; close: boolean);
var s: slot_t;
begin
  if slots = 0 then
    return;
  endif;
  if !ingress[p].in_transaction then
    ingress[p].in_transaction := true;
    ingress[p].dropping := !ingress[p].enabled;
  endif;
  if !ingress[p].dropping then
    for i: 1..2 do
      if i <= slots then
        s.w := ingress[p].w;
        s.j := ingress[p].slots;
        s.half := ingress[p].half;
        s.last := last & i = slots & (close | ingress[p].transactions + 1 = WINDOW_TRANSACTIONS);
        staged[p].slot[staged[p].count] := s;
        staged[p].count := staged[p].count + 1;
        staged_total := staged_total + 1;
        ingress[p].slots := ingress[p].slots + 1;
        ingress[p].half := 1 - ingress[p].half;
      endif;
    endfor;
    if last then
      ingress[p].transactions := ingress[p].transactions + 1;
      if close | ingress[p].transactions = WINDOW_TRANSACTIONS then
        ingress[p].w := (ingress[p].w + 1) % WINDOWS;
        ingress[p].slots := 0;
        ingress[p].transactions := 0;
      endif;
    endif;
  endif;
  if last then
    ingress[p].in_transaction := false;
    ingress[p].dropping := false;
    apply_command(p);
  endif;
end;

-- the link layer checks a beat as a standard receiver would, and returns its credit
procedure egress(out: boolean);
var b: beat_t; r: receiver_t; it: item_t;
begin
  if !out then
    return;
  endif;
  b := fifo[0];
  for i: 0..CREDITS-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  credits := credits + 1;

  r := receiver[b.peer];
  for h: half_t do
    it := b.item[h];
    switch it.kind
    case DATA, LAST:
      assert it.w = r.w & it.j = r.j "data slot out of order";
      r.j := r.j + 1;
      if it.kind = LAST then
        assert !r.untagged "two windows wait for tags";
        r.w := (r.w + 1) % WINDOWS;
        r.j := 0;
        r.untagged := true;
      endif;
    case TAG:
      if r.untagged then
        assert it.w = (r.w + WINDOWS - 1) % WINDOWS "tag of another window";
        r.untagged := false;
      else
        assert it.w = r.w & r.j > 0 "tag of another window";
        r.w := (r.w + 1) % WINDOWS;
        r.j := 0;
      endif;
    case EMPTY:
    endswitch;
  endfor;
  receiver[b.peer] := r;
end;

procedure next_cycle(slots_in: slots_t; p_in: peer_t; last: boolean; close: boolean;
                     out: boolean; next_pair: pair_t);
begin
  ingress_beat(p_in, slots_in, last, close);
  egress(out);
  repeat := next_pair = pair;
  pair := next_pair;
end;


startstate "reset"
begin
  settled := false;
  stopping := false;
  moved := false;
  stalled := 0;
  pair := 0;
  repeat := false;
  undefine reservation;
  reservation.valid := false;
  staged_total := 0;
  credits := CREDITS;
  undefine fifo;
  fifo_count := 0;
  for q: part_t do
    undefine previous_op[q];
    previous_op[q].valid := false;
    for p: peer_t do
      undefine lane[q][p];
      lane[q][p].valid := false;
    endfor;
  endfor;
  for p: peer_t do
    undefine ingress[p];
    ingress[p].enabled := false;
    ingress[p].command := NO_COMMAND;
    ingress[p].in_transaction := false;
    ingress[p].dropping := false;
    ingress[p].slots := 0;
    undefine staged[p];
    staged[p].count := 0;
    undefine tag_end[p];
    tag_end[p].valid := false;
    undefine rotation[p];
    rotation[p].valid := false;
    for q: part_t do
      owner[p][q] := CLEAN;
    endfor;
    undefine closing[p];
    closing[p].valid := false;
    undefine mask[p];
    mask[p].valid := false;
    mask_pending[p] := false;
    undefine last_issue[p];
    last_issue[p].valid := false;
    undefine receiver[p];
  endfor;

  -- the other peers run from reset and see no commands
  for p: peer_t do
    if p != 0 | !COMMANDS then
      ingress[p].enabled := true;
      ingress[p].w := 0;
      ingress[p].transactions := 0;
      ingress[p].half := 0;
      mask_pending[p] := true;
      receiver[p].w := 0;
      receiver[p].j := 0;
      receiver[p].untagged := false;
    endif;
  endfor;
end;


-- firmware

ruleset c: command_t do
  rule "command"
    settled & !stopping & COMMANDS & c != NO_COMMAND & ingress[0].command = NO_COMMAND
    & (c = ENABLE -> !ingress[0].enabled)
    & (c = DISABLE -> ingress[0].enabled)
  ==>
  begin
    ingress[0].command := c;
    if !ingress[0].in_transaction then
      apply_command(0);
    endif;
  end;
end;

rule "enable waits for idle"
  settled & !stopping & ingress[0].command = ENABLE & !ingress[0].in_transaction & idle(0)
==>
begin
  apply_command(0);
end;

ruleset p: peer_t do
  rule "idle close"
    settled & !stopping & ingress[p].enabled & !ingress[p].in_transaction & ingress[p].slots > 0
  ==>
  begin
    end_window(p);
  end;
end;


-- the packer's issue, then the ingress, egress and calendar of the cycle

-- finalization collects a close's partials only up to its F1 beat
rule "reserved beat"
  !settled & reserved()
==>
var p: peer_t; second: boolean;
begin
  p := reservation.peer;
  undefine reservation;
  reservation.valid := false;
  assert closing[p].valid "reserved beat with no close";
  assert !blocked(p) "reserved beat follows its own beat on the pair";
  second := credits > 0 & first_fits(p) & second_fits(p);
  issue(p, true, second);
  for q: part_t do
    assert owner[p][q] != CLOSING "partial left after F1";
  endfor;
  moved := true;
  settled := true;
end;

ruleset p: peer_t do
  rule "tag beat"
    !settled & !reserved() & tag_can_go(p)
  ==>
  var b: beat_t; keep: array [part_t] of boolean;
  begin
    assert mask[p].valid & mask[p].w = closing[p].w "mask of another window";
    mask[p].w := (closing[p].w + 1) % WINDOWS;
    b.peer := p;
    b.item[0].kind := TAG;
    b.item[0].w := closing[p].w;
    undefine b.item[0].j;
    b.item[1] := empty_item();
    send(b);
    if tag_end[p].valid & tag_end[p].w = closing[p].w then
      undefine tag_end[p];
      tag_end[p].valid := false;
    endif;
    undefine closing[p];
    closing[p].valid := false;
    for q: part_t do
      keep[q] := false;
    endfor;
    clear_ops(keep);
    issued(p);
    moved := true;
    settled := true;
  end;

  rule "mask beat"
    !settled & !reserved() & !any_tag()
    & mask_pending[p] & !blocked(p)
  ==>
  var keep: array [part_t] of boolean;
  begin
    mask_pending[p] := false;
    mask[p].valid := true;
    mask[p].w := 0;
    for q: part_t do
      keep[q] := false;
    endfor;
    clear_ops(keep);
    issued(p);
    moved := true;
    settled := true;
  end;

  rule "data beat"
    !settled & !reserved() & !any_tag() & !any_mask()
    & data_ready(p)
  ==>
  begin
    if closes(p) then
      reservation.valid := true;
      reservation.peer := p;
      reservation.pair := 1 - pair;
    endif;
    issue(p, false, second_fits(p));
    moved := true;
    settled := true;
  end;

  rule "window ends at its tag"
    !settled & !reserved() & !any_tag() & !any_mask()
    & end_ready(p)
  ==>
  var keep: array [part_t] of boolean;
  begin
    reservation.valid := true;
    reservation.peer := p;
    reservation.pair := 1 - pair;
    start_close(p, tag_end[p].w, tag_end[p].n);
    for q: part_t do
      keep[q] := owner[p][q] = CLOSING & q / 2 = pair;
    endfor;
    for h: half_t do
      flush(p, 2 * pair + h);
    endfor;
    clear_ops(keep);
    issued(p);
    moved := true;
    settled := true;
  end;
end;

rule "no beat"
  !settled & !reserved() & !any_tag() & !any_mask()
  & !any_beat()
==>
var keep: array [part_t] of boolean;
begin
  for q: part_t do
    keep[q] := false;
  endfor;
  clear_ops(keep);
  for i: peer_t do
    undefine last_issue[i];
    last_issue[i].valid := false;
  endfor;
  settled := true;
end;


ruleset ip: peer_t; slots: slots_t; last: boolean; close: boolean; out: boolean; np: pair_t do
  rule "cycle ends"
    settled & environment(ip, slots, last, close, out, np)
  ==>
  begin
    next_cycle(slots, ip, last, close, out, np);
    if stopping then
      for p: peer_t do
        if ingress[p].enabled & ingress[p].slots > 0 then
          end_window(p);
        endif;
      endfor;
      if ingress[0].command = ENABLE & idle(0) then
        apply_command(0);
      endif;
      if drained() | moved then
        stalled := 0;
      else
        assert stalled + 1 < STALL_LIMIT "no beat for many cycles before the block drained";
        stalled := stalled + 1;
      endif;
    endif;
    moved := false;
    settled := false;
  end;
end;


-- once the transaction layer stops, the block must keep issuing until it drains
rule "transaction layer stops"
  settled & !stopping & forall p: peer_t do !ingress[p].in_transaction endforall
==>
begin
  stopping := true;
end;

invariant "credits are conserved"
  credits + fifo_count = CREDITS;
