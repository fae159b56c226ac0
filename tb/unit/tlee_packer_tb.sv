`timescale 1ns / 1ps

module tlee_packer_tb;
  import tlee_pkg::*;

  // close start bound by size (Specification, section Close sequence)
  localparam int HOLD_LIMIT = UNITS == 7 ? 42 : UNITS == 6 ? 62 : UNITS == 5 ? 22 : 37;
  localparam int WATCH_CYCLES = 64;

  localparam int HELD_PEER = 0;
  localparam int FIRST_CLOSER = 1;
  localparam int LAST_CLOSER = 24;
  localparam int FIRST_SINGLE = 25;
  localparam int DEPTH = 8;
  localparam int TAG_OUT_DELAY = EGRESS_LATENCY - 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [PEERS-1:0]     rows_one = '0;
  logic [PEERS-1:0]     rows_two = '0;
  row_flags_t           head_flags [PEERS];
  row_flags_t           close_flags = '0;
  logic [PEERS-1:0]     peer_quiet = '0;
  logic [PEERS-1:0]     peer_settled = '0;
  logic                 tag_out = 1'b0;
  logic                 pop_valid;
  logic [PEER_BITS-1:0] pop_peer;
  logic [PEERS-1:0]     pop_hot;
  logic                 pop_seq;
  logic                 close_start;
  logic [PEER_BITS-1:0] close_peer;
  logic [ROW_BITS-1:0]  pop_row = '0;
  logic                 clear_valid;
  logic [PEER_BITS-1:0] clear_peer;
  logic [1:0]           stage_read_enable;
  logic [ROW_BITS-1:0]  stage_read_row;
  logic                 free_valid;
  logic [ROW_BITS-1:0]  free_row;
  logic                 credit_available = 1'b0;
  logic                 credit_take;
  logic                 credit_refund;
  logic                 hole_req = 1'b0;
  logic                 hole_done;
  logic                 peer_enable_valid = 1'b0;
  logic [PEER_BITS-1:0] peer_select = '0;
  logic [PEERS-1:0]     peer_idle;
  beat_t                beat;
  logic                 note_valid;
  beat_note_t           note;

  tlee_packer dut (.*);

  // staging rows, one list a peer
  row_flags_t          list [PEERS][DEPTH];
  logic [ROW_BITS-1:0] list_row [PEERS][DEPTH];
  int                  list_head [PEERS];
  int                  list_count [PEERS];
  logic [ROW_BITS-1:0] row_next = '0;
  logic [PEERS-1:0]    odd_next = '0;

  initial begin
    for (int p = 0; p < PEERS; p++) begin
      head_flags[p] = '0;
      list_head[p] = 0;
      list_count[p] = 0;
    end
  end

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("[cycle %0d] ERROR %s", cycle, text);
  endfunction

  function automatic row_flags_t row_of(input logic even, input logic odd, input logic ends);
    row_flags_t flags;
    flags = '0;
    flags.even = even;
    flags.odd = odd;
    flags.even_last = even & !odd & ends;
    flags.odd_last = odd & ends;
    return flags;
  endfunction

  function automatic void publish(input int peer, input row_flags_t flags);
    if (list_count[peer] == DEPTH) begin
      fail($sformatf("peer %0d: list full", peer));
      return;
    end
    list[peer][(list_head[peer] + list_count[peer]) % DEPTH] = flags;
    list_row[peer][(list_head[peer] + list_count[peer]) % DEPTH] = row_next;
    list_count[peer]++;
    row_next++;
  endfunction

  // a window of one slot, at the peer's next position
  function automatic void publish_single_slot(input int peer);
    publish(peer, row_of(!odd_next[peer], odd_next[peer], 1'b1));
    odd_next[peer] = !odd_next[peer];
  endfunction

  function automatic void refresh_lists();
    for (int p = 0; p < PEERS; p++) begin
      rows_one[p] = list_count[p] >= 1;
      rows_two[p] = list_count[p] >= 2;
      head_flags[p] = list_count[p] >= 1 ? list[p][list_head[p]] : '0;
    end
  endfunction

  // calendar, as the packer keeps it from the core reset
  logic [CALENDAR_BITS-1:0] cal = '0;

  function automatic logic [CALENDAR_BITS-1:0] cal_after(input int cycles);
    return CALENDAR_BITS'((int'(cal) + cycles) % CALENDAR_PERIOD);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      cal <= '0;
    else
      cal <= cal_after(1);
  end

  // The plan of the hold in calendar cycles, from the credits' return in
  // cycle RESUME_AT. Each close of the other pair raises the tag queue to
  // TAG_QUEUE - 2 two cycles after its choice. A single row staged for the
  // other pair's next cycle lets that urgent tag give way once, so that it
  // takes the held pair's next cycle in which a close may start, and the F1
  // beats take the held pair's other cycles. At 7 units the plan repeats
  // every period. At 6 units its close at cycle 34 covers the held pair's
  // cycles 35 and 0 in the first period only, so the plan lasts two periods
  // and the held close waits until cycle 0 of the third.
  localparam int RESUME_AT = UNITS == 6 ? 3 : 0;
  localparam int PLAN_PERIODS = UNITS == 6 ? 2 : 4;

  function automatic bit planned_close(input int offset);
    int at;
    int period;
    int step;
    at = offset + RESUME_AT;
    period = at / CALENDAR_PERIOD;
    step = at % CALENDAR_PERIOD;
    if (UNITS == 7)
      return period < PLAN_PERIODS && step inside {1, 5, 9, 14, 18, 22, 26};
    if (UNITS == 6)
      return period == 0 ? step inside {5, 11, 15, 21, 28, 34} : period == 1 && step inside {2, 8, 12, 18, 25, 31};
    return 1'b0;
  endfunction

  function automatic bit planned_single(input int offset);
    int at;
    int period;
    int step;
    at = offset + RESUME_AT;
    period = at / CALENDAR_PERIOD;
    step = at % CALENDAR_PERIOD;
    if (UNITS == 7)
      return period < PLAN_PERIODS && step inside {3, 7, 11, 16, 20, 24};
    if (UNITS == 6)
      return period == 0 ? step inside {8, 18, 25, 31} : period == 1 && step inside {5, 15, 21, 28, 34};
    return 1'b0;
  endfunction

  function automatic int first_planned_close();
    for (int offset = 0; offset < CALENDAR_PERIOD; offset++)
      if (planned_close(offset))
        return offset;
    return 0;
  endfunction

  // what the bench has seen of closes and tags
  int tags_queued = 0;
  bit closing [PEERS];
  int free_from [PEERS];
  int last_issue [PEERS];
  int last_close_pick = -100;
  logic [TAG_OUT_DELAY-1:0] tag_line = '0;

  initial begin
    for (int p = 0; p < PEERS; p++) begin
      closing[p] = 1'b0;
      free_from[p] = 0;
      last_issue[p] = -100;
    end
  end

  function automatic int free_closer();
    for (int p = FIRST_CLOSER; p <= LAST_CLOSER; p++)
      if (!closing[p] && free_from[p] <= cycle && last_issue[p] < cycle - 6 && list_count[p] <= 1)
        return p;
    return -1;
  endfunction

  // a closer has its window's row and one behind it, so that it may close
  function automatic void publish_closer(input int peer);
    if (list_count[peer] == 0)
      publish_single_slot(peer);
    publish_single_slot(peer);
  endfunction

  localparam int HISTORY = 4096;

  typedef enum logic [1:0] {ISSUED_NONE, ISSUED_TAG, ISSUED_F1, ISSUED_OTHER} issued_t;

  issued_t issued [HISTORY];
  bit      held_side [HISTORY];

  // The deferral plan makes one tag and keeps the credits off until the tag
  // is urgent. Only peers whose next beat goes to the fed pair then have
  // rows, so the starved pair has no candidate in any of its cycles. Credits
  // are given only in cycles of the fed pair that the starved pair follows
  // at once, DEFER_OFFERS of them. The tag must give way in the first and
  // issue in the second (Specification, section Issue calendar, item 2).
  // At 4 units no two serving cycles in a row serve different pairs, so no
  // tag can give way there.
  localparam int CLOSER = 0;
  localparam int DEFER_OFFERS = 4;
  localparam int TAG_WAIT_LIMIT = TAG_HOLD + CLOSE_SPAN + TAG_GAP + SLOT_INTERVAL + 1;

  function automatic int first_fed_pair();
    for (int at = 0; at < CALENDAR_PERIOD; at++) begin
      int next;
      next = (at + 1) % CALENDAR_PERIOD;
      if (CALENDAR_SERVES[at] && CALENDAR_SERVES[next] && CALENDAR_PAIRS[at] != CALENDAR_PAIRS[next])
        return int'(CALENDAR_PAIRS[at]);
    end
    return -1;
  endfunction

  localparam int FED_PAIR = first_fed_pair();
  localparam int STARVED_PAIR = 1 - FED_PAIR;

  function automatic bit offer_at(input logic [CALENDAR_BITS-1:0] at);
    logic [CALENDAR_BITS-1:0] next;
    next = (int'(at) == CALENDAR_PERIOD - 1) ? '0 : at + 1'b1;
    return CALENDAR_SERVES[at] && int'(CALENDAR_PAIRS[at]) == FED_PAIR
        && CALENDAR_SERVES[next] && int'(CALENDAR_PAIRS[next]) == STARVED_PAIR;
  endfunction

  bit served [HISTORY];
  bit served_pair [HISTORY];
  bit credit_given [HISTORY];
  bit issued_pair [HISTORY];
  int issued_peer [HISTORY];
  int last_pair [PEERS];
  int close_pick = -1;
  int closes_started = 0;
  int fed_peers = 0;
  int tag_ready = 0;
  int tag_urgent_from = 0;
  int offer_from = 0;
  int offers_left = DEFER_OFFERS;
  bit spread = 1'b0;

  initial begin
    for (int p = 0; p < PEERS; p++)
      last_pair[p] = -1;
  end

  // The tags plan queues four tags with the credits off and gives credits
  // from cycle TAGS_AT of the calendar on. Three tags issue back to back, a
  // close staged for the fourth cycle takes it and its F1 the fifth, and in
  // the sixth only the fourth tag can issue. Its read of mask_mem meets the
  // write that egress still holds from the three tags but no new write, so
  // it must issue (Specification, section Close sequence). Back-to-back tags
  // are kept to 7 units, and the plan fails at other sizes.
  localparam int TAG_CLOSERS = 4;
  localparam int LATE_CLOSER = TAG_CLOSERS + 1;
  localparam int TAGS_AT = 4;

  // The turns plan queues six tags in the same way. Three issue back to
  // back, a data beat of a peer staged in the third tag's cycle takes the
  // fourth cycle, and in the fifth only the fourth tag can issue. Its read
  // meets a held write and a new one, which the two-entry buffer takes
  // (Design review, DR-46). The next two tags then fill the buffer, and the
  // sixth must wait while new writes meet it.
  localparam int TURN_CLOSERS = 6;
  localparam int TURN_PEER = TURN_CLOSERS + 1;

  bit beat_close [HISTORY];
  bit beat_write [HISTORY];
  int tags_from = -1;
  bit closers_staged = 1'b0;

  typedef enum int {OPEN_HELD, FILL, DUE, STALL, PATTERN, DRAIN, SPREAD, DEFER_CLOSE, OFFER, DEFER_DRAIN,
                    TAGS_CLOSE, TAGS_WAIT, TAGS_RUN, DONE} phase_t;

  phase_t phase = OPEN_HELD;
  int     phase_cycle = 0;
  int     filler = FIRST_CLOSER;
  bit     filler_pending = 1'b0;
  int     last_credit = -100;
  int     held_due = 0;
  int     resume = 0;
  int     single = FIRST_SINGLE;
  bit     held_opened = 1'b0;
  int     held_pick = -1;
  int     credit_cycles = 0;
  int     other_closes = 0;
  int     closes_off_plan = 0;
  int     closes_planned = 0;

  // +plan=hold runs the traffic of finding DR-43, +plan=deferral that of
  // an urgent tag's one deferral, +plan=tags a tag read through a held
  // mask write and +plan=turns the tags of finding DR-46
  string plan = "hold";
  bit    deferral_plan = 1'b0;
  bit    tags_plan = 1'b0;
  bit    turns_plan = 1'b0;
  int    closers = TAG_CLOSERS;

  initial begin
    void'($value$plusargs("plan=%s", plan));
    deferral_plan = plan == "deferral";
    tags_plan = plan == "tags";
    turns_plan = plan == "turns";
    if (deferral_plan)
      phase = SPREAD;
    if (tags_plan || turns_plan)
      phase = TAGS_CLOSE;
    if (turns_plan)
      closers = TURN_CLOSERS;
    if (plan != "hold" && plan != "deferral" && plan != "tags" && plan != "turns") begin
      $display("BENCH FAIL");
      $fatal(1, "unknown plan %s", plan);
    end
  end

  // Everything is seen and driven at the falling edge, where the packer's
  // outputs of the cycle are stable and its inputs hold until the next
  // rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      // pops and clears
      pop_row = list_row[pop_peer][list_head[pop_peer]];
      if (pop_valid) begin
        if (list_count[pop_peer] == 0) begin
          fail($sformatf("peer %0d popped with no row", pop_peer));
        end else begin
          list_head[pop_peer] = (list_head[pop_peer] + 1) % DEPTH;
          list_count[pop_peer]--;
        end
      end
      if (clear_valid && list_count[clear_peer] != 0)
        list[clear_peer][list_head[clear_peer]].close_before = 1'b0;

      // closes, from the issue register a cycle after the choice
      if (close_start) begin
        close_flags = list_count[close_peer] >= 2 ? list[close_peer][(list_head[close_peer] + 1) % DEPTH] : '0;
        tags_queued++;
        closing[close_peer] = 1'b1;
        last_close_pick = cycle - 1;
        if (deferral_plan) begin
          closes_started++;
          if (int'(close_peer) == CLOSER && close_pick < 0)
            close_pick = cycle - 1;
        end else if (tags_plan || turns_plan) begin
          closes_started++;
        end else if (int'(close_peer) == HELD_PEER) begin
          held_pick = cycle - 1;
        end else if (phase == FILL) begin
          filler_pending = 1'b0;
        end else if (held_pick < 0 && (phase == PATTERN || phase == DRAIN)) begin
          other_closes++;
          if (!planned_close(cycle - 1 - resume))
            closes_off_plan++;
        end
      end

      // tags and beats, from the note two cycles after the choice
      if (note_valid) begin
        last_issue[note.peer] = cycle - 2;
        if (note.tag) begin
          tags_queued--;
          closing[note.peer] = 1'b0;
          free_from[note.peer] = cycle + 4;
        end
      end
      tag_out = tag_line[TAG_OUT_DELAY-1];
      tag_line = {tag_line[TAG_OUT_DELAY-2:0], note_valid && note.tag};

      // what each cycle issued, from the beat four cycles after the choice
      if (cycle >= 4 && cycle - 4 < HISTORY) begin
        held_side[cycle - 4] = CALENDAR_SERVES[cal_after(CALENDAR_PERIOD - 4)] && !CALENDAR_PAIRS[cal_after(CALENDAR_PERIOD - 4)];
        if (!beat.valid)
          issued[cycle - 4] = ISSUED_NONE;
        else if (beat.tag)
          issued[cycle - 4] = ISSUED_TAG;
        else if (!beat.close && beat.data == 2'b00 && !beat.mask)
          issued[cycle - 4] = ISSUED_F1;
        else
          issued[cycle - 4] = ISSUED_OTHER;
        issued_pair[cycle - 4] = beat.pair;
        issued_peer[cycle - 4] = beat.peer;
        beat_close[cycle - 4] = beat.valid && beat.close;
        beat_write[cycle - 4] = beat.valid && (beat.tag || beat.mask);
        if (beat.valid && !beat.tag && !beat.mask && beat.data != 2'b00)
          last_pair[beat.peer] = beat.pair;
      end
    end

    case (phase)
      // the held peer opens its window with a beat on pair {2,3}, so that
      // its next beat, the window's last, goes to pair {0,1}
      OPEN_HELD: begin
        credit_available = 1'b1;
        if (cycle == 8) begin
          rst_n = 1'b1;
        end else if (rst_n && !held_opened && CALENDAR_PAIRS[cal_after(1)] && CALENDAR_SERVES[cal_after(1)]) begin
          publish(HELD_PEER, row_of(1'b1, 1'b1, 1'b0));
          held_opened = 1'b1;
          phase_cycle = cycle;
        end
        if (held_opened && beat.valid && int'(beat.peer) == HELD_PEER) begin
          if (beat.pair != 1'b1 || beat.slot != 2'b11)
            fail("the held peer's first beat did not fill pair {2,3}");
          phase = FILL;
          credit_available = 1'b0;
        end
      end

      // Fill the tag queue to TAG_QUEUE - 2 with one close at a time. A
      // credit is given only where a close may start and its candidate is
      // eligible, so that no tag issues for want of a data beat.
      FILL: begin
        credit_available = 1'b0;
        if (!filler_pending && tags_queued < TAG_QUEUE - 2 && cycle >= last_credit + 3) begin
          publish_closer(filler);
          filler++;
          filler_pending = 1'b1;
          phase_cycle = cycle;
        end else if (filler_pending && cycle > phase_cycle && cycle >= last_credit + 3 && CALENDAR_SERVES[cal]
                     && cycle >= last_close_pick + CLOSE_GAP) begin
          credit_available = 1'b1;
          last_credit = cycle;
        end else if (!filler_pending && tags_queued >= TAG_QUEUE - 2 && cycle >= last_credit + 3) begin
          phase = DUE;
        end
        if (filler > LAST_CLOSER)
          fail("no closer left to fill the tag queue");
      end

      // The held peer's last row, and the next window's row behind it, make
      // its close due with no credit at hand. No other close is due, so it
      // is watched, and it is held once watched for WATCH_CYCLES.
      DUE: begin
        credit_available = 1'b0;
        publish(HELD_PEER, row_of(1'b1, 1'b1, 1'b1));
        publish(HELD_PEER, row_of(1'b1, 1'b1, 1'b1));
        held_due = cycle;
        resume = cycle + WATCH_CYCLES + 8;
        while ((resume - cycle + int'(cal)) % CALENDAR_PERIOD != RESUME_AT)
          resume++;
        phase = STALL;
      end

      // The first close of the other pair is staged in the stall, so that
      // the other pair has a candidate before the credits return.
      STALL: begin
        credit_available = 1'b0;
        if (cycle == resume - 6) begin
          if (free_closer() < 0)
            fail("no free closer");
          else
            publish_closer(free_closer());
        end
        if (cycle == resume - 1) begin
          phase = PATTERN;
          if (tags_queued != TAG_QUEUE - 2)
            fail($sformatf("%0d tags queued when the credits return, not %0d", tags_queued, TAG_QUEUE - 2));
          if (held_pick >= 0)
            fail("the held close started in the stall");
          $display("[cycle %0d] held close due since cycle %0d, credits return at cycle %0d with %0d tags queued",
                   cycle, held_due, resume, tags_queued);
        end
      end

      // closes and single rows, staged a cycle ahead
      PATTERN: begin
        credit_available = cycle >= resume;
        if (cycle >= resume + PLAN_PERIODS * CALENDAR_PERIOD) begin
          phase = DRAIN;
        end else begin
          if (planned_close(cycle + 1 - resume) && cycle + 1 - resume != first_planned_close()) begin
            if (free_closer() < 0)
              fail("no free closer");
            else
              publish_closer(free_closer());
          end
          if (planned_single(cycle + 1 - resume)) begin
            if (single >= PEERS)
              fail("no peer left for a single row");
            else
              publish(single, row_of(1'b1, 1'b1, 1'b0));
            single++;
          end
        end
      end

      DRAIN: begin
        credit_available = 1'b1;
        if (held_pick >= 0 || cycle >= resume + (PLAN_PERIODS + 4) * CALENDAR_PERIOD)
          phase = DONE;
      end

      // each peer but the closer sends one row, so that its next beat goes
      // to a known pair
      SPREAD: begin
        credit_available = 1'b1;
        if (FED_PAIR < 0) begin
          phase = DONE;
        end else if (cycle == 8) begin
          rst_n = 1'b1;
        end else if (rst_n && !spread) begin
          for (int p = CLOSER + 1; p < PEERS; p++)
            publish(p, row_of(1'b1, 1'b1, 1'b0));
          spread = 1'b1;
          phase_cycle = cycle;
        end else if (spread && cycle >= phase_cycle + 3 * PEERS) begin
          for (int p = CLOSER + 1; p < PEERS; p++)
            if (list_count[p] != 0 || last_pair[p] < 0)
              fail($sformatf("peer %0d: its row did not issue", p));
          publish(CLOSER, row_of(1'b1, 1'b1, 1'b1));
          publish(CLOSER, row_of(1'b1, 1'b1, 1'b0));
          phase = DEFER_CLOSE;
        end
      end

      // The close's F1 carries the next window's first row with a credit.
      // Rows of the fed pair are staged once the credits are off.
      DEFER_CLOSE: begin
        credit_available = close_pick < 0 || cycle <= close_pick + 6;
        if (close_pick >= 0 && cycle == close_pick + 8) begin
          for (int p = CLOSER + 1; p < PEERS; p++) begin
            if (last_pair[p] == STARVED_PAIR) begin
              publish(p, row_of(1'b1, 1'b1, 1'b0));
              fed_peers++;
            end
          end
          if (fed_peers <= DEFER_OFFERS)
            fail($sformatf("only %0d peers have their next beat on the fed pair", fed_peers));
          tag_ready = close_pick + TAG_WAIT + 1;
          tag_urgent_from = tag_ready + TAG_HOLD;
          offer_from = tag_urgent_from + 4;
          phase = OFFER;
        end
        if (close_pick < 0 && cycle > 4 * PEERS + 200) begin
          fail("the close did not start");
          phase = DONE;
        end
      end

      OFFER: begin
        credit_available = cycle >= offer_from && offer_at(cal);
        if (credit_available)
          offers_left--;
        if (offers_left == 0) begin
          phase = DEFER_DRAIN;
          phase_cycle = cycle;
        end
      end

      DEFER_DRAIN: begin
        credit_available = cycle > phase_cycle;
        if (cycle >= phase_cycle + 3 * CALENDAR_PERIOD)
          phase = DONE;
      end

      // Each closer stages its window's last row and a row of the next
      // window, which its F1 carries, so that no row is left behind. The
      // credits stop three cycles after the last close, once its F1 has
      // issued, because the first of six tags is ready a cycle later.
      TAGS_CLOSE: begin
        credit_available = 1'b1;
        if (UNITS != 7) begin
          fail($sformatf("no plan for %0d round units", UNITS));
          phase = DONE;
        end else if (cycle == 8) begin
          rst_n = 1'b1;
        end else if (rst_n && !closers_staged) begin
          for (int p = 1; p <= closers; p++) begin
            publish(p, row_of(1'b1, 1'b1, 1'b1));
            publish(p, row_of(1'b1, 1'b1, 1'b0));
          end
          closers_staged = 1'b1;
        end else if (closes_started == closers && cycle >= last_close_pick + 3) begin
          for (int p = 1; p <= closers; p++)
            if (list_count[p] != 0)
              fail($sformatf("peer %0d: its F1 left a row behind", p));
          credit_available = 1'b0;
          phase = TAGS_WAIT;
        end else if (rst_n && cycle > 200) begin
          fail($sformatf("%0d of %0d closes started", closes_started, closers));
          phase = DONE;
        end
      end

      TAGS_WAIT: begin
        credit_available = cycle > last_close_pick + TAG_WAIT && int'(cal) == TAGS_AT;
        if (credit_available) begin
          tags_from = cycle;
          phase = TAGS_RUN;
        end
      end

      // the late close, or the turns plan's data row, is staged in the third
      // tag's cycle, so that it takes no cycle from the tags
      TAGS_RUN: begin
        credit_available = 1'b1;
        if (cycle == tags_from + 2 && tags_plan) begin
          publish(LATE_CLOSER, row_of(1'b1, 1'b1, 1'b1));
          publish(LATE_CLOSER, row_of(1'b1, 1'b1, 1'b0));
        end
        if (cycle == tags_from + 2 && turns_plan)
          publish(TURN_PEER, row_of(1'b1, 1'b1, 1'b0));
        if (cycle >= tags_from + TAG_WAIT + 12 && tags_queued == 0)
          phase = DONE;
        if (cycle >= tags_from + 4 * TAG_WAIT) begin
          fail($sformatf("%0d tags still queued", tags_queued));
          phase = DONE;
        end
      end

      DONE: begin
      end
    endcase

    if (rst_n && cycle < HISTORY) begin
      served[cycle] = CALENDAR_SERVES[cal];
      served_pair[cycle] = CALENDAR_PAIRS[cal];
      credit_given[cycle] = credit_available;
    end

    if (rst_n && held_pick < 0 && cycle >= resume && (phase == PATTERN || phase == DRAIN)) begin
      credit_cycles += credit_available;
      closes_planned += planned_close(cycle - resume);
    end

    refresh_lists();
  end

  initial begin
    int held_cycles;
    int lost [4];
    wait (phase == DONE && !deferral_plan && !tags_plan && !turns_plan);
    repeat (6) @(negedge clk);
    held_cycles = 0;
    lost = '{0, 0, 0, 0};
    for (int q = resume; q < (held_pick >= 0 ? held_pick : cycle - 6) && q < HISTORY; q++) begin
      if (held_side[q]) begin
        held_cycles++;
        lost[issued[q]]++;
      end
    end
    $display("closes of the other pair during the hold: %0d of %0d planned, %0d off the plan",
             other_closes - closes_off_plan, closes_planned, closes_off_plan);
    if (closes_off_plan != 0 || other_closes - closes_off_plan != closes_planned)
      fail("the other pair's closes left the plan, so the hold was not tested as planned");
    $display("held pair cycles before the held close: %0d (tags %0d, F1 beats %0d, empty %0d, other %0d)",
             held_cycles, lost[ISSUED_TAG], lost[ISSUED_F1], lost[ISSUED_NONE], lost[ISSUED_OTHER]);
    if (held_pick < 0) begin
      fail($sformatf("the held close had not started after %0d cycles with a credit (HOLD_LIMIT %0d)", credit_cycles, HOLD_LIMIT));
    end else begin
      $display("held close started at cycle %0d, %0d cycles with a credit after the credits returned (HOLD_LIMIT %0d)",
               held_pick, credit_cycles, HOLD_LIMIT);
      if (credit_cycles > HOLD_LIMIT)
        fail($sformatf("the held close waited %0d cycles with a credit, over HOLD_LIMIT %0d", credit_cycles, HOLD_LIMIT));
    end
    if (UNITS != 7 && UNITS != 6)
      fail($sformatf("no plan for %0d round units", UNITS));
    finish_run();
  end

  // Credits come only once the tag is urgent, and only in cycles of the fed
  // pair, so each serving cycle with a credit before the tag is one in which
  // it gave way.
  initial begin
    int tag_pick;
    int give_ways;
    int credit_cycles;
    int early_credits;
    int starved_beats;
    int first_credit;
    int last;
    wait (phase == DONE && deferral_plan);
    if (FED_PAIR < 0) begin
      fail($sformatf("no two serving cycles in a row serve different pairs at %0d round units, so no tag gives way", UNITS));
    end else begin
      repeat (6) @(negedge clk);
      last = cycle - 5 < HISTORY ? cycle - 5 : HISTORY - 1;
      if (closes_started != 1 || close_pick < 0)
        fail($sformatf("%0d closes started, not the closer's one", closes_started));
      tag_pick = -1;
      for (int j = close_pick + 1; j <= last; j++)
        if (tag_pick < 0 && issued[j] == ISSUED_TAG && issued_peer[j] == CLOSER)
          tag_pick = j;
      give_ways = 0;
      credit_cycles = 0;
      early_credits = 0;
      first_credit = -1;
      for (int j = tag_ready; j <= (tag_pick >= 0 ? tag_pick : last); j++) begin
        if (credit_given[j] && served[j]) begin
          credit_cycles++;
          if (first_credit < 0)
            first_credit = j;
          if (j < tag_urgent_from)
            early_credits++;
          if (j != tag_pick) begin
            give_ways++;
            $display("tag gave way at cycle %0d (pair %0d) to %s of peer %0d", j, served_pair[j],
                     issued[j] == ISSUED_NONE ? "no beat" : "a beat", issued_peer[j]);
          end
        end
      end
      starved_beats = 0;
      for (int j = close_pick + 8; j <= last; j++)
        if (issued[j] != ISSUED_NONE && issued[j] != ISSUED_TAG && issued_pair[j] == STARVED_PAIR)
          starved_beats++;
      $display("tag of peer %0d ready at cycle %0d and urgent from cycle %0d, first credit at cycle %0d",
               CLOSER, tag_ready, tag_urgent_from, first_credit);
      if (tag_pick >= 0)
        $display("tag issued at cycle %0d on pair %0d after %0d cycles with a credit (limit %0d), of which it gave way in %0d",
                 tag_pick, issued_pair[tag_pick], credit_cycles, TAG_WAIT_LIMIT, give_ways);
      if (early_credits != 0 || starved_beats != 0)
        fail($sformatf("%0d credits before the tag was urgent and %0d beats on the starved pair, so the deferral was not tested as planned",
                       early_credits, starved_beats));
      if (tag_pick < 0)
        fail("the tag did not issue");
      if (give_ways == 0)
        fail("the urgent tag did not give way to the fed pair when the starved pair came next");
      if (give_ways > 1)
        fail($sformatf("the urgent tag gave way %0d times, where it may give way once", give_ways));
      if (credit_cycles > TAG_WAIT_LIMIT)
        fail($sformatf("the tag waited %0d cycles with a credit, over %0d", credit_cycles, TAG_WAIT_LIMIT));
    end
    finish_run();
  end

  function automatic string issued_text(input int j);
    if (issued[j] == ISSUED_NONE)
      return "nothing";
    if (issued[j] == ISSUED_TAG)
      return $sformatf("the tag of peer %0d", issued_peer[j]);
    if (beat_close[j])
      return $sformatf("the close of peer %0d", issued_peer[j]);
    if ((j >= 1 && beat_close[j - 1] && issued_peer[j - 1] == issued_peer[j])
        || (j >= 2 && beat_close[j - 2] && issued_peer[j - 2] == issued_peer[j]))
      return $sformatf("the F1 of peer %0d", issued_peer[j]);
    return $sformatf("a beat of peer %0d", issued_peer[j]);
  endfunction

  // A head tag is ready from TAG_WAIT + 1 cycles after its close's choice.
  // The mask write buffer is counted as egress keeps it. A write joins the
  // buffer when it meets a read or older writes, and the oldest entry leaves
  // in each cycle without a read. A tag may be barred only where a write
  // meets two entries in its read cycle.
  initial begin
    int last;
    int closes_ready;
    int tags_before;
    int ready_cycles;
    int empty_cycles;
    int barred_cycles;
    int held;
    bit ready;
    bit read;
    bit write;
    bit barred;
    bit joins;
    bit leaves;
    bit reached;
    wait (phase == DONE && (tags_plan || turns_plan));
    if (tags_from >= 0) begin
      repeat (6) @(negedge clk);
      last = cycle - 5 < HISTORY ? cycle - 5 : HISTORY - 1;
      closes_ready = 0;
      tags_before = 0;
      ready_cycles = 0;
      empty_cycles = 0;
      barred_cycles = 0;
      held = 0;
      reached = 1'b0;
      for (int j = 0; j <= last; j++) begin
        if (j > TAG_WAIT && beat_close[j - TAG_WAIT - 1])
          closes_ready++;
        ready = closes_ready > tags_before;
        read = issued[j] == ISSUED_TAG;
        write = j >= 2 && beat_write[j - 2];
        barred = held == 2 && write;
        if (j >= tags_from - 1 && j <= tags_from + (turns_plan ? 9 : 6))
          $display("[cycle %0d] cal %0d pair %0d credit %0d tag ready %0d writes held %0d write arriving %0d: %s",
                   j, (j - tags_from + TAGS_AT) % CALENDAR_PERIOD, served_pair[j], credit_given[j], ready,
                   held, write, issued_text(j));
        if (tags_plan && j == tags_from + 5)
          reached = served[j] && credit_given[j] && ready && held != 0 && !write;
        if (turns_plan && j == tags_from + 4)
          reached = served[j] && credit_given[j] && ready && held == 1 && write;
        if (served[j] && credit_given[j] && ready) begin
          ready_cycles++;
          if (barred) begin
            barred_cycles++;
          end else if (issued[j] == ISSUED_NONE) begin
            empty_cycles++;
            fail($sformatf("nothing issued in cycle %0d with a credit and a ready tag", j));
          end
        end
        if (read && barred)
          fail($sformatf("the tag of cycle %0d read with two writes held and a new one, so the buffer would take a third", j));
        joins = write && (read || held != 0);
        leaves = !read && held != 0;
        held += int'(joins) - int'(leaves);
        tags_before += read;
      end
      $display("tags ready with a credit in %0d cycles, of which %0d issued nothing and %0d met a full buffer and a new write",
               ready_cycles, empty_cycles, barred_cycles);
      if (tags_plan && (issued[tags_from] != ISSUED_TAG || issued[tags_from + 1] != ISSUED_TAG
          || issued[tags_from + 2] != ISSUED_TAG || !beat_close[tags_from + 3] || issued_peer[tags_from + 3] != LATE_CLOSER
          || issued_peer[tags_from + 4] != LATE_CLOSER || beat_close[tags_from + 4] || !reached))
        fail("the tags, the close and its F1 left the plan, so the read through a held write was not tested as planned");
      if (turns_plan && (issued[tags_from] != ISSUED_TAG || issued[tags_from + 1] != ISSUED_TAG
          || issued[tags_from + 2] != ISSUED_TAG || issued[tags_from + 3] != ISSUED_OTHER || beat_close[tags_from + 3]
          || issued_peer[tags_from + 3] != TURN_PEER || !reached || barred_cycles == 0))
        fail("the tags and the data beat left the plan, so the read through a held write and a new one was not tested as planned");
    end
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #100000;
    $display("BENCH FAIL");
    $fatal(1, "timeout");
  end

endmodule
