module tlee_ingress
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  input  logic                 ig_valid,
  output logic                 ig_ready,
  input  logic [PEER_BITS-1:0] ig_peer,
  input  logic [255:0]         ig_data,
  input  logic [1:0]           ig_slots,
  input  logic                 ig_last,
  input  logic                 ig_close,

  input  logic                 peer_enable_valid,
  input  logic                 peer_disable_valid,
  input  logic [PEER_BITS-1:0] peer_select,
  input  logic                 clear_errors,

  // staging writes
  output logic [1:0]           stage_write_enable,
  output logic [ROW_BITS-1:0]  stage_write_row [2],
  output logic [127:0]         stage_write_data [2],

  // rows come back after their staging read
  input  logic                 free_valid,
  input  logic [ROW_BITS-1:0]  free_row,

  // row lists, as the packer sees them
  input  logic                 pop_valid,
  input  logic [PEER_BITS-1:0] pop_peer,
  input  logic [PEERS-1:0]     pop_hot,
  input  logic                 pop_seq,
  output logic [ROW_BITS-1:0]  pop_row,
  input  logic                 close_start,
  input  logic [PEER_BITS-1:0] close_peer,
  output row_flags_t           close_flags,
  input  logic                 clear_valid,
  input  logic [PEER_BITS-1:0] clear_peer,
  output logic [PEERS-1:0]     rows_one,
  output logic [PEERS-1:0]     rows_two,
  output row_flags_t           head_flags [PEERS],
  output logic [PEERS-1:0]     peer_quiet,
  output logic [PEERS-1:0]     peer_settled,

  output logic [PEERS-1:0]     peer_enabled,
  output logic [31:0]          dropped_count,
  output logic                 ingress_error
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  // the close's row copies hold a value once a close has started
  logic close_seen = 1'b0;

  always @(posedge clk)
    if (close_start === 1'b1)
      close_seen <= 1'b1;

  typedef struct packed {
    logic                in_txn;
    logic                txn_en;
    logic                parity;
    logic                win_open;
    logic                has_private;
    logic [3:0]          txn_count;
    logic [ROW_BITS-1:0] private_row;
    row_flags_t          private_flags;
  } peer_t;

  // Port register, then the beat register. The peer's state is looked up
  // between them, from the values that the arrays take at the end of that
  // cycle, so that the beat register starts with the peer's state.
  logic                 port_valid;
  logic [PEER_BITS-1:0] port_peer;
  logic [255:0]         port_data;
  logic [1:0]           port_slots;
  logic                 port_last;
  logic                 port_close;
  logic                 in_valid;
  logic [PEER_BITS-1:0] in_peer;
  logic [255:0]         in_data;
  logic [1:0]           in_slots;
  logic                 in_last;
  logic                 in_close;

  logic [PEERS-1:0]     in_hot;

  // A beat with slots is flagged a cycle ahead for the beat's own
  // decisions. The 64 decoded writes take their own flag, which also covers
  // a last beat with no slot, since that beat ends its transaction.
  logic                 in_taken;
  logic                 in_write_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      in_valid <= 1'b0;
      in_taken <= 1'b0;
      in_write_hot <= 1'b0;
      in_hot <= '0;
    end else begin
      port_valid <= ig_valid & ig_ready;
      in_valid <= port_valid;
      in_taken <= port_valid & (port_slots != 2'b00);
      in_write_hot <= port_valid & ((port_slots != 2'b00) | port_last);
      for (int p = 0; p < PEERS; p++) begin
        in_hot[p] <= port_valid && port_peer == PEER_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    port_peer <= ig_peer;
    port_data <= ig_data;
    port_slots <= ig_slots;
    port_last <= ig_last;
    port_close <= ig_close;
    in_peer <= port_peer;
    in_data <= port_data;
    in_slots <= port_slots;
    in_last <= port_last;
    in_close <= port_close;
  end

  logic [PEERS-1:0]    owed_next;
  logic [PEERS-1:0]    want_next;
  peer_t               state_next [PEERS];
  peer_t               in_state;
  logic                in_owed;
  logic                in_want;

  // Per-peer state. A beat and an event each leave their writes in a
  // register for a cycle, and reads take them from there first.
  peer_t               state [PEERS];
  logic [PEERS-1:0]    in_txn;
  logic [PEERS-1:0]    txn_en;
  logic [PEERS-1:0]    parity;
  logic [PEERS-1:0]    win_open;
  logic [PEERS-1:0]    has_private;
  logic [3:0]          txn_count [PEERS];
  logic [ROW_BITS-1:0] private_row [PEERS];
  row_flags_t          private_flags [PEERS];
  logic [PEERS-1:0]    want;
  logic [PEERS-1:0] owed;
  logic [PEERS-1:0] quiet;
  logic [7:0]       last_time [PEERS];
  logic [7:0]       now;

  logic                 wb_valid;
  logic [PEERS-1:0]     wb_hot;
  logic [PEERS-1:0]     we_hot;
  logic                 wb_accept;
  logic                 wb_owe;
  logic [PEER_BITS-1:0] wb_peer;
  peer_t                wb_state;
  logic [7:0]           wb_time;
  logic                 we_valid;
  logic                 we_close;
  logic [PEER_BITS-1:0] we_peer;
  peer_t                we_state;

  always_ff @(posedge clk) begin
    in_state <= state_next[port_peer];
    in_owed <= owed_next[port_peer];
    in_want <= want_next[port_peer];
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_applied
    peer_t st;
    assign state[p] = '{in_txn: in_txn[p], txn_en: txn_en[p], parity: parity[p], win_open: win_open[p],
                        has_private: has_private[p], txn_count: txn_count[p], private_row: private_row[p],
                        private_flags: private_flags[p]};
    assign st = state[p];
    assign peer_enabled[p] = st.in_txn ? st.txn_en : want[p];
    assign peer_quiet[p] = quiet[p] | !peer_enabled[p];
    assign peer_settled[p] = !peer_enabled[p] & !st.has_private & !st.win_open;
  end

  // free rows: two pools of 64, each with up to two rows taken out ahead
  logic [63:0] pool_map [2];
  logic [1:0]  cand_count [2];
  logic [5:0]  cand [2][2];
  logic [6:0]  pool_count [2];
  logic [1:0]  beat_use;
  logic [1:0]  event_use;
  logic [1:0]  freed_late;
  logic        prefer_low;

  assign prefer_low = pool_count[0] >= pool_count[1];

  for (genvar k = 0; k < 2; k++) begin : g_pool
    logic       refill;
    logic       freed;
    logic [5:0] pick;
    logic [1:0] taken;
    logic [1:0] left;

    // the beat takes the first row, an event the second
    assign refill = (cand_count[k] != 2'd2) & (|pool_map[k]);
    assign freed = free_valid & (free_row[ROW_BITS-1] == 1'(k));
    assign pick = first_set64(pool_map[k]);
    assign taken = 2'(beat_use[k]) + 2'(event_use[k]);
    assign left = cand_count[k] - taken;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pool_map[k] <= '1;
        cand_count[k] <= '0;
        pool_count[k] <= 7'd64;
        freed_late[k] <= 1'b0;
      end else begin
        for (int r = 0; r < 64; r++) begin
          if (refill && pick == 6'(r)) begin
            pool_map[k][r] <= 1'b0;
          end else if (freed && free_row[5:0] == 6'(r)) begin
            pool_map[k][r] <= 1'b1;
          end
        end
        cand_count[k] <= left + 2'(refill);
        pool_count[k] <= pool_count[k] - 7'(taken) + 7'(freed_late[k]);
        freed_late[k] <= freed;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_use[k]) begin
        cand[k][0] <= cand[k][1];
      end
      if (refill) begin
        if (left == 2'd0) begin
          cand[k][0] <= pick;
        end else begin
          cand[k][1] <= pick;
        end
      end
    end

    row_from_empty_pool: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) taken <= cand_count[k]);
    event_takes_second: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) event_use[k] |-> cand_count[k] == 2'd2);
    freed_row_was_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      freed |-> !pool_map[k][free_row[5:0]]);
  end

  // beat
  peer_t b_st;
  logic  b_want;
  logic  b_owed;

  // The writes to forward are matched to the beat's peer a cycle ahead,
  // and the beat reads its own copy of the written states, which also fan
  // out to every peer.
  logic  in_from_beat;
  logic  in_from_event;
  // The staging data takes the peer's parity through copies of the two
  // selects, so that its 256 multiplexers load neither the decision's
  // parity nor its selects (DR-39).
  logic  in_from_beat_data;
  logic  in_from_event_data;
  logic  data_parity;
  peer_t wb_forward;
  peer_t we_forward;

  always_comb begin
    b_st = in_state;
    b_owed = in_owed;
    if (in_from_event) begin
      b_st = we_forward;
      b_owed = b_owed & !we_close;
    end
    if (in_from_beat) begin
      b_st = wb_forward;
      b_owed = (b_owed & !wb_accept) | wb_owe;
    end
  end

  assign b_want = in_want;

  logic                b_zero;
  logic                b_zero_last;
  logic                b_window_used;
  logic                b_counted;
  logic                b_enabled;
  logic                b_accept;
  logic                b_drop;
  logic                b_two;
  logic                b_close_first;
  logic [3:0]          b_count_base;
  logic                b_window_end;
  logic                b_first_last;
  logic                b_second_last;
  row_flags_t          b_old;
  logic                b_old_even;
  logic                b_old_odd;
  logic [1:0]          b_need;
  logic [ROW_BITS-1:0] b_row1;
  logic [ROW_BITS-1:0] b_row2;
  row_flags_t          b_flags1;
  row_flags_t          b_flags2;
  logic                b_publish;
  logic [ROW_BITS-1:0] b_publish_row;
  row_flags_t          b_publish_flags;
  logic                b_keep;
  logic [ROW_BITS-1:0] b_keep_row;
  row_flags_t          b_keep_flags;
  logic                b_even_write;
  logic                b_odd_write;
  logic [ROW_BITS-1:0] b_even_row;
  logic [ROW_BITS-1:0] b_odd_row;
  logic [127:0]        b_first_data;
  logic [127:0]        b_second_data;
  peer_t               b_next;

  assign b_zero = in_valid & (in_slots == 2'b00);
  assign b_zero_last = b_zero & in_last;
  assign b_enabled = b_st.in_txn ? b_st.txn_en : b_want;
  assign b_accept = in_taken & b_enabled;
  assign b_drop = in_taken & !b_enabled;
  assign b_two = in_slots == 2'b11;
  assign b_close_first = !b_st.in_txn & b_owed;
  assign b_count_base = b_close_first ? 4'd0 : b_st.txn_count;
  assign b_window_end = in_last & (in_close | (b_count_base == 4'(WINDOW_TRANSACTIONS - 1)) | !b_want);
  assign b_first_last = !b_two & b_window_end;
  assign b_second_last = b_two & b_window_end;

  // A last beat with no slot still ends its transaction, which counts only
  // in a window that holds a slot. If it ends the window, the close is owed
  // as an idle close is, so that the event path closes the window without a
  // new slot and no window runs past 16 transactions.
  assign b_window_used = b_st.win_open & !b_close_first;
  assign b_counted = b_zero_last & b_enabled & b_window_used;

  assign b_first_data = in_slots[0] ? in_data[127:0] : in_data[255:128];
  assign b_second_data = in_data[255:128];

  // an idle close that is still owed ends the window at the private row's
  // last slot, or else before the first new row
  always_comb begin
    b_old = b_st.private_flags;
    if (b_close_first && b_st.has_private) begin
      if (b_st.private_flags.odd) begin
        b_old.odd_last = 1'b1;
      end else begin
        b_old.even_last = 1'b1;
      end
    end
  end

  assign b_old_even = b_st.has_private & !b_st.private_flags.odd;
  assign b_old_odd = b_st.has_private & b_st.private_flags.odd;

  // A row takes at most one window end, so a one-slot window that follows
  // a window ending at the private row's even slot gets a row of its own.
  // At most one row is published per beat; a second complete row stays
  // private and an event publishes it.
  always_comb begin
    b_need = 2'd0;
    b_flags1 = '0;
    b_flags2 = '0;
    b_publish = 1'b0;
    b_publish_row = b_st.private_row;
    b_publish_flags = b_old;
    b_keep = 1'b0;
    b_keep_row = b_row1;
    b_keep_flags = b_flags1;
    b_even_write = 1'b0;
    b_odd_write = 1'b0;
    b_even_row = b_row1;
    b_odd_row = b_row1;

    if (b_old_even) begin
      if (b_old.even_last && b_first_last) begin
        b_need = 2'd1;
        b_publish = 1'b1;
        b_flags1.odd = 1'b1;
        b_flags1.odd_last = 1'b1;
        b_keep = 1'b1;
        b_keep_row = b_row1;
        b_keep_flags = b_flags1;
        b_odd_write = 1'b1;
        b_odd_row = b_row1;
      end else begin
        b_publish = 1'b1;
        b_publish_flags.odd = 1'b1;
        b_publish_flags.odd_last = b_first_last;
        b_odd_write = 1'b1;
        b_odd_row = b_st.private_row;
        if (b_two) begin
          b_need = 2'd1;
          b_flags1.even = 1'b1;
          b_flags1.even_last = b_second_last;
          b_keep = 1'b1;
          b_keep_row = b_row1;
          b_keep_flags = b_flags1;
          b_even_write = 1'b1;
          b_even_row = b_row1;
        end
      end
    end else if (b_old_odd) begin
      b_need = 2'd1;
      b_publish = 1'b1;
      b_flags1.even = 1'b1;
      b_flags1.even_last = b_first_last;
      b_flags1.odd = b_two;
      b_flags1.odd_last = b_second_last;
      b_keep = 1'b1;
      b_keep_row = b_row1;
      b_keep_flags = b_flags1;
      b_even_write = 1'b1;
      b_even_row = b_row1;
      b_odd_write = b_two;
      b_odd_row = b_row1;
    end else if (!b_st.parity) begin
      b_need = 2'd1;
      b_flags1.even = 1'b1;
      b_flags1.even_last = b_first_last;
      b_flags1.odd = b_two;
      b_flags1.odd_last = b_second_last;
      b_flags1.close_before = b_close_first;
      b_publish = b_two;
      b_publish_row = b_row1;
      b_publish_flags = b_flags1;
      b_keep = !b_two;
      b_keep_row = b_row1;
      b_keep_flags = b_flags1;
      b_even_write = 1'b1;
      b_even_row = b_row1;
      b_odd_write = b_two;
      b_odd_row = b_row1;
    end else begin
      b_need = b_two ? 2'd2 : 2'd1;
      b_flags1.odd = 1'b1;
      b_flags1.odd_last = b_first_last;
      b_flags1.close_before = b_close_first;
      b_publish = 1'b1;
      b_publish_row = b_row1;
      b_publish_flags = b_flags1;
      b_odd_write = 1'b1;
      b_odd_row = b_row1;
      if (b_two) begin
        b_flags2.even = 1'b1;
        b_flags2.even_last = b_second_last;
        b_keep = 1'b1;
        b_keep_row = b_row2;
        b_keep_flags = b_flags2;
        b_even_write = 1'b1;
        b_even_row = b_row2;
      end
    end
  end

  // new rows come from the fuller pool, or one from each
  always_comb begin
    beat_use = 2'b00;
    if (b_accept) begin
      if (b_need == 2'd2) begin
        beat_use = 2'b11;
      end else if (b_need == 2'd1) begin
        beat_use = prefer_low ? 2'b01 : 2'b10;
      end
    end
  end

  assign b_row1 = (b_need == 2'd2 || prefer_low) ? {1'b0, cand[0][0]} : {1'b1, cand[1][0]};
  assign b_row2 = {1'b1, cand[1][0]};

  always_comb begin
    b_next = b_st;
    b_next.in_txn = !in_last;
    b_next.txn_en = b_enabled;
    if (b_accept) begin
      b_next.parity = b_st.parity ^ !b_two;
      b_next.win_open = !b_window_end;
      b_next.has_private = b_keep;
      if (b_keep) begin
        b_next.private_row = b_keep_row;
        b_next.private_flags = b_keep_flags;
      end
    end
    if (b_accept || b_counted) begin
      if (in_last) begin
        b_next.txn_count = b_window_end ? 4'd0 : b_count_base + 4'd1;
      end else begin
        b_next.txn_count = b_count_base;
      end
    end
  end

  // Events: window closes by the idle timer or a disable, and private rows
  // that can be published. The kind is chosen a cycle ahead, for a peer
  // that no write in flight touches.
  logic [PEERS-1:0]     ev_close_want;
  logic [PEERS-1:0]     ev_seal_want;
  logic [PEERS-1:0]     ev_ask;
  logic [PEERS-1:0]     ev_upper;
  logic [PEER_BITS-1:0] ev_pick;
  logic                 ev_valid;
  logic [PEER_BITS-1:0] ev_peer;
  logic [PEERS-1:0]     ev_hot;
  logic [PEERS-1:0]     ev_above;
  logic [PEERS-1:0]     ev_upper_below;
  logic [PEERS-1:0]     ev_ask_below;
  logic                 ev_wrap;
  logic                 ev_close;
  logic                 ev_seal;

  // the wants are registered from the values that the arrays take, below

  // The event's peer is also kept one-hot (ev_hot, zero without an
  // event), with the peers above it (ev_above), so that no select below
  // decodes it.
  assign ev_ask = (ev_close_want | ev_seal_want) & ~in_hot & ~wb_hot & ~we_hot & ~ev_hot;
  assign ev_upper = ev_ask & ev_above;

  // the start rotates, so that a close that waits for a row holds no one else
  assign ev_wrap = !(|ev_upper);
  assign ev_pick = ev_wrap ? first_set64(ev_ask) : first_set64(ev_upper);

  // peers below the lowest asking one, in log steps, for both starts
  always_comb begin
    ev_upper_below = {ev_upper[PEERS-2:0], 1'b0};
    ev_ask_below = {ev_ask[PEERS-2:0], 1'b0};
    for (int step = 1; step < PEERS; step = step * 2) begin
      ev_upper_below = ev_upper_below | (ev_upper_below << step);
      ev_ask_below = ev_ask_below | (ev_ask_below << step);
    end
  end

  // the wants are kept whole and selected beside the event's state
  logic [PEERS-1:0] ev_close_kept;
  logic [PEERS-1:0] ev_seal_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_peer <= '0;
      ev_hot <= '0;
      ev_above <= ~PEERS'(1);
      ev_close_kept <= '0;
      ev_seal_kept <= '0;
    end else begin
      ev_valid <= |ev_ask;
      ev_hot <= ev_wrap ? ev_ask & ~ev_ask_below : ev_upper & ~ev_upper_below;
      if (|ev_ask) begin
        ev_peer <= ev_pick;
        ev_above <= ev_wrap ? ev_ask_below : ev_upper_below;
        ev_close_kept <= ev_close_want;
        ev_seal_kept <= ev_seal_want;
      end
    end
  end

  assign ev_close = |(ev_close_kept & ev_hot);
  assign ev_seal = |(ev_seal_kept & ev_hot);

  // A freed row is counted a cycle after it reaches the map, once a refill
  // can have made it a candidate, so that a counted row can always be taken.
  // The ready flag leaves room for the beats in the port and beat registers,
  // a marker row already chosen, and the beat accepted while the flag is
  // computed. A beat takes two rows only for a peer at an odd slot without a
  // private row, which follows an event that publishes that row: a seal of a
  // quiet or disabled peer, or the close of a disabled peer or of an owed
  // window. Both pools need room while some peer is in that state or has
  // such an event to come.
  logic [PEERS-1:0] two_rows_risk;
  logic             two_rows_any;
  logic [1:0]       pending;
  logic [1:0]       pending_beats;
  logic             pending_event;
  logic [3:0]       room_pools;
  logic [3:0]       room_total;
  logic [3:0]       pool_total;
  logic [5:1]       total_at_least;
  logic [5:1]       pool_at_least [2];
  logic             room_one;
  logic             room_two;

  // The risk is registered from the values that the arrays take, as the
  // event wants are, so that its OR over 64 peers stays off the ready
  // flag's path (DR-39).
  logic [PEERS-1:0] two_rows_risk_next;
  logic [PEERS-1:0] quiet_next_all;

  for (genvar p = 0; p < PEERS; p++) begin : g_risk
    assign two_rows_risk[p] = parity[p] & (!has_private[p] | quiet[p] | !want[p] | owed[p]);
    assign two_rows_risk_next[p] = state_next[p].parity
                                 & (!state_next[p].has_private | quiet_next_all[p] | !want_next[p] | owed_next[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_rows_any <= 1'b0;
    end else begin
      two_rows_any <= |two_rows_risk_next;
    end
  end

  risk_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    two_rows_any == |two_rows_risk);

  // a beat that takes two rows was admitted, and counted in the registers
  // after it, while both pools had to keep room
  two_row_beat_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b_accept && b_need == 2'd2 |-> $past(two_rows_any, 1) && $past(two_rows_any, 2) && $past(two_rows_any, 3));

  // every threshold is compared at once, and the rows still to be taken
  // pick the comparison. No threshold is above 5, so each pool's count
  // enters the total saturated at 5: the ready flag, which stands at its
  // pin, 440 um from the pools, then waits for no carry chain (DR-39).
  function automatic logic [2:0] up_to_five(input logic [6:0] count);
    return (count >= 7'd5) ? 3'd5 : count[2:0];
  endfunction

  assign pending = 2'(in_valid) + 2'(port_valid) + 2'(ev_valid & ev_close);
  assign pool_total = 4'(up_to_five(pool_count[0])) + 4'(up_to_five(pool_count[1]));

  for (genvar j = 1; j <= 5; j++) begin : g_level
    assign total_at_least[j] = pool_total >= 4'(j);
    assign pool_at_least[0][j] = pool_count[0] >= 7'(j);
    assign pool_at_least[1][j] = pool_count[1] >= 7'(j);
  end

  totals_saturated: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    total_at_least == {8'(pool_count[0]) + 8'(pool_count[1]) >= 8'd5, 8'(pool_count[0]) + 8'(pool_count[1]) >= 8'd4,
                       8'(pool_count[0]) + 8'(pool_count[1]) >= 8'd3, 8'(pool_count[0]) + 8'(pool_count[1]) >= 8'd2,
                       8'(pool_count[0]) + 8'(pool_count[1]) >= 8'd1});

  // The beats in the port and beat registers pick the thresholds; the
  // marker row of an event and the two-row risk, each an OR over 64 peers,
  // select among the results last, and the accepted beat after them. Each
  // room bit is {two, one} for {no event, event}.
  assign pending_beats = 2'(in_valid) + 2'(port_valid);
  assign pending_event = ev_valid & ev_close;

  for (genvar e = 0; e < 2; e++) begin : g_room
    for (genvar n = 1; n <= 2; n++) begin : g_need
      assign room_pools[2 * e + n - 1] = pool_at_least[0][pending_beats + 3'(e + n)]
                                       & pool_at_least[1][pending_beats + 3'(e + n)];
      assign room_total[2 * e + n - 1] = total_at_least[pending_beats + 3'(e + n)];
    end
  end

  assign room_one = pending_event ? (two_rows_any ? room_pools[2] : room_total[2])
                                  : (two_rows_any ? room_pools[0] : room_total[0]);
  assign room_two = pending_event ? (two_rows_any ? room_pools[3] : room_total[3])
                                  : (two_rows_any ? room_pools[1] : room_total[1]);

  rooms_as_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    room_one == (two_rows_any ? (pool_at_least[0][pending + 3'd1] & pool_at_least[1][pending + 3'd1])
                              : total_at_least[pending + 3'd1])
    && room_two == (two_rows_any ? (pool_at_least[0][pending + 3'd2] & pool_at_least[1][pending + 3'd2])
                                 : total_at_least[pending + 3'd2]));

  // A refused marker close holds the ready flag low until it has its row
  // (marker_hold, below), so that the port and beat registers drain.
  logic             marker_hold;
  logic [PEERS-1:0] marker_peer;

  // the beat at the port in this cycle is the last input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_ready <= 1'b0;
    end else begin
      ig_ready <= init_done & !marker_hold & ((ig_valid & ig_ready) ? room_two : room_one);
    end
  end

  peer_t                e_st;
  logic                 e_skip;
  logic                 e_marker;
  logic                 e_marker_low;
  logic                 e_marker_high;
  logic                 e_act;
  row_flags_t           e_flags;
  logic [ROW_BITS-1:0]  e_row;
  peer_t                e_next;

  assign e_st = state[ev_peer];
  logic                 e_held;
  logic                 drained;

  assign e_skip = (|(in_hot & ev_hot)) | (port_valid & (port_peer == ev_peer));
  assign e_marker = ev_close & !(|(has_private & ev_hot));
  assign e_held = |(marker_peer & ev_hot);

  // No beat is in the port or beat register, or accepted in this cycle, and
  // the ready flag stays low in the next. The held close may then take any
  // second candidate, because every later beat is admitted on the counts
  // that its row has left.
  assign drained = marker_hold & !ig_ready & !port_valid & !in_valid;

  // A marker row is the second candidate of a pool that the beat beside it
  // leaves alone, since no refill follows two rows taken from one pool. It
  // also leaves the pool enough rows for the beats that ig_ready admitted.
  // While a close is held, only its own peer takes a marker row.
  assign e_marker_low = (cand_count[0] == 2'd2)
                      & (((pool_count[0] >= 7'd6) & !(in_valid & (prefer_low | two_rows_any))) | drained);
  assign e_marker_high = (cand_count[1] == 2'd2)
                       & (((pool_count[1] >= 7'd6) & !(in_valid & (!prefer_low | two_rows_any))) | drained);
  assign e_act = ev_valid & !e_skip & (ev_close | ev_seal)
               & (!e_marker | ((e_marker_low | e_marker_high) & (!marker_hold | e_held)));

  // The first marker close that is refused with its peer clear of the beat
  // registers is held until its window is closed, by its event or by a beat
  // of the peer that was already admitted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_hold <= 1'b0;
      marker_peer <= '0;
    end else if (!marker_hold) begin
      if (ev_valid && ev_close && e_marker && !e_skip && !e_act) begin
        marker_hold <= 1'b1;
        marker_peer <= ev_hot;
      end
    end else if ((e_act && ev_close && e_held) || !(|(ev_close_want & marker_peer))) begin
      marker_hold <= 1'b0;
      marker_peer <= '0;
    end
  end

  // Once drained with a second candidate in either pool, the held close acts
  // at its next pick. The round robin reaches it after at most the other 63
  // peers, each once, since it asks in every cycle that it is not picked.
  logic [6:0] marker_ready_age;

  always @(posedge clk) begin
    if (!marker_hold) begin
      marker_ready_age <= '0;
    end else if (drained && (cand_count[0] == 2'd2 || cand_count[1] == 2'd2) && marker_ready_age != 7'd127) begin
      marker_ready_age <= marker_ready_age + 7'd1;
    end
  end

  marker_wait_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    marker_hold |-> marker_ready_age < 7'(PEERS));
  marker_hold_peer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    marker_hold |-> $onehot(marker_peer));

  always_comb begin
    event_use = 2'b00;
    if (e_act && e_marker) begin
      event_use = e_marker_low ? 2'b01 : 2'b10;
    end
  end

  always_comb begin
    e_flags = e_st.private_flags;
    e_row = e_st.private_row;
    if (e_marker) begin
      e_flags = '0;
      e_flags.close_before = 1'b1;
      e_row = e_marker_low ? {1'b0, cand[0][1]} : {1'b1, cand[1][1]};
    end else if (ev_close) begin
      if (e_st.private_flags.odd) begin
        e_flags.odd_last = 1'b1;
      end else begin
        e_flags.even_last = 1'b1;
      end
    end
  end

  always_comb begin
    e_next = e_st;
    e_next.has_private = 1'b0;
    if (ev_close) begin
      e_next.win_open = 1'b0;
      e_next.txn_count = '0;
    end
  end

  // writes, a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_accept <= 1'b0;
      wb_owe <= 1'b0;
      we_valid <= 1'b0;
      we_close <= 1'b0;
      wb_hot <= '0;
      we_hot <= '0;
    end else begin
      wb_valid <= b_accept | b_drop | b_zero_last;
      wb_accept <= b_accept;
      wb_owe <= b_counted & b_window_end;
      we_valid <= e_act;
      we_close <= e_act & ev_close;
      wb_hot <= in_hot & {PEERS{in_write_hot}};
      for (int p = 0; p < PEERS; p++) begin
        we_hot[p] <= e_act & ev_hot[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_from_beat <= 1'b0;
      in_from_event <= 1'b0;
      in_from_beat_data <= 1'b0;
      in_from_event_data <= 1'b0;
    end else begin
      in_from_beat <= (in_taken | b_zero_last) & (in_peer == port_peer);
      in_from_event <= e_act & (ev_peer == port_peer);
      in_from_beat_data <= (in_taken | b_zero_last) & (in_peer == port_peer);
      in_from_event_data <= e_act & (ev_peer == port_peer);
    end
  end

  always_ff @(posedge clk) begin
    wb_peer <= in_peer;
    wb_state <= b_next;
    wb_forward <= b_next;
    wb_time <= now;
    we_peer <= ev_peer;
    we_state <= e_next;
    we_forward <= e_next;
  end

  // Per-peer arrays. The timers see the state as written, and a beat
  // written in this cycle overrides what its old time would hit.
  // The timers compare against their own copy of the time, one for each
  // eight peers, because the time reaches two comparators of every peer.
  logic [7:0] now_copy [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      for (int group = 0; group < 8; group++) begin
        now_copy[group] <= '0;
      end
    end else begin
      now <= now + 8'd1;
      for (int group = 0; group < 8; group++) begin
        now_copy[group] <= now + 8'd1;
      end
    end
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    logic  hit_beat;
    logic  hit_event;
    peer_t st_next;
    logic  owed_kept;
    logic  idle_hit;
    logic  quiet_hit;
    logic  quiet_next;

    assign hit_beat = wb_hot[p];
    assign hit_event = we_hot[p];
    assign st_next = hit_beat ? wb_state : (hit_event ? we_state : state[p]);
    assign state_next[p] = st_next;
    assign owed_kept = owed[p] & !(hit_beat & wb_accept) & !(hit_event & we_close);
    assign owed_next[p] = owed_kept | (hit_beat & wb_owe)
                        | (idle_hit & !(hit_beat & wb_accept) & st_next.win_open & !st_next.in_txn);
    assign idle_hit = last_time[p] == now_copy[p / 8];
    assign quiet_hit = last_time[p] == now_copy[p / 8] - 8'(HALF_ROW_WAIT);
    assign quiet_next = (quiet[p] | quiet_hit) & !(hit_beat & wb_accept);
    assign quiet_next_all[p] = quiet_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_txn[p] <= 1'b0;
        txn_en[p] <= 1'b0;
        parity[p] <= 1'b0;
        win_open[p] <= 1'b0;
        has_private[p] <= 1'b0;
        txn_count[p] <= '0;
        owed[p] <= 1'b0;
        quiet[p] <= 1'b0;
        last_time[p] <= '0;
        ev_close_want[p] <= 1'b0;
        ev_seal_want[p] <= 1'b0;
      end else begin
        in_txn[p] <= st_next.in_txn;
        txn_en[p] <= st_next.txn_en;
        parity[p] <= st_next.parity;
        win_open[p] <= st_next.win_open;
        has_private[p] <= st_next.has_private;
        txn_count[p] <= st_next.txn_count;
        owed[p] <= owed_next[p];
        quiet[p] <= quiet_next;
        if (hit_beat && wb_accept) begin
          last_time[p] <= wb_time;
        end
        ev_close_want[p] <= st_next.win_open & !st_next.in_txn & (owed_next[p] | !want_next[p]);
        ev_seal_want[p] <= st_next.has_private & (st_next.private_flags.odd | quiet_next | (!want_next[p] & !st_next.in_txn));
      end
    end

    always_ff @(posedge clk) begin
      private_row[p] <= st_next.private_row;
      private_flags[p] <= st_next.private_flags;
    end

    wants_registered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      ev_close_want[p] == (win_open[p] & !in_txn[p] & (owed[p] | !want[p]))
      && ev_seal_want[p] == (has_private[p] & (private_flags[p].odd | quiet[p] | (!want[p] & !in_txn[p]))));
    empty_window_uncounted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      !win_open[p] |-> txn_count[p] == 4'd0);
    open_window_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      win_open[p] && !in_txn[p] && !owed[p] |-> txn_count[p] != 4'd0);
  end

  always_comb begin
    want_next = want;
    if (peer_enable_valid) begin
      want_next[peer_select] = 1'b1;
    end
    if (peer_disable_valid) begin
      want_next[peer_select] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want <= '0;
    end else begin
      want <= want_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
      ingress_error <= 1'b0;
    end else begin
      if (b_drop) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (b_zero) begin
        ingress_error <= 1'b1;
      end else if (clear_errors) begin
        ingress_error <= 1'b0;
      end
    end
  end

  // staging writes, one cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_enable <= 2'b00;
    end else begin
      stage_write_enable <= {b_accept & b_odd_write, b_accept & b_even_write};
    end
  end

  always_ff @(posedge clk) begin
    stage_write_row[0] <= b_even_row;
    stage_write_row[1] <= b_odd_row;
    stage_write_data[0] <= data_parity ? b_second_data : b_first_data;
    stage_write_data[1] <= data_parity ? b_first_data : b_second_data;
  end

  assign data_parity = in_from_beat_data ? wb_forward.parity
                     : (in_from_event_data ? we_forward.parity : in_state.parity);

  data_selects_copied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    in_from_beat_data == in_from_beat && in_from_event_data == in_from_event
    && (!in_valid || data_parity == b_st.parity));

  // Row lists: published rows in order, one list per peer, with the flags
  // of each head row beside them.
  logic                 pub_valid [2];
  logic [PEERS-1:0]     pub_hot [2];
  logic [PEER_BITS-1:0] pub_peer [2];
  logic [ROW_BITS-1:0]  pub_row [2];
  row_flags_t           pub_flags [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pub_valid[0] <= 1'b0;
      pub_valid[1] <= 1'b0;
    end else begin
      pub_valid[0] <= b_accept & b_publish;
      pub_valid[1] <= e_act;
    end
  end

  // the list counts take a decoded copy of the peers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pub_hot[0] <= '0;
      pub_hot[1] <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        pub_hot[0][p] <= b_accept & b_publish & in_hot[p];
        pub_hot[1][p] <= e_act & ev_hot[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    pub_peer[0] <= in_peer;
    pub_row[0] <= b_publish_row;
    pub_flags[0] <= b_publish_flags;
    pub_peer[1] <= ev_peer;
    pub_row[1] <= e_row;
    pub_flags[1] <= e_flags;
  end

  logic [ROW_BITS-1:0] first [PEERS];
  logic [ROW_BITS-1:0] second [PEERS];
  logic [ROW_BITS-1:0] tail [PEERS];
  logic [7:0]          count [PEERS];
  logic [ROW_BITS-1:0] next_row [ROWS];
  row_flags_t          flags [ROWS];
  logic [1:0]          append_to;

  // next_row is written a cycle after the append, and read past that write
  logic                next_write [2];
  logic [ROW_BITS-1:0] next_index [2];
  logic [ROW_BITS-1:0] next_value [2];

  // two reads of next_row, each past a write still in its register
  logic [ROW_BITS-1:0] link_from [2];
  logic [ROW_BITS-1:0] link_to [2];

  for (genvar j = 0; j < 2; j++) begin : g_link
    always_comb begin
      link_to[j] = next_row[link_from[j]];
      for (int k = 0; k < 2; k++) begin
        if (next_write[k] && next_index[k] == link_from[j]) begin
          link_to[j] = next_value[k];
        end
      end
    end
  end

  // Each list keeps its second row beside its head, so that a close finds
  // both with one select. An append sets it when the list holds one row, and
  // a pop sets it two cycles later from a looked-up link, unless an append
  // has set it meanwhile. Nothing reads it that early, because the packer
  // leaves a popped peer out for five cycles, except an ordinary pop right
  // after a close's reserved pop, which takes it from the pending write.
  logic [PEERS-1:0]     one_left;
  logic [PEERS-1:0]     none_left;
  logic [1:0]           lands_second;
  logic                 advance_valid;
  logic [PEER_BITS-1:0] advance_peer;
  logic [ROW_BITS-1:0]  advance_row;
  logic [ROW_BITS-1:0]  advance_head;
  logic                 advance_kept;
  logic                 third_valid;
  logic [PEER_BITS-1:0] third_peer;
  logic [ROW_BITS-1:0]  third_row;
  logic                 seq_second_valid;
  logic [PEER_BITS-1:0] seq_second_peer;
  logic [ROW_BITS-1:0]  seq_second_row;
  logic                 refresh_valid [2];
  logic [PEER_BITS-1:0] refresh_peer [2];
  row_flags_t           refresh_flags [2];
  row_flags_t           advance_flags;
  logic [ROW_BITS-1:0]  seq_row;
  logic [ROW_BITS-1:0]  ahead_row [3];
  logic                 ahead_taken;
  logic [PEER_BITS-1:0] ahead_peer;
  logic [ROW_BITS-1:0]  seq_next;
  logic                 clear_late;
  logic [ROW_BITS-1:0]  clear_row;

  // what an append finds, from the list and this cycle's own pop
  for (genvar p = 0; p < PEERS; p++) begin : g_left
    assign none_left[p] = pop_hot[p] ? count[p] == 8'd1 : count[p] == 8'd0;
    assign one_left[p] = pop_hot[p] ? count[p] == 8'd2 : count[p] == 8'd1;
  end

  assign append_to[0] = !(|(pub_hot[0] & none_left));
  assign append_to[1] = !(|(pub_hot[1] & none_left));
  assign lands_second[0] = |(pub_hot[0] & one_left);
  assign lands_second[1] = |(pub_hot[1] & one_left);

  assign pop_row = first[pop_peer];
  assign link_from[0] = advance_row;
  assign link_from[1] = ahead_row[1];
  assign seq_next = ahead_row[1];
  assign seq_second_row = ahead_row[2];
  assign refresh_flags[0] = advance_flags;
  assign refresh_flags[1] = flags[seq_row];

  for (genvar p = 0; p < PEERS; p++) begin : g_list
    logic popped;
    logic added [2];

    assign popped = pop_hot[p];
    assign added[0] = pub_hot[0][p];
    assign added[1] = pub_hot[1][p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[p] <= '0;
      end else begin
        count[p] <= count[p] + 8'(added[0]) + 8'(added[1]) - 8'(popped);
      end
    end

    always_ff @(posedge clk) begin
      if (popped && pop_seq) begin
        first[p] <= seq_next;
      end else if (advance_valid && advance_peer == PEER_BITS'(p)) begin
        first[p] <= advance_head;
      end
      if (third_valid && third_peer == PEER_BITS'(p)) begin
        second[p] <= third_row;
      end
      if (seq_second_valid && seq_second_peer == PEER_BITS'(p)) begin
        second[p] <= seq_second_row;
      end
      for (int k = 0; k < 2; k++) begin
        if (refresh_valid[k] && refresh_peer[k] == PEER_BITS'(p)) begin
          head_flags[p] <= refresh_flags[k];
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (added[k]) begin
          tail[p] <= pub_row[k];
          if (none_left[p]) begin
            first[p] <= pub_row[k];
            head_flags[p] <= pub_flags[k];
          end
          if (one_left[p]) begin
            second[p] <= pub_row[k];
          end
        end
      end
      if (clear_valid && clear_peer == PEER_BITS'(p)) begin
        head_flags[p].close_before <= 1'b0;
      end
    end
  end

  // An ordinary pop that leaves rows behind takes its next head from the
  // second row, and looks up the row after it and the head's flags, each
  // from its own copy of the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
      third_valid <= 1'b0;
      seq_second_valid <= 1'b0;
      refresh_valid[0] <= 1'b0;
      refresh_valid[1] <= 1'b0;
    end else begin
      advance_valid <= pop_valid && !pop_seq && rows_two[pop_peer];
      third_valid <= advance_valid && advance_kept;
      seq_second_valid <= pop_valid && pop_seq
                          && !(lands_second[0] && pub_peer[0] == pop_peer)
                          && !(lands_second[1] && pub_peer[1] == pop_peer);
      refresh_valid[0] <= advance_valid;
      refresh_valid[1] <= pop_valid && pop_seq && rows_two[pop_peer];
    end
  end

  assign advance_kept = !(lands_second[0] && pub_peer[0] == advance_peer)
                      && !(lands_second[1] && pub_peer[1] == advance_peer);

  always_ff @(posedge clk) begin
    advance_peer <= pop_peer;
    if (seq_second_valid && seq_second_peer == pop_peer) begin
      advance_row <= seq_second_row;
      advance_head <= seq_second_row;
    end else begin
      advance_row <= second[pop_peer];
      advance_head <= second[pop_peer];
    end
    third_peer <= advance_peer;
    third_row <= link_to[0];
    seq_second_peer <= pop_peer;
    advance_flags <= flags[advance_head];
    refresh_peer[0] <= advance_peer;
    refresh_peer[1] <= pop_peer;
    seq_row <= seq_next;
  end

  // A close's prefetch finds its peer's second and third rows ahead of the
  // last beat's pop, which takes its next head and second row from them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_taken <= 1'b0;
    end else if (close_start) begin
      ahead_taken <= 1'b0;
    end else if (pop_valid && pop_seq) begin
      ahead_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_start) begin
      ahead_peer <= close_peer;
      ahead_row[0] <= first[close_peer];
      ahead_row[1] <= second[close_peer];
    end
    ahead_row[2] <= link_to[1];
  end

  // Flags of the closing peer's second row, for its F1 beat. Each flag bit
  // selects by its own copy of the row, because one row register would
  // drive the selects of all five.
  logic [ROW_BITS-1:0] close_select [5];

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (close_start) begin
        close_select[bit_index] <= second[close_peer];
      end
    end
  end

  for (genvar f = 0; f < 5; f++) begin : g_close_flags
    row_flags_t selected;

    assign selected = flags[close_select[f]];
    assign close_flags[f] = selected[f];

    select_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking || !close_seen)
      close_select[f] === ahead_row[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_write[0] <= 1'b0;
      next_write[1] <= 1'b0;
    end else begin
      next_write[0] <= pub_valid[0] & append_to[0];
      next_write[1] <= pub_valid[1] & append_to[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      next_index[k] <= tail[pub_peer[k]];
      next_value[k] <= pub_row[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (next_write[k]) begin
        next_row[next_index[k]] <= next_value[k];
      end
      if (pub_valid[k]) begin
        flags[pub_row[k]] <= pub_flags[k];
      end
    end
    if (clear_late) begin
      flags[clear_row].close_before <= 1'b0;
    end
  end

  // the head's own flags are cleared at once, and the row's copy a cycle
  // later from its registered lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_late <= 1'b0;
    end else begin
      clear_late <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_row <= first[clear_peer];
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_count
    assign rows_one[p] = count[p] != 8'd0;
    assign rows_two[p] = count[p] >= 8'd2;
  end

  // checks
  beat_needs_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b_accept && b_need != 2'd0 |-> (b_need == 2'd2 ? (cand_count[0] != 2'd0 && cand_count[1] != 2'd0)
                                                  : cand_count[prefer_low ? 0 : 1] != 2'd0));
  private_parity: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b_accept && b_st.has_private |-> b_st.private_flags.odd == !b_st.parity);
  pop_from_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) pop_valid |-> count[pop_peer] != 8'd0);
  popped_flags_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    pop_valid
    && !(advance_valid && advance_peer == pop_peer)
    && !(refresh_valid[0] && refresh_peer[0] == pop_peer)
    && !(refresh_valid[1] && refresh_peer[1] == pop_peer)
    && !(clear_late && clear_row == pop_row)
    |-> head_flags[pop_peer] == flags[pop_row]);

  // the second row kept beside the head is its link, wherever it is read
  logic [ROW_BITS-1:0] close_link;
  logic [ROW_BITS-1:0] pop_link;

  always_comb begin
    close_link = next_row[first[close_peer]];
    pop_link = next_row[first[pop_peer]];
    for (int k = 0; k < 2; k++) begin
      if (next_write[k] && next_index[k] == first[close_peer]) begin
        close_link = next_value[k];
      end
      if (next_write[k] && next_index[k] == first[pop_peer]) begin
        pop_link = next_value[k];
      end
    end
  end

  second_at_close: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    close_start && rows_two[close_peer] |-> second[close_peer] == close_link);
  second_at_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    pop_valid && !pop_seq && rows_two[pop_peer] && !(seq_second_valid && seq_second_peer == pop_peer)
    |-> second[pop_peer] == pop_link);
  seq_pops_per_close: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    pop_valid && pop_seq |-> !ahead_taken);
  close_rows_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    pop_valid && pop_seq |-> pop_peer == ahead_peer && pop_row == ahead_row[0]);
  decoded_peers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    pub_hot[0] == (pub_valid[0] ? PEERS'(1) << pub_peer[0] : '0) && pub_hot[1] == (pub_valid[1] ? PEERS'(1) << pub_peer[1] : '0));
  written_peers_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    wb_hot == (wb_valid ? PEERS'(1) << wb_peer : '0) && we_hot == (we_valid ? PEERS'(1) << we_peer : '0));
  early_lookup_right: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    in_valid |-> in_state === state[in_peer] && in_owed === owed[in_peer] && in_want === want[in_peer]);
  for (genvar group = 0; group < 8; group++) begin : g_time
    time_copied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) now_copy[group] == now);
  end

  beat_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    in_taken == (in_valid & !b_zero) && in_write_hot == (in_taken | b_zero_last));
  zero_last_ends: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b_zero_last |-> !b_next.in_txn && b_next.win_open == b_st.win_open && b_next.parity == b_st.parity
                    && b_next.has_private == b_st.has_private);
  forward_matched: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    in_from_beat == (wb_valid && wb_peer == in_peer) && in_from_event == (we_valid && we_peer == in_peer)
    && wb_forward === wb_state && we_forward === we_state);
  event_beside_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(e_act && b_accept && ev_peer == in_peer));
  one_write_per_peer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(wb_valid && we_valid && wb_peer == we_peer));

endmodule
