package tlee_tb_peer;

  import tlee_tb_ref::*;

  localparam int WINDOW_TRANSACTIONS = 16;

  // The idle close comes a whole multiple of 256 cycles after the peer's last beat with a slot,
  // and the ports see it a few cycles either way.
  localparam longint IDLE_CLOSE = 256;
  localparam longint IDLE_SLACK = 8;
  localparam longint IDLE_CLOSE_MAX = IDLE_CLOSE + IDLE_SLACK;

  // a half-filled staging row is published once its peer has sent no slot for this long
  localparam longint HALF_ROW_WAIT = 128;

  // how a closed window may end at egress
  localparam int END_EITHER = 0;
  localparam int END_LAST = 1;
  localparam int END_TAG = 2;

  typedef struct {
    logic [127:0] text;
    int transaction;
  } expected_slot_t;

  typedef struct {
    int slots;
    int left;
    bit close;
    bit zero_end;
    bit last_even;
    longint end_cycle;
    longint slot_cycle;
    longint next_beat_cycle;
  } transaction_t;

  typedef struct {
    int unsigned window;
    int slots;
    logic [127:0] accumulator;
  } window_t;

  // receiver of one peer, which rebuilds windows from the egress stream and checks them
  class peer_scoreboard;

    int peer;

    bit active;
    round_keys_t keys;
    logic [127:0] hash_key;
    logic [95:0] iv;
    bit disable_pending;

    expected_slot_t expected [$];
    transaction_t transactions [$];

    // ingress side of the epoch
    int epoch_start;
    int accepted;
    longint last_slot_cycle;

    // egress side
    int next_end;
    int last_transaction;
    int unsigned next_window;
    int open_slots;
    int open_transactions;
    logic [127:0] open_accumulator;
    window_t untagged [$];
    int last_half;

    longint windows_without_last;
    longint straddles;
    longint zero_close_last;
    longint zero_close_tag;
    longint zero_ignored;

    function new(int peer);
      this.peer = peer;
      active = 0;
      keys = '0;
      hash_key = '0;
      iv = '0;
      disable_pending = 0;
      windows_without_last = 0;
      straddles = 0;
      zero_close_last = 0;
      zero_close_tag = 0;
      zero_ignored = 0;
      clear_windows();
    endfunction

    function void clear_windows();
      epoch_start = transactions.size();
      accepted = 0;
      last_slot_cycle = -1;
      next_end = transactions.size();
      last_transaction = -1;
      next_window = 0;
      open_slots = 0;
      open_transactions = 0;
      open_accumulator = '0;
      untagged.delete();
      last_half = -1;
    endfunction

    // ingress side

    // a beat with a slot ends the boundary after the transactions before it
    function void slot_beat(longint cycle);
      for (int i = transactions.size() - 1; i >= epoch_start; i--) begin
        if (transactions[i].end_cycle < 0 || transactions[i].next_beat_cycle >= 0)
          break;
        transactions[i].next_beat_cycle = cycle;
      end
    endfunction

    function void start_transaction();
      transaction_t t;
      t.slots = 0;
      t.left = 0;
      t.close = 0;
      t.zero_end = 0;
      t.last_even = 0;
      t.end_cycle = -1;
      t.slot_cycle = -1;
      t.next_beat_cycle = -1;
      transactions.push_back(t);
    endfunction

    function void push_slot(logic [127:0] text, longint cycle);
      expected_slot_t s;
      s.text = text;
      s.transaction = transactions.size() - 1;
      expected.push_back(s);
      transactions[$].slots++;
      transactions[$].left++;
      accepted++;
      last_slot_cycle = cycle;
    endfunction

    function void end_transaction(longint cycle, bit close, bit zero_end);
      transactions[$].end_cycle = cycle;
      transactions[$].close = close;
      transactions[$].zero_end = zero_end;
      transactions[$].slot_cycle = last_slot_cycle;
      transactions[$].last_even = accepted % 2 == 1;
    endfunction

    // enable, disable and reset

    function string begin_epoch(round_keys_t new_keys, logic [127:0] new_hash_key, logic [95:0] new_iv);
      string problem = outstanding();
      keys = new_keys;
      hash_key = new_hash_key;
      iv = new_iv;
      active = 1;
      disable_pending = 0;
      expected.delete();
      clear_windows();
      return problem;
    endfunction

    function void core_reset();
      active = 0;
      disable_pending = 0;
      expected.delete();
      clear_windows();
    endfunction

    function string outstanding();
      if (expected.size() > 0)
        return $sformatf("peer %0d: %0d accepted slots never left", peer, expected.size());
      if (open_slots > 0)
        return $sformatf("peer %0d: window %0d with %0d data slots has no tag", peer, next_window, open_slots);
      if (untagged.size() > 0)
        return $sformatf("peer %0d: window %0d ended without a tag", peer, untagged[0].window);
      return "";
    endfunction

    function logic [95:0] window_iv(int unsigned window);
      return {iv[95:32], iv[31:0] + 32'(window)};
    endfunction

    // window ends

    // whether base plus a whole multiple of the idle time falls between from and to
    function bit idle_point(longint base, longint from, longint to);
      longint first = base + IDLE_CLOSE;
      if (base < 0)
        return 0;
      if (from > first)
        first += (from - first + IDLE_CLOSE - 1) / IDLE_CLOSE * IDLE_CLOSE;
      return first <= to;
    endfunction

    // The peer stays at a boundary after transaction i until its next transaction, which is
    // either one without a slot or one that starts at the peer's next beat with a slot.
    function longint boundary_end(int i, longint now);
      if (i + 1 < transactions.size() && transactions[i + 1].slots == 0)
        return transactions[i + 1].end_cycle;
      if (transactions[i].next_beat_cycle >= 0)
        return transactions[i].next_beat_cycle;
      return now;
    endfunction

    // A close asked for by a last beat without a slot marks the window's last slot as kind
    // last only while that slot waits in its peer's half-filled row. Otherwise it takes a
    // marker row, and the window ends at its tag.
    function int zero_close_end(transaction_t t);
      longint quiet = t.end_cycle - t.slot_cycle;
      if (disable_pending)
        return END_EITHER;
      if (!t.last_even || quiet > HALF_ROW_WAIT + IDLE_SLACK)
        return END_TAG;
      if (quiet < HALF_ROW_WAIT - IDLE_SLACK)
        return END_LAST;
      return END_EITHER;
    endfunction

    // Ends of the transactions before data slot of transaction next, which continues the open
    // window. A transaction counts where the window holds a slot, and none of them may close it.
    function string pass_ends(longint now, int next);
      transaction_t t;
      string problem = "";
      for (; next_end < next; next_end++) begin
        t = transactions[next_end];
        if (open_slots == 0) begin
          zero_ignored += t.slots == 0;
          continue;
        end
        open_transactions++;
        if (problem != "")
          continue;
        if (t.close)
          problem = $sformatf("peer %0d: window %0d goes on after transaction %0d, which carries ig_close",
                              peer, next_window, open_transactions);
        else if (open_transactions == WINDOW_TRANSACTIONS)
          problem = $sformatf("peer %0d: window %0d goes on after its 16th transaction", peer, next_window);
        else if (idle_point(t.slot_cycle, t.end_cycle + IDLE_SLACK, boundary_end(next_end, now) - IDLE_SLACK))
          problem = $sformatf("peer %0d: window %0d went on at a boundary %0d cycles after the last beat with a slot",
                              peer, next_window, boundary_end(next_end, now) - t.slot_cycle);
      end
      return problem;
    endfunction

    // The open window ends, at its last slot's kind last or at its tag. It closes at the end of
    // that slot's transaction or of one without a slot after it, which must give a reason.
    function string close_window(longint now, bit at_tag);
      transaction_t t;
      string cause = "";
      int ends = END_EITHER;
      string problem = "";
      if (last_transaction < 0 || transactions[last_transaction].end_cycle < 0
          || transactions[last_transaction].left > 0)
        problem = $sformatf("peer %0d: window %0d ends inside a transaction", peer, next_window);
      while (problem == "" && cause == "" && next_end < transactions.size()
             && (next_end == last_transaction || transactions[next_end].slots == 0)) begin
        t = transactions[next_end];
        open_transactions++;
        if (t.close || open_transactions == WINDOW_TRANSACTIONS) begin
          cause = "its 16th transaction";
          if (t.close)
            cause = "ig_close";
          ends = t.zero_end ? zero_close_end(t) : END_LAST;
          if (t.zero_end && at_tag)
            zero_close_tag++;
          else if (t.zero_end)
            zero_close_last++;
        end else if (disable_pending) begin
          cause = "a disable";
        end else if (idle_point(t.slot_cycle, t.end_cycle - IDLE_SLACK, boundary_end(next_end, now) + IDLE_SLACK)) begin
          cause = "the idle time";
        end
        next_end++;
      end
      if (problem == "" && cause == "")
        problem = $sformatf("peer %0d: window %0d ends after transaction %0d without a reason to close",
                            peer, next_window, open_transactions);
      else if (problem == "" && ends == END_LAST && at_tag)
        problem = $sformatf("peer %0d: window %0d, closed by %s, ends at its tag and not at a slot of kind last",
                            peer, next_window, cause);
      else if (problem == "" && ends == END_TAG && !at_tag)
        problem = $sformatf("peer %0d: window %0d, closed by %s on a beat without a slot, has kind last on a slot that was published",
                            peer, next_window, cause);
      next_window++;
      open_slots = 0;
      open_transactions = 0;
      open_accumulator = '0;
      return problem;
    endfunction

    // egress side

    function string data_slot(longint now, logic [127:0] cipher, int half, bit ends_window);
      logic [127:0] text;
      expected_slot_t slot;
      transaction_t t;
      window_t closed;
      string problem = "";
      string found;
      if (!active)
        return $sformatf("peer %0d: data slot while the peer is not enabled", peer);
      if (last_half == half)
        problem = $sformatf("peer %0d: two data slots in a row in half %0d", peer, half);
      last_half = half;
      if (expected.size() == 0)
        return $sformatf("peer %0d: data slot %0d of window %0d was never sent", peer, open_slots + 1, next_window);
      slot = expected.pop_front();
      if (slot.transaction != last_transaction) begin
        found = pass_ends(now, slot.transaction);
        if (problem == "")
          problem = found;
      end
      last_transaction = slot.transaction;
      transactions[slot.transaction].left--;
      t = transactions[slot.transaction];
      if (problem == "" && !ends_window && t.end_cycle >= 0 && !t.zero_end && t.left == 0
          && (t.close || open_transactions + 1 == WINDOW_TRANSACTIONS))
        problem = $sformatf("peer %0d: window %0d goes on past the last slot of its closing transaction %0d",
                            peer, next_window, open_transactions + 1);
      if (untagged.size() > 0)
        straddles++;
      text = cipher ^ reference::encrypt(keys, {window_iv(next_window), 32'(open_slots + 2)});
      open_accumulator = reference::multiply(open_accumulator ^ cipher, hash_key);
      open_slots++;
      if (problem == "" && text != slot.text)
        return $sformatf("peer %0d: window %0d slot %0d decrypts to %h, sent %h",
                         peer, next_window, open_slots, text, slot.text);
      if (ends_window) begin
        closed.window = next_window;
        closed.slots = open_slots;
        closed.accumulator = open_accumulator;
        untagged.push_back(closed);
        found = close_window(now, 0);
        if (problem == "")
          problem = found;
      end
      return problem;
    endfunction

    function string tag_slot(longint now, logic [127:0] tag);
      window_t closed;
      logic [127:0] expected_tag;
      logic [127:0] length;
      string problem = "";
      if (!active)
        return $sformatf("peer %0d: tag while the peer is not enabled", peer);
      if (untagged.size() > 0) begin
        closed = untagged.pop_front();
      end else begin
        if (open_slots == 0)
          return $sformatf("peer %0d: tag with no window to end", peer);
        closed.window = next_window;
        closed.slots = open_slots;
        closed.accumulator = open_accumulator;
        windows_without_last++;
        problem = close_window(now, 1);
      end
      length = {64'd0, 64'(128 * closed.slots)};
      expected_tag = reference::encrypt(keys, {window_iv(closed.window), 32'd1})
                     ^ reference::multiply(closed.accumulator ^ length, hash_key);
      if (tag != expected_tag)
        return $sformatf("peer %0d: tag of window %0d (%0d slots) is %h, expected %h",
                         peer, closed.window, closed.slots, tag, expected_tag);
      return problem;
    endfunction

  endclass

endpackage
