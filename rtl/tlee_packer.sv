module tlee_packer
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // row lists
  input  logic [PEERS-1:0]     rows_one,
  input  logic [PEERS-1:0]     rows_two,
  input  row_flags_t           head_flags [PEERS],
  input  row_flags_t           close_flags,
  input  logic [PEERS-1:0]     peer_quiet,
  input  logic [PEERS-1:0]     peer_settled,
  input  logic                 tag_out,
  output logic                 pop_valid,
  output logic [PEER_BITS-1:0] pop_peer,
  output logic [PEERS-1:0]     pop_hot,
  output logic                 pop_seq,
  output logic                 close_start,
  output logic [PEER_BITS-1:0] close_peer,
  input  logic [ROW_BITS-1:0]  pop_row,
  output logic                 clear_valid,
  output logic [PEER_BITS-1:0] clear_peer,

  // staging read and row release
  output logic [1:0]           stage_read_enable,
  output logic [ROW_BITS-1:0]  stage_read_row,
  output logic                 free_valid,
  output logic [ROW_BITS-1:0]  free_row,

  // credits
  input  logic                 credit_available,
  output logic                 credit_take,
  output logic                 credit_refund,

  // fabric
  input  logic                 hole_req,
  output logic                 hole_done,
  input  logic                 peer_enable_valid,
  input  logic [PEER_BITS-1:0] peer_select,
  output logic [PEERS-1:0]     peer_idle,

  // beats, in the cycle of their counter read, and what egress needs
  output beat_t                beat,
  output logic                 note_valid,
  output beat_note_t           note
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  localparam logic [1:0] LANE_CLEAN = 2'd0;
  localparam logic [1:0] LANE_CUR = 2'd1;
  localparam logic [1:0] LANE_CLOSING = 2'd2;

  // Lanes of weight 3 and 4 leave their partition multiplied by H^4, so
  // that finalization needs three independent products.
  function automatic logic heavy(input logic [1:0] last, input logic [1:0] part);
    logic [1:0] distance;
    distance = last - part;
    return distance[1];
  endfunction

  // Whether the lowest set bit of value is also set in kind, in two levels
  // of eight, without forming its index. Each bit sees its lower neighbours
  // through an OR tree of its own, because a running OR became a chain of
  // 16 gates after placement.
  function automatic logic lowest_in(input logic [63:0] value, input logic [63:0] kind);
    logic [7:0] group_any;
    logic [7:0] group_lowest;
    logic [7:0] bits;
    logic       result;
    for (int g = 0; g < 8; g++) begin
      bits = value[8*g +: 8];
      group_any[g] = |bits;
      group_lowest[g] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        group_lowest[g] = group_lowest[g] | (bits[m] & kind[8*g + m] & ~|(bits & ((8'd1 << m) - 8'd1)));
      end
    end
    result = 1'b0;
    for (int g = 0; g < 8; g++) begin
      result = result | (group_lowest[g] & ~|(group_any & ((8'd1 << g) - 8'd1)));
    end
    return result;
  endfunction

  typedef enum logic [2:0] {
    PICK_NONE,
    PICK_DATA,
    PICK_FIRST,
    PICK_FLUSH,
    PICK_TAG,
    PICK_MASK
  } pick_t;

  // calendar and time
  logic [CALENDAR_BITS-1:0] cal;
  logic [CALENDAR_BITS-1:0] cal_next;
  logic [7:0]               now;
  logic                     serves;
  logic                     pair;
  logic                     pair_next;

  assign cal_next = (cal == CALENDAR_BITS'(CALENDAR_PERIOD - 1)) ? '0 : cal + 1'b1;
  assign serves = CALENDAR_SERVES[cal];
  assign pair = CALENDAR_PAIRS[cal];
  assign pair_next = CALENDAR_PAIRS[cal_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal <= '0;
      now <= '0;
    end else begin
      cal <= cal_next;
      now <= now + 8'd1;
    end
  end

  // per-peer state, owned by the issue stage, written a cycle later
  typedef struct packed {
    logic       started;
    logic [1:0] next_part;
    logic [7:0] lanes;
    logic       closing;
    logic       closing_cb;
    logic       next_started;
  } lane_state_t;

  logic [PEERS-1:0] started;
  logic [1:0]       next_part [PEERS];
  logic [7:0]       lanes [PEERS];
  logic [PEERS-1:0] closing;
  logic [PEERS-1:0] closing_cb;
  logic [PEERS-1:0] next_started;
  logic [PEERS-1:0] prime;

  logic                 pw_valid;
  logic [PEER_BITS-1:0] pw_peer;
  lane_state_t          pw_state;
  logic                 pw_mask;

  // issue register and the stage after it
  logic                 i_valid;
  pick_t                i_pick;
  logic [PEER_BITS-1:0] i_peer;
  logic [PEER_BITS-1:0] flags_peer;
  logic                 i_pair;
  logic                 i_credit;
  logic                 i_more;
  logic                 i_close;
  logic                 i_rows;
  logic [3:0]           recent_valid;
  logic [PEER_BITS-1:0] recent_peer [4];

  // A close with only its last row staged waits for the peer's next row,
  // which lets F1 carry data, until the peer has been quiet for
  // HALF_ROW_WAIT and then CLOSE_WAIT_EPOCHS more epochs, or is disabled.
  localparam int CLOSE_WAIT_EPOCHS = 7;

  logic [PEERS-1:0] close_waited;
  logic [2:0]       quiet_epochs [PEERS];

  // The held close, which alone may start on its own pair, and the peer
  // from which the watch goes on, as p >= that peer. At 6 and 7 units
  // closes on the other pair go on, since they cannot keep every cycle of
  // the held pair closed to a close. At 4 and 5 units they can.
  localparam bit OTHER_PAIR_OPEN = UNITS >= 6;

  logic             hold_valid;
  logic             hold_pair;
  logic             hold_paired;
  logic [PEERS-1:0] watch_from;
  logic [PEERS-1:0] watch_hot;

  // Eligibility for the next cycle's pair leaves out the peers issued in
  // the last five cycles, whose head row the list is still moving on. The
  // one issued in this cycle is taken out below.
  logic [PEERS-1:0] elig_plain;
  logic [PEERS-1:0] elig_close;
  logic [PEERS-1:0] elig_flush;
  logic [PEERS-1:0] elig_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elig_spare <= '0;
      elig_plain <= '0;
      elig_close <= '0;
      elig_flush <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        logic       base;
        logic       pair_ok;
        logic       ends;
        logic       blocked;
        logic       allowed;
        row_flags_t hf;
        hf = head_flags[p];
        base = rows_one[p] & !prime[p]
             & !(i_valid && i_peer == PEER_BITS'(p));
        for (int r = 0; r < 4; r++) begin
          base = base & !(recent_valid[r] && recent_peer[r] == PEER_BITS'(p));
        end
        pair_ok = !started[p] | (next_part[p][1] == pair_next);
        ends = hf.even_last | hf.odd_last;
        blocked = closing[p] & (closing_cb[p] | ends);
        allowed = !hold_valid | watch_hot[p] | (OTHER_PAIR_OPEN & hold_paired & (pair_next != hold_pair));
        elig_plain[p] <= base & !hf.close_before & pair_ok & !blocked & !ends;
        elig_close[p] <= base & !hf.close_before & pair_ok & !blocked & ends & (rows_two[p] | close_waited[p]) & allowed;
        // A spare close has no row behind its last, so its F1 beat is a
        // flush. It is taken only in a cycle that nothing else can use.
        elig_spare[p] <= base & !hf.close_before & pair_ok & !blocked & ends & allowed;
        elig_flush[p] <= base & hf.close_before & !closing[p] & allowed;
      end
    end
  end

  // reservations of a close, tag queue, holes
  logic                 res_first;
  logic                 res_first_q;
  logic                 res_new;
  logic [PEER_BITS-1:0] res_peer;
  logic                 res_pair;
  logic                 res_more;
  logic [1:0]           res_last;
  logic [$clog2(CLOSE_GAP)-1:0] close_gap;
  logic [1:0]           hole_pend;
  logic                 tq_ready [TAG_QUEUE];
  logic [PEER_BITS-1:0] tq_peer [TAG_QUEUE];
  logic [7:0]           tq_time [TAG_QUEUE];
  logic [$clog2(TAG_QUEUE)-1:0] tq_head;
  logic [$clog2(TAG_QUEUE)-1:0] tq_tail;
  logic [$clog2(TAG_QUEUE):0]   tq_count;

  // choice
  logic [PEERS-1:0]     cand;
  logic [PEERS-1:0]     rr_above;
  logic [PEER_BITS-1:0] rr_pick;
  logic                 close_ok;
  logic [PEERS-1:0]     close_ok_hot;
  logic [PEERS-1:0]     spare_ok_hot;
  logic                 tag_ok;
  logic                 mask_ok;
  pick_t                pick;
  logic [PEER_BITS-1:0] pick_peer;
  logic                 pick_credit;
  logic                 pick_more;
  logic                 pick_close;
  logic                 pick_hole;
  logic                 first_now;

  // A mask beat issues TAG_GAP cycles after a tag or mask beat. At 7 units
  // a tag may follow a tag at once, unless its read of mask_mem would meet
  // both a full write buffer at egress and a new write. The buffer's two
  // entries are counted here three cycles ahead: a write joins them when
  // it meets a read or older writes, and the oldest leaves in a cycle
  // without a read. Below 7 units tags keep TAG_GAP too, since the
  // calendar sets the rate there, and back-to-back tags lost beats at 4
  // units.
  localparam bit FULL_RATE = UNITS == 7;

  logic tag_waiting;
  logic [4:0] tag_stall;
  logic [1:0] tag_gap;
  logic [1:0] mask_written;
  logic [1:0] writes_held;

  assign tag_waiting = (tq_count != '0) & tq_ready[tq_head];
  assign tag_ok = tag_waiting & (FULL_RATE ? !(writes_held == 2'd2 & mask_written[1]) : tag_gap == 2'd0)
                & credit_available;

  // A ready tag gives way to data beats and closes for up to TAG_HOLD
  // cycles, or until the tag queue is nearly full. Ready tags are then kept
  // for cycles that no close can use, such as the free cycle inside a close
  // whose F1 comes after a calendar turnover, and for cycles that would
  // otherwise take a spare close.
  logic [$clog2(TAG_HOLD+1)-1:0] tag_held;
  logic                          tag_urgent;

  assign tag_urgent = (tag_held == ($clog2(TAG_HOLD+1))'(TAG_HOLD))
                    | (tq_count >= ($clog2(TAG_QUEUE)+1)'(TAG_QUEUE - 2));
  assign mask_ok = (|prime) & (tag_gap == 2'd0);

  // A close's reservations and gap start from the issue register, so that
  // they wait for no choice of this cycle.
  assign res_first = res_first_q | res_new;
  assign first_now = res_first & (pair != res_pair);

  // Spare closes wait for SPARE_WAIT serving cycles in a row without a data
  // beat or close to issue. Under load the pairs run short for a cycle or
  // two, and a spare close there takes a data close's F1 with flush slots.
  localparam int SPARE_WAIT = 4;

  logic [2:0] starved_run;
  logic [2:0] starved_run_next;
  logic [7:0] spare_ok_copy;

  assign starved_run_next = !serves ? starved_run
                          : credit_any ? 3'd0
                          : (starved_run == 3'(SPARE_WAIT)) ? starved_run : starved_run + 3'd1;

  // An urgent tag also gives way, once, when the next cycle serves the other
  // pair and that pair had no candidate in its last cycle, unless a close is
  // held at 6 or 7 units. The tag can then take that cycle instead of leaving it to a spare
  // close, since the tag gap would keep it out.
  logic [1:0] pair_starved;
  logic       tag_deferred;
  logic       tag_defer;

  assign tag_defer = tag_urgent & credit_any & !tag_deferred & !(OTHER_PAIR_OPEN & hold_valid) & CALENDAR_SERVES[cal_next]
                   & (pair_next != pair) & pair_starved[pair_next];

  // A cycle gives closes way over plain beats and an urgent tag when a
  // close may start in it, its pair had a close candidate, and the other
  // pair had no plain candidate in its last cycle or a tag will be urgent.
  // The close's F1 then fills the other pair's next cycle. The flag is
  // registered from the cycle before, one copy for each eight peers, and a
  // close chosen in the cycle before leaves it off. It stays off
  // while a close is held, so that the other pair's closes keep their
  // place behind the held one. Below 7 units urgent tags that gave way
  // outwaited tag_wait_bounded.
  logic [1:0]       plain_dry;
  logic [1:0]       close_seen;
  logic             plain_dry_now;
  logic             close_seen_now;
  logic             other_dry_next;
  logic             close_seen_next;
  logic             urgent_next;
  logic             close_first_next;
  logic [7:0]       close_first_copy;
  logic             close_first;
  logic [PEERS-1:0] plain_open;

  // At 6 and 7 units, while a close is held, an urgent tag neither gives way
  // nor takes a cycle of the held pair in which the held close may start.
  // Otherwise tags kept urgent by the other pair's closes could take every
  // such cycle. Both kinds of cycle are registered together from the cycle
  // before. At 4 and 5 units no close starts during a hold but the held one,
  // and barring tags there lowered the rate at 4 units.
  logic             hold_side_next;
  logic             tag_barred;

  // Candidates with a credit, spare closes and candidates without a credit
  // are chosen side by side, and the credit flag picks between them last.
  // The peer in the issue register is left out through a decoded copy.
  logic [PEERS-1:0]     issued_hot;
  logic [PEERS-1:0]     cand_credit;
  logic [PEERS-1:0]     cand_spare;
  logic [PEERS-1:0]     cand_flush;
  logic [PEER_BITS-1:0] pick_credit_peer;
  logic [PEER_BITS-1:0] pick_spare_peer;
  logic [PEER_BITS-1:0] pick_flush_peer;
  logic                 credit_any;
  logic                 credit_is_flush;
  logic                 credit_is_close;

  assign cand_credit = (plain_open | ((elig_close | elig_flush) & close_ok_hot)) & ~issued_hot;
  assign cand_spare = elig_spare & close_ok_hot & spare_ok_hot & ~issued_hot;
  assign cand_flush = elig_flush & close_ok_hot & ~issued_hot;
  assign credit_any = |cand_credit;

  assign pick_credit_peer = (|(cand_credit & rr_above)) ? first_set64(cand_credit & rr_above) : first_set64(cand_credit);
  assign pick_spare_peer = (|(cand_spare & rr_above)) ? first_set64(cand_spare & rr_above) : first_set64(cand_spare);
  assign pick_flush_peer = (|(cand_flush & rr_above)) ? first_set64(cand_flush & rr_above) : first_set64(cand_flush);

  // The kind of the round robin's choice is found beside its index, from
  // the candidates before close_ok, which selects last. A close candidate
  // is never plain, so a choice among plain candidates alone is no close.
  logic [PEERS-1:0] open_credit;
  logic [PEERS-1:0] close_kind;
  logic             close_above;
  logic             close_anywhere;
  logic             flush_above;
  logic             flush_anywhere;
  logic             credit_close_first;
  logic             credit_flush_first;

  assign open_credit = (plain_open | elig_close | elig_flush) & ~issued_hot;
  assign close_kind = ~elig_plain;
  assign close_above = lowest_in(open_credit & rr_above, close_kind);
  assign close_anywhere = lowest_in(open_credit, close_kind);
  assign flush_above = lowest_in(open_credit & rr_above, elig_flush);
  assign flush_anywhere = lowest_in(open_credit, elig_flush);
  assign credit_close_first = (|(open_credit & rr_above)) ? close_above : close_anywhere;
  assign credit_flush_first = (|(open_credit & rr_above)) ? flush_above : flush_anywhere;
  assign credit_is_close = credit_any ? close_ok & credit_close_first : 1'b1;
  assign credit_is_flush = credit_any & close_ok & credit_flush_first;
  assign cand = credit_available ? (credit_any ? cand_credit : cand_spare) : cand_flush;
  assign rr_pick = credit_available ? (credit_any ? pick_credit_peer : pick_spare_peer) : pick_flush_peer;

  always_comb begin
    pick = PICK_NONE;
    pick_peer = rr_pick;
    pick_credit = 1'b0;
    pick_more = 1'b0;
    pick_close = 1'b0;
    pick_hole = 1'b0;
    if (serves) begin
      if (first_now) begin
        pick = PICK_FIRST;
        pick_peer = res_peer;
        pick_more = res_more;
        pick_credit = pick_more & credit_available;
      end else if (tag_ok && ((tag_urgent && !tag_defer && !tag_barred) || !credit_any)) begin
        pick = PICK_TAG;
        pick_peer = tq_peer[tq_head];
        pick_credit = 1'b1;
      end else if (hole_pend[pair]) begin
        pick_hole = 1'b1;
      end else if (mask_ok) begin
        pick = PICK_MASK;
        pick_peer = first_set64(prime);
      end else if (|cand) begin
        pick_credit = credit_available;
        if (!credit_available || credit_is_flush) begin
          pick = PICK_FLUSH;
          pick_close = 1'b1;
        end else begin
          pick = PICK_DATA;
          pick_close = credit_is_close;
        end
      end
    end
  end

  assign credit_take = pick_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      i_pick <= PICK_NONE;
      rr_above <= {{(PEERS-1){1'b1}}, 1'b0};
      res_first_q <= 1'b0;
      pair_starved <= '0;
      starved_run <= '0;
      spare_ok_copy <= '0;
      tag_deferred <= 1'b0;
      close_gap <= '0;
      tag_held <= '0;
      hole_pend <= '0;
      hole_done <= 1'b0;
    end else begin
      i_valid <= pick != PICK_NONE;
      i_pick <= pick;
      hole_done <= 1'b0;

      // the round robin moves on from the issue register, a cycle late, and
      // stays at a held close
      if (hold_valid) begin
        rr_above <= watch_from;
      end else if (i_valid && (i_pick == PICK_DATA || i_pick == PICK_FLUSH)) begin
        for (int p = 0; p < PEERS; p++) begin
          rr_above[p] <= p > int'(i_peer);
        end
      end

      if (pick == PICK_TAG || !tag_waiting) begin
        tag_held <= '0;
      end else if (!tag_urgent) begin
        tag_held <= tag_held + 1'b1;
      end

      if (res_new) begin
        close_gap <= $bits(close_gap)'(CLOSE_GAP - 2);
      end else if (close_gap != '0) begin
        close_gap <= close_gap - 1'b1;
      end
      res_first_q <= res_first & (pick != PICK_FIRST);

      if (serves) begin
        pair_starved[pair] <= !credit_any;
      end
      starved_run <= starved_run_next;
      spare_ok_copy <= {8{starved_run_next == 3'(SPARE_WAIT)}};
      if (pick == PICK_TAG) begin
        tag_deferred <= 1'b0;
      end else if (serves && !first_now && tag_ok && tag_defer) begin
        tag_deferred <= 1'b1;
      end

      if (hole_req) begin
        hole_pend <= 2'b11;
      end else if (pick_hole) begin
        hole_pend[pair] <= 1'b0;
        hole_done <= hole_pend == (pair ? 2'b10 : 2'b01);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_hot <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        issued_hot[p] <= pick != PICK_NONE && pick_peer == PEER_BITS'(p);
      end
    end
  end

  // The list lookups take their own copies of the issued peer, since each
  // starts a wide select.
  always_ff @(posedge clk) begin
    i_peer <= pick_peer;
    close_peer <= pick_peer;
    flags_peer <= pick_peer;
    i_pair <= pair;
    i_credit <= pick_credit;
    i_more <= pick_more;
    i_close <= pick_close;
  end

  // a row behind the close's last one, looked up from the issue register,
  // since appends after the choice only add to it
  assign i_rows = rows_two[flags_peer];

  // the close's own fields come from the issue register, a cycle later
  logic [PEER_BITS-1:0] res_peer_q;
  logic                 res_pair_q;
  logic                 res_more_q;

  assign res_new = i_valid & i_close;
  assign res_peer = res_new ? i_peer : res_peer_q;
  assign res_pair = res_new ? i_pair : res_pair_q;
  assign res_more = res_new ? (i_pick == PICK_DATA && i_rows) : res_more_q;

  // closes from the issue register on whose tag has not left egress, each
  // with S in the egress queue
  logic [$clog2(S_QUEUE):0] s_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_pending <= '0;
    end else begin
      s_pending <= s_pending + ($clog2(S_QUEUE)+1)'(res_new) - ($clog2(S_QUEUE)+1)'(tag_out);
    end
  end

  // close_ok is registered from the next state of what it depends on. A
  // close chosen in this cycle is taken out at the use, from the issue
  // register, and the S queue keeps room for the closes not yet counted.
  logic                       close_ok_next;
  logic                       close_ok_q;
  logic [$clog2(TAG_QUEUE):0] tq_count_next;

  assign tq_count_next = tq_count + ($clog2(TAG_QUEUE)+1)'(res_new) - ($clog2(TAG_QUEUE)+1)'(pick == PICK_TAG);
  assign close_ok_next = !res_new & (close_gap <= $bits(close_gap)'(1))
                       & !(res_first & (pick != PICK_FIRST))
                       & (tq_count + ($clog2(TAG_QUEUE)+1)'(res_new) < ($clog2(TAG_QUEUE)+1)'(TAG_QUEUE))
                       & (s_pending < ($clog2(S_QUEUE)+1)'(S_QUEUE - 2));

  // Each group of eight peers takes close_ok from its own copies of the two
  // registers, since the flag masks three candidate vectors.
  logic [7:0]       close_ok_copy;
  logic [7:0]       chosen_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_ok_q <= 1'b1;
      close_ok_copy <= '1;
      chosen_copy <= '0;
    end else begin
      close_ok_q <= close_ok_next;
      close_ok_copy <= {8{close_ok_next}};
      chosen_copy <= {8{pick_close}};
    end
  end

  assign close_ok = close_ok_q & !(i_valid & i_close);

  for (genvar p = 0; p < PEERS; p++) begin : g_close_ok
    assign close_ok_hot[p] = close_ok_copy[p / 8] & !chosen_copy[p / 8];
    assign spare_ok_hot[p] = spare_ok_copy[p / 8];
    assign plain_open[p] = elig_plain[p] & !close_first_copy[p / 8];
  end

  // close first: each pair's candidates as its last cycle saw them
  assign plain_dry_now = !(|(elig_plain & ~issued_hot));
  assign close_seen_now = |((elig_close | elig_flush) & ~issued_hot);
  assign other_dry_next = (serves && pair != pair_next) ? plain_dry_now : plain_dry[!pair_next];
  assign close_seen_next = (serves && pair == pair_next) ? close_seen_now : close_seen[pair_next];
  assign urgent_next = (tq_count_next != '0)
                     & ((pick != PICK_TAG && tag_waiting && tag_held >= ($clog2(TAG_HOLD+1))'(TAG_HOLD - 1))
                        | (tq_count_next >= ($clog2(TAG_QUEUE)+1)'(TAG_QUEUE - 2)));
  assign close_first_next = FULL_RATE & CALENDAR_SERVES[cal_next] & !hold_valid & close_ok_next & close_seen_next
                          & (other_dry_next | urgent_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plain_dry <= '0;
      close_seen <= '0;
      close_first_copy <= '0;
      close_first <= 1'b0;
      tag_barred <= 1'b0;
    end else begin
      if (serves) begin
        plain_dry[pair] <= plain_dry_now;
        close_seen[pair] <= close_seen_now;
      end
      close_first_copy <= {8{close_first_next & !pick_close}};
      close_first <= close_first_next & !pick_close;
      tag_barred <= (close_first_next | (OTHER_PAIR_OPEN & hold_side_next & close_ok_next)) & !pick_close;
    end
  end

  always_ff @(posedge clk) begin
    if (res_new) begin
      res_peer_q <= i_peer;
      res_pair_q <= i_pair;
      res_more_q <= i_pick == PICK_DATA && i_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_gap <= '0;
    end else if (pick == PICK_TAG || pick == PICK_MASK) begin
      tag_gap <= 2'(TAG_GAP - 1);
    end else if (tag_gap != 2'd0) begin
      tag_gap <= tag_gap - 2'd1;
    end
  end

  // In the read cycle of a tag chosen now, mask_written[1] is the write of
  // a tag or mask beat chosen two cycles before, and writes_held counts the
  // buffer's entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_written <= '0;
      writes_held <= '0;
    end else begin
      mask_written <= {mask_written[0], pick == PICK_TAG || pick == PICK_MASK};
      writes_held <= writes_held + {1'b0, mask_written[1] & (pick == PICK_TAG || writes_held != 2'd0)}
                   - {1'b0, pick != PICK_TAG && writes_held != 2'd0};
    end
  end

  // tag queue: a close's tag may issue once S will be ready at egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_head <= '0;
      tq_tail <= '0;
      tq_count <= '0;
      for (int e = 0; e < TAG_QUEUE; e++) begin
        tq_ready[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < TAG_QUEUE; e++) begin
        if (now - tq_time[e] == 8'(TAG_WAIT)) begin
          tq_ready[e] <= 1'b1;
        end
      end
      if (res_new) begin
        tq_ready[tq_tail] <= 1'b0;
        tq_tail <= tq_tail + 1'b1;
      end
      if (pick == PICK_TAG) begin
        tq_head <= tq_head + 1'b1;
      end
      tq_count <= tq_count_next;
    end
  end

  // the close was chosen a cycle before the push
  always_ff @(posedge clk) begin
    if (res_new) begin
      tq_peer[tq_tail] <= i_peer;
      tq_time[tq_tail] <= now - 8'd1;
    end
  end

  // issue stage: lane operations, window ends and per-peer state
  row_flags_t  rf;
  lane_state_t ls;
  logic        rf_window_end;
  logic        rf_fits;
  logic        do_data;
  logic        do_pop;
  logic        sequence_beat;
  beat_t       b;
  beat_note_t  n;
  logic [1:0]  lane_n [4];
  logic [1:0]  last_n;
  logic        refund;
  logic        started_n;
  logic [1:0]  next_part_n;
  logic        closing_n;
  logic        closing_cb_n;
  logic        next_started_n;
  logic        emit_replaced;

  // The F1 beat takes the closing peer's row after the last one, as the
  // list's prefetch found it. The last beat's pop takes its next head from
  // that prefetch too, which is known only for a row that was staged when
  // the close began.
  assign rf = (i_pick == PICK_FIRST) ? close_flags : head_flags[flags_peer];
  assign close_start = i_valid & i_close;

  // The write to forward is matched to the issued peer a cycle ahead, and
  // the lookup takes its own copies of the peer and of the written state.
  logic                 i_from_write;
  logic [PEER_BITS-1:0] lookup_peer;
  lane_state_t          pw_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_from_write <= 1'b0;
    end else begin
      i_from_write <= i_valid & (i_peer == pick_peer);
    end
  end

  always_ff @(posedge clk) begin
    lookup_peer <= pick_peer;
  end

  always_comb begin
    if (i_from_write) begin
      ls = pw_forward;
    end else begin
      ls = '{started: started[lookup_peer], next_part: next_part[lookup_peer], lanes: lanes[lookup_peer],
             closing: closing[lookup_peer], closing_cb: closing_cb[lookup_peer], next_started: next_started[lookup_peer]};
    end
  end

  assign rf_window_end = rf.even_last | rf.odd_last | rf.close_before;
  assign rf_fits = !ls.started | (ls.next_part[1] == i_pair);
  assign sequence_beat = (i_pick == PICK_DATA && i_close) || i_pick == PICK_FIRST || i_pick == PICK_FLUSH;

  always_comb begin
    do_data = 1'b0;
    refund = 1'b0;
    if (i_valid) begin
      if (i_pick == PICK_DATA) begin
        do_data = 1'b1;
      end else if (i_pick == PICK_FIRST) begin
        do_data = i_more & i_credit & !rf_window_end & rf_fits;
        refund = i_credit & !do_data;
      end else if (i_pick == PICK_FLUSH) begin
        refund = i_credit;
      end
    end
  end

  assign do_pop = do_data || (i_valid && i_pick == PICK_FLUSH && !rf.even && !rf.odd);

  always_comb begin
    logic [1:0] q;
    logic       present;
    logic       ends;
    q = '0;
    present = 1'b0;
    ends = 1'b0;
    b = '0;
    n = '0;
    b.peer = i_peer;
    b.pair = i_pair;
    n.peer = i_peer;
    started_n = ls.started;
    next_part_n = ls.next_part;
    for (int r = 0; r < 4; r++) begin
      lane_n[r] = ls.lanes[2*r +: 2];
    end
    closing_n = ls.closing;
    closing_cb_n = ls.closing_cb;
    next_started_n = ls.next_started;
    last_n = (i_pick == PICK_DATA) ? 2'd0 : res_last;
    emit_replaced = 1'b0;

    if (i_valid) begin
      if (do_data) begin
        b.valid = 1'b1;
        for (int h = 0; h < 2; h++) begin
          q = {i_pair, 1'(h)};
          present = (h == 0) ? rf.even : rf.odd;
          ends = (h == 0) ? rf.even_last : rf.odd_last;
          if (present) begin
            b.slot[h] = 1'b1;
            b.kind[h] = KIND_DATA;
            b.data[h] = 1'b1;
            b.fresh[h] = !started_n;
            b.ends[h] = ends;
            if (!started_n && closing_n) begin
              next_started_n = 1'b1;
            end
            if (lane_n[q] == LANE_CUR) begin
              b.lane[h] = LANE_STEP;
            end else begin
              b.lane[h] = LANE_RESTART;
              b.emit[h] = lane_n[q] == LANE_CLOSING;
              b.emit_h4[h] = (lane_n[q] == LANE_CLOSING) && heavy(last_n, q);
            end
            lane_n[q] = LANE_CUR;
            started_n = 1'b1;
            next_part_n = q + 2'd1;
            if (ends) begin
              b.close = 1'b1;
              b.close_last = q;
              for (int r = 0; r < 4; r++) begin
                if (lane_n[r] == LANE_CUR) begin
                  b.close_lanes[r] = 1'b1;
                  lane_n[r] = LANE_CLOSING;
                end
              end
              last_n = q;
              // The closing window's slots in this beat carry its lanes of
              // weight 1 and 2, which leave updated, with no H^4.
              for (int e = 0; e <= h; e++) begin
                if (b.data[e]) begin
                  emit_replaced = emit_replaced | b.emit[e];
                  b.emit[e] = 1'b0;
                  b.emit_h4[e] = 1'b1;
                  lane_n[{i_pair, 1'(e)}] = LANE_CLEAN;
                end
              end
              started_n = 1'b0;
              closing_n = 1'b1;
              closing_cb_n = 1'b0;
            end
          end else if (sequence_beat && lane_n[q] == LANE_CLOSING) begin
            b.slot[h] = 1'b1;
            b.kind[h] = KIND_FLUSH;
            b.lane[h] = LANE_CLEAR;
            b.emit[h] = 1'b1;
            b.emit_h4[h] = heavy(last_n, q);
            lane_n[q] = LANE_CLEAN;
          end
        end
        // a half that the last beat leaves empty flushes its lane
        for (int h = 0; h < 2; h++) begin
          q = {i_pair, 1'(h)};
          if (sequence_beat && !b.slot[h] && lane_n[q] == LANE_CLOSING) begin
            b.slot[h] = 1'b1;
            b.kind[h] = KIND_FLUSH;
            b.lane[h] = LANE_CLEAR;
            b.emit[h] = 1'b1;
            b.emit_h4[h] = heavy(last_n, q);
            lane_n[q] = LANE_CLEAN;
          end
        end
        n.sent = 1'b1;
        n.last = b.ends;
      end else if (i_pick == PICK_FLUSH) begin
        b.valid = 1'b1;
        b.close = 1'b1;
        last_n = next_part_n - 2'd1;
        b.close_last = last_n;
        for (int r = 0; r < 4; r++) begin
          if (lane_n[r] == LANE_CUR) begin
            b.close_lanes[r] = 1'b1;
            lane_n[r] = LANE_CLOSING;
          end
        end
        started_n = 1'b0;
        closing_n = 1'b1;
        closing_cb_n = 1'b1;
        for (int h = 0; h < 2; h++) begin
          q = {i_pair, 1'(h)};
          if (lane_n[q] == LANE_CLOSING) begin
            b.slot[h] = 1'b1;
            b.kind[h] = KIND_FLUSH;
            b.lane[h] = LANE_CLEAR;
            b.emit[h] = 1'b1;
            b.emit_h4[h] = heavy(last_n, q);
            lane_n[q] = LANE_CLEAN;
          end
        end
      end else if (i_pick == PICK_FIRST) begin
        b.valid = 1'b1;
        for (int h = 0; h < 2; h++) begin
          q = {i_pair, 1'(h)};
          if (lane_n[q] == LANE_CLOSING) begin
            b.slot[h] = 1'b1;
            b.kind[h] = KIND_FLUSH;
            b.lane[h] = LANE_CLEAR;
            b.emit[h] = 1'b1;
            b.emit_h4[h] = heavy(last_n, q);
            lane_n[q] = LANE_CLEAN;
          end
        end
      end else if (i_pick == PICK_TAG) begin
        b.valid = 1'b1;
        b.slot[0] = 1'b1;
        b.kind[0] = KIND_MASK;
        b.tag = 1'b1;
        b.tag_next = next_started_n;
        closing_n = 1'b0;
        closing_cb_n = 1'b0;
        next_started_n = 1'b0;
        n.sent = 1'b1;
        n.tag = 1'b1;
      end else if (i_pick == PICK_MASK) begin
        b.valid = 1'b1;
        b.slot[0] = 1'b1;
        b.kind[0] = KIND_MASK;
        b.mask = 1'b1;
        started_n = 1'b0;
        closing_n = 1'b0;
        closing_cb_n = 1'b0;
        next_started_n = 1'b0;
        for (int r = 0; r < 4; r++) begin
          lane_n[r] = LANE_CLEAN;
        end
        n.mask = 1'b1;
      end
    end
  end

  // pops, clears and refunds leave from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_hot <= '0;
      pop_seq <= 1'b0;
      clear_valid <= 1'b0;
      credit_refund <= 1'b0;
      pw_valid <= 1'b0;
    end else begin
      pop_valid <= do_pop;
      for (int p = 0; p < PEERS; p++) begin
        pop_hot[p] <= do_pop & issued_hot[p];
      end
      pop_seq <= do_pop && i_pick == PICK_DATA && i_close && i_rows;
      clear_valid <= i_valid && i_pick == PICK_FLUSH && (rf.even || rf.odd);
      credit_refund <= refund;
      pw_valid <= i_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_peer <= i_peer;
    clear_peer <= i_peer;
    pw_peer <= i_peer;
    pw_state <= '{started: started_n, next_part: next_part_n, lanes: {lane_n[3], lane_n[2], lane_n[1], lane_n[0]},
                  closing: closing_n, closing_cb: closing_cb_n, next_started: next_started_n};
    pw_forward <= '{started: started_n, next_part: next_part_n, lanes: {lane_n[3], lane_n[2], lane_n[1], lane_n[0]},
                    closing: closing_n, closing_cb: closing_cb_n, next_started: next_started_n};
    pw_mask <= i_pick == PICK_MASK;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      closing <= '0;
      closing_cb <= '0;
      next_started <= '0;
      prime <= '0;
      for (int p = 0; p < PEERS; p++) begin
        lanes[p] <= '0;
        next_part[p] <= '0;
      end
    end else begin
      if (pw_valid) begin
        started[pw_peer] <= pw_state.started;
        next_part[pw_peer] <= pw_state.next_part;
        lanes[pw_peer] <= pw_state.lanes;
        closing[pw_peer] <= pw_state.closing;
        closing_cb[pw_peer] <= pw_state.closing_cb;
        next_started[pw_peer] <= pw_state.next_started;
      end
      if (pw_valid && pw_mask) begin
        prime[pw_peer] <= 1'b0;
      end
      if (peer_enable_valid) begin
        prime[peer_select] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b.close) begin
      res_last <= last_n;
    end
  end

  // the beat travels on to its counter read
  beat_t      beat_q [3];
  logic [2:0] beat_valid;
  logic [1:0] stage_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
      note_valid <= 1'b0;
      beat_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[2:0], i_valid};
      note_valid <= i_valid;
      beat_valid <= {beat_valid[1:0], b.valid};
    end
  end

  always_ff @(posedge clk) begin
    recent_peer[0] <= i_peer;
    for (int r = 1; r < 4; r++) begin
      recent_peer[r] <= recent_peer[r-1];
    end
    note <= n;
    beat_q[0] <= b;
    beat_q[1] <= beat_q[0];
    beat_q[2] <= beat_q[1];
    stage_read_q <= {rf.odd & do_data, rf.even & do_data};
  end

  always_comb begin
    beat = beat_q[2];
    beat.valid = beat_valid[2];
  end

  // staging read in STAGING_READ_CYCLE, and the row goes back to its pool
  localparam int READ_DELAY = STAGING_READ_CYCLE - 2;

  logic                valid_line [READ_DELAY];
  logic [1:0]          read_line [READ_DELAY];
  logic [ROW_BITS-1:0] row_line [READ_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < READ_DELAY; s++) begin
        valid_line[s] <= 1'b0;
      end
    end else begin
      valid_line[0] <= pop_valid;
      for (int s = 1; s < READ_DELAY; s++) begin
        valid_line[s] <= valid_line[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_line[0] <= stage_read_q;
    row_line[0] <= pop_row;
    for (int s = 1; s < READ_DELAY; s++) begin
      read_line[s] <= read_line[s-1];
      row_line[s] <= row_line[s-1];
    end
  end

  assign stage_read_enable = valid_line[READ_DELAY-1] ? read_line[READ_DELAY-1] : 2'b00;
  assign stage_read_row = row_line[READ_DELAY-1];
  assign free_valid = valid_line[READ_DELAY-1];
  assign free_row = row_line[READ_DELAY-1];

  // idle: disabled, nothing staged or owed, and then two epoch ticks, which
  // is longer than any beat needs to leave egress
  logic [5:0] epoch;
  logic [1:0] idle_state [PEERS];

  // the epoch's last cycle is decoded a cycle ahead, one copy for each 16 peers
  logic [3:0] epoch_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      epoch_end <= '0;
      for (int p = 0; p < PEERS; p++) begin
        idle_state[p] <= 2'd3;
      end
    end else begin
      epoch <= epoch + 6'd1;
      epoch_end <= {4{epoch == 6'd62}};
      for (int p = 0; p < PEERS; p++) begin
        if (!(peer_settled[p] && !rows_one[p] && !closing[p] && !prime[p])
            || (peer_enable_valid && peer_select == PEER_BITS'(p))) begin
          idle_state[p] <= 2'd0;
        end else if (idle_state[p] == 2'd0) begin
          idle_state[p] <= 2'd1;
        end else if (epoch_end[p / 16] && idle_state[p] != 2'd3) begin
          idle_state[p] <= idle_state[p] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_waited <= '0;
      for (int p = 0; p < PEERS; p++) begin
        quiet_epochs[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        if (!peer_quiet[p]) begin
          quiet_epochs[p] <= '0;
        end else if (epoch_end[p / 16] && quiet_epochs[p] != 3'(CLOSE_WAIT_EPOCHS)) begin
          quiet_epochs[p] <= quiet_epochs[p] + 3'd1;
        end
        close_waited[p] <= peer_settled[p] | (peer_quiet[p] & quiet_epochs[p] == 3'(CLOSE_WAIT_EPOCHS));
      end
    end
  end

  // Close watch. A close is due when its peer's head row ends the window
  // and the close needs nothing more of its own peer. One due close is
  // watched at a time, and the watch moves on in turn to the next due peer
  // above when that close starts or is no longer due. A close watched for
  // WATCH_CYCLES is held: no other peer is eligible to close and the round
  // robin starts at it, so it starts in the first cycle of its pair in
  // which a close may start.
  localparam int WATCH_CYCLES = 64;

  logic [PEERS-1:0]     close_due;
  logic                 watch_valid;
  logic [PEER_BITS-1:0] watch_peer;
  logic [6:0]           watch_age;
  logic                 watch_done;
  logic                 watch_move;
  logic                 watch_moved;
  logic [PEERS-1:0]     watch_next;
  logic                 next_valid;
  logic [PEER_BITS-1:0] next_peer;

  // the due flags are registered, since the row counts arrive late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_due <= '0;
    end else begin
      for (int p = 0; p < PEERS; p++) begin
        logic       ends;
        row_flags_t hf;
        hf = head_flags[p];
        ends = hf.even_last | hf.odd_last;
        close_due[p] <= rows_one[p] & !prime[p] & !closing[p]
                      & (hf.close_before | (ends & (rows_two[p] | close_waited[p])));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      watch_hot[p] = watch_valid & watch_from[p] & ((p == 0) || !watch_from[p == 0 ? 0 : p - 1]);
    end
  end

  assign watch_done = i_valid & i_close & (i_peer == watch_peer);
  assign watch_move = !watch_valid | watch_done | !close_due[watch_peer];
  assign watch_next = close_due & ~watch_hot;

  // a hold in the next cycle, and that cycle serves the held close's pair
  assign hold_side_next = !watch_move & (hold_valid | (watch_age == 7'(WATCH_CYCLES - 1))) & CALENDAR_SERVES[cal_next]
                        & (head_flags[watch_peer].close_before | (next_part[watch_peer][1] == pair_next));

  // The next peer to watch is found a cycle ahead, so a move waits a cycle
  // after the one before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= |watch_next;
    end
  end

  always_ff @(posedge clk) begin
    next_peer <= (|(watch_next & watch_from)) ? first_set64(watch_next & watch_from) : first_set64(watch_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid <= 1'b0;
      watch_moved <= 1'b0;
      watch_peer <= '0;
      watch_from <= '1;
      watch_age <= '0;
      hold_valid <= 1'b0;
      hold_pair <= 1'b0;
      hold_paired <= 1'b0;
    end else if (watch_move) begin
      watch_age <= '0;
      hold_valid <= 1'b0;
      watch_moved <= !watch_moved;
      if (!watch_moved) begin
        watch_valid <= next_valid;
        if (next_valid) begin
          watch_peer <= next_peer;
          for (int p = 0; p < PEERS; p++) begin
            watch_from[p] <= p >= int'(next_peer);
          end
        end
      end
    end else begin
      watch_moved <= 1'b0;
      hold_pair <= next_part[watch_peer][1];
      hold_paired <= !head_flags[watch_peer].close_before;
      if (watch_age != 7'(WATCH_CYCLES)) begin
        watch_age <= watch_age + 7'd1;
      end
      hold_valid <= hold_valid | (watch_age == 7'(WATCH_CYCLES - 1));
    end
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_idle
    assign peer_idle[p] = idle_state[p] == 2'd3;
  end

  epoch_end_copied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    epoch_end == {4{epoch == '1}});

  // Checks. A ready tag with a credit gives way for at most TAG_HOLD cycles,
  // and then waits only for the tag gap and for cycles that a close has
  // reserved.
  logic [2:0] since_close;
  logic [2:0] reserved_age;

  always_ff @(posedge clk) begin
    if (pick_close) begin
      reserved_age <= '0;
    end else if (res_first) begin
      reserved_age <= reserved_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_close <= '1;
      tag_stall <= '0;
    end else begin
      since_close <= pick_close ? 3'd1 : (since_close == '1 ? since_close : since_close + 3'd1);
      if (tq_count != '0 && tq_ready[tq_head] && credit_available && pick != PICK_TAG) begin
        tag_stall <= tag_stall + 5'd1;
      end else begin
        tag_stall <= '0;
      end
    end
  end

  // A held close starts within HOLD_LIMIT cycles with a credit, and a due
  // close within CLOSE_LIMIT: a watch and hold of every peer. HOLD_DELAY is
  // the longest that closes before the hold and on the other pair can keep
  // a cycle of the held pair from starting a close, from the calendar, and a
  // hold can lose such a cycle HOLD_PREEMPTS times to holes, mask beats and,
  // at 4 and 5 units, tags. Tags take none of them at 6 and 7 units.
  localparam int HOLD_PREEMPTS = 4;
  localparam int HOLD_DELAY = UNITS == 7 ? 8 : UNITS == 6 ? 12 : UNITS == 5 ? 4 : 7;
  localparam int HOLD_LIMIT = (HOLD_PREEMPTS + 1) * HOLD_DELAY + 2;
  localparam int CLOSE_LIMIT = PEERS * (WATCH_CYCLES + HOLD_LIMIT + 2);

  logic [7:0]  hold_age;
  logic [13:0] close_wait [PEERS];

  always_ff @(posedge clk) begin
    if (!rst_n || !hold_valid || watch_move) begin
      hold_age <= '0;
    end else if (credit_available && hold_age != '1) begin
      hold_age <= hold_age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PEERS; p++) begin
      if (!rst_n || !close_due[p] || (i_valid && i_close && i_peer == PEER_BITS'(p))) begin
        close_wait[p] <= '0;
      end else if (credit_available && close_wait[p] != '1) begin
        close_wait[p] <= close_wait[p] + 14'd1;
      end
    end
  end

  // Each pair's ring, seen from unit 0: a position holds a slot for
  // SLOT_INTERVAL passes, and a new slot needs a free one.
  logic [$clog2(SLOT_INTERVAL+1)-1:0] ring_use [2][RING_STAGES];
  logic ring_free;

  assign ring_free = ring_use[i_pair][0] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < RING_STAGES; s++) begin
          ring_use[r][s] <= '0;
        end
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < RING_STAGES - 1; s++) begin
          ring_use[r][s] <= ring_use[r][s+1];
        end
        if (i_valid && (|b.slot) && i_pair == 1'(r)) begin
          ring_use[r][RING_STAGES-1] <= ($clog2(SLOT_INTERVAL+1))'(SLOT_INTERVAL - 1);
        end else if (ring_use[r][0] != '0) begin
          ring_use[r][RING_STAGES-1] <= ring_use[r][0] - 1'b1;
        end else begin
          ring_use[r][RING_STAGES-1] <= '0;
        end
      end
    end
  end

  // the beat reaches its counter read three registers after the issue one
  latency_plan: assert property (@(posedge clk) COUNTER_READ_CYCLE == 4 && STAGING_READ_CYCLE > 3);

  one_pair_per_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    i_valid && i_pick != PICK_NONE |-> i_pair == b.pair);
  data_fits_pair: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    do_data |-> rf_fits && !rf.close_before);
  emit_only_in_close: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b.valid && (|b.emit) |-> sequence_beat);
  close_emptied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    i_valid && i_pick == PICK_FIRST |-> lane_n[0] != LANE_CLOSING && lane_n[1] != LANE_CLOSING
                                     && lane_n[2] != LANE_CLOSING && lane_n[3] != LANE_CLOSING);
  last_beat_emptied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    do_data && (|b.ends) |-> lane_n[{i_pair, 1'b0}] != LANE_CLOSING && lane_n[{i_pair, 1'b1}] != LANE_CLOSING);
  one_emission_per_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    !emit_replaced);
  close_only_when_chosen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b.valid && b.close |-> i_close);
  one_end_per_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    b.valid |-> !(b.ends[0] && b.ends[1]));
  lookup_matched: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    i_valid |-> i_from_write == (pw_valid && pw_peer == i_peer) && lookup_peer === i_peer && pw_forward === pw_state);
  issued_peer_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    issued_hot == (i_valid ? PEERS'(1) << i_peer : '0));
  close_ok_copied: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    close_ok_hot == {PEERS{close_ok}});
  close_ok_right: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    close_ok |-> close_gap == '0 && !res_first
                 && tq_count < ($clog2(TAG_QUEUE)+1)'(TAG_QUEUE) && s_pending < ($clog2(S_QUEUE)+1)'(S_QUEUE));
  close_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    pick_close |-> since_close >= 3'(CLOSE_GAP));
  tag_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    tq_count <= ($clog2(TAG_QUEUE)+1)'(TAG_QUEUE));
  tag_wait_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    tag_stall < 5'(TAG_HOLD + CLOSE_SPAN + TAG_GAP + SLOT_INTERVAL + 1));
  reserved_cycles_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    res_first |-> reserved_age < 3'(CLOSE_SPAN));
  watch_peer_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    watch_hot == (watch_valid ? PEERS'(1) << watch_peer : '0));
  hold_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    hold_age < 8'(HOLD_LIMIT));
  for (genvar p = 0; p < PEERS; p++) begin : g_close_wait
    close_wait_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
      close_wait[p] < 14'(CLOSE_LIMIT));
  end
  held_cycle_barred: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    OTHER_PAIR_OPEN && hold_valid && !watch_move && serves && (pair == hold_pair || !hold_paired) && close_ok |-> tag_barred);
  close_first_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    close_first |-> close_ok && close_ok_hot == {PEERS{1'b1}});
  new_meets_returning: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    i_valid && (|b.slot) |-> ring_free);

endmodule
