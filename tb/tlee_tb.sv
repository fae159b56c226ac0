module tlee_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tlee_tb_ref::*;
  import tlee_tb_peer::*;

  localparam int PEERS = 64;
  localparam int LATENCY = 44;
  localparam longint CREDIT_DELAY = 3;
  localparam int CREDIT_SEEN = 2;
  localparam longint MIN_CREDITS = LATENCY + CREDIT_SEEN + CREDIT_DELAY;
  localparam int CHAINS = 21;
  localparam int SLOT_INTERVAL = (14 + tlee_pkg::UNITS - 1) / tlee_pkg::UNITS;
  localparam real HCLK_NS = 1.428;

  // A close must be carried out, and its tag leave egress, within this many cycles of the
  // window's end, whatever other peers send. The design gives no such bound, so this one is the
  // bench's own.
  localparam longint CLOSE_WAIT_MAX = 1000;

  // close start bound, in cycles with a credit, and close issued to tag at egress (Interface,
  // section Latency and credits)
  localparam longint CLOSE_LIMIT = tlee_pkg::UNITS == 7 ? 6912 : tlee_pkg::UNITS == 6 ? 8192
                                 : tlee_pkg::UNITS == 5 ? 5632 : 6592;
  localparam longint CLOSE_TO_TAG = tlee_pkg::UNITS == 7 ? 447 : tlee_pkg::UNITS == 6 ? 480
                                  : tlee_pkg::UNITS == 5 ? 463 : 513;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] DATA = 2'd1;
  localparam logic [1:0] LAST = 2'd2;
  localparam logic [1:0] TAG = 2'd3;

  localparam logic [15:0] CMD = 16'h020;
  localparam logic [15:0] STATUS = 16'h024;
  localparam logic [15:0] ENABLED_LO = 16'h028;
  localparam logic [15:0] IDLE_LO = 16'h030;
  localparam logic [15:0] DROPPED = 16'h038;
  localparam logic [15:0] CREDITS = 16'h03c;
  localparam logic [15:0] ID = 16'h040;

  localparam int ROUND_KEY = 0;
  localparam int IV_KEY = 1;
  localparam int HASH_LOW = 2;
  localparam int HASH_THIRD = 3;
  localparam int HASH_FOURTH = 4;
  localparam int ENABLE = 5;
  localparam int DISABLE = 6;
  localparam int CLEAR = 7;

  // traffic generators
  localparam int NONE = 0;
  localparam int WORKLOAD = 1;
  localparam int RANDOM = 2;
  localparam int SINGLE = 3;
  localparam int FIXED = 4;
  localparam int WINDOW = 5;
  localparam int PAIRS = 6;
  localparam int CLOSING = 7;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic ig_valid = 1'b0;
  logic ig_ready;
  logic [5:0] ig_peer = '0;
  logic [255:0] ig_data = '0;
  logic [1:0] ig_slots = '0;
  logic ig_last = 1'b0;
  logic ig_close = 1'b0;

  logic eg_valid;
  logic [5:0] eg_peer;
  logic [3:0] eg_kind;
  logic [255:0] eg_data;
  logic eg_credit = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // high while another slave on the segment ends its data phase
  logic other_ready = 1'b0;

  assign ahb_hready = ahb_hreadyout | other_ready;

  trelleborg_lee dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig_valid(ig_valid),
    .ig_ready(ig_ready),
    .ig_peer(ig_peer),
    .ig_data(ig_data),
    .ig_slots(ig_slots),
    .ig_last(ig_last),
    .ig_close(ig_close),
    .eg_valid(eg_valid),
    .eg_peer(eg_peer),
    .eg_kind(eg_kind),
    .eg_data(eg_data),
    .eg_credit(eg_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run settings

  string test = "workload";
  string fault = "";
  int seed = 1;
  real period_ns = 0.709;
  real clock_stretch = 1.0;
  int steady_cycles = 10000;
  longint link_credits = MIN_CREDITS;
  longint watchdog_cycles = 50000;

  // clocks

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * clock_stretch * 1ps) clk = 1'b1;
      #(low_ps * clock_stretch * 1ps) clk = 1'b0;
    end
  end

  // hclk starts at a phase taken from the seed, so the two clocks keep no fixed relation
  initial begin
    int offset_ps;
    void'($value$plusargs("seed=%d", seed));
    offset_ps = 137 + (seed * 389) % 1291;
    #(offset_ps * 1ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_NS / 2.0 * 1ns);
      hclk = 1'b0;
      #(HCLK_NS / 2.0 * 1ns);
    end
  end

  // random numbers

  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random64(), random64()};
  endfunction

  // errors

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void check(string problem);
    if (problem != "")
      fail(problem);
  endfunction

  task automatic abort(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // peer state seen by the bench

  peer_scoreboard board [PEERS];
  bit enabled_state [PEERS];
  bit changing [PEERS];
  bit iv_fresh [PEERS];

  logic [255:0] peer_key [PEERS];
  round_keys_t peer_keys [PEERS];
  logic [127:0] peer_power [PEERS][4];
  logic [95:0] peer_iv [PEERS];

  // ingress driver

  typedef struct packed {
    int slots;
    bit close;
    int gap;
    int beat_gap;
    bit single;
    bit high;
    int zero_beat;
    bit zero_last;
    bit stray_close;
    bit zero_only;
    bit zero_tail;
    logic [7:0] one_slot;
  } plan_t;

  plan_t plans [PEERS][$];
  int traffic [PEERS];
  int close_percent [PEERS];
  int fixed_slots [PEERS];
  int fixed_left [PEERS];
  int window_fill [PEERS];
  bit hold [PEERS];
  bit driving [PEERS];
  int sent_slots [PEERS];
  int sent_beats [PEERS];
  bit zero_sent [PEERS];
  longint next_beat_at [PEERS];
  longint ready_at [PEERS];
  int idle_percent = 0;
  bit round_robin = 0;
  bit whole_transactions = 0;
  // random order with every peer active: a peer quiet this long goes first, and none with slots
  // in its open window may go IDLE_CLOSE_CYCLES without a beat while the rate is measured
  bit keep_active = 0;
  localparam int QUIET_FIRST = 160;
  localparam int IDLE_CLOSE_CYCLES = 256;
  longint last_slot_at [PEERS];
  int window_slots [PEERS];
  int next_peer = 0;
  bit late_valid = 0;
  bit offering = 0;
  int offer_peer = 0;
  int offer_slots = 0;
  bit offer_zero = 0;
  bit offer_first = 0;
  bit offer_last = 0;
  logic ig_valid_next = 1'b0;

  // ingress monitor

  bit in_transaction [PEERS];
  bit transaction_kept [PEERS];
  bit expect_ingress_error = 0;
  longint dropped_beats = 0;
  longint accepted_slots = 0;
  bit first_ready_transfer = 0;
  longint zero_taken [PEERS];

  // core reset and egress monitor

  longint cycle = 0;
  int reset_low = 0;
  int since_reset = -1;
  bit core_reset_seen = 0;
  bit core_up = 0;
  bit core_shifted = 0;
  int core_shift_reset = 0;
  int ready_delay_max = 0;
  longint beats = 0;
  longint tag_beats = 0;
  longint data_slots = 0;
  logic ready_early = 1'b0;
  int fault_count = 0;

  // tags of the watched peers, in the order in which they leave
  bit order_watched [PEERS];
  int tag_order [$];

  // credit model, which runs LATENCY cycles behind at the issue of each beat

  bit credit_open = 0;
  bit credit_history [$];
  int model_credits = 0;
  bit expect_credit_overflow = 0;
  longint credits_counted = 0;

  // link model

  int owed = 0;
  int absorb = 0;
  bit credit_hold = 0;
  bit credit_eager = 0;
  int return_jitter = 0;
  longint credit_delay = CREDIT_DELAY;
  longint return_due [$];

  // rate windows

  bit measuring = 0;
  longint measure_beats = 0;
  longint measure_cycles = 0;
  longint measure_tags = 0;
  longint measure_tag_ends = 0;
  longint measure_quiet = 0;
  longint measure_slots = 0;
  longint measure_accepted = 0;
  longint measure_not_ready = 0;
  bit span_history [$];
  longint span_beats = 0;
  longint span_fewest = 0;

  // issue calendar, from the round units as the specification derives it

  localparam int RING_STAGES = 2 * tlee_pkg::UNITS;
  localparam int CALENDAR = RING_STAGES * SLOT_INTERVAL;

  typedef struct {
    int peer;
    longint seen;
    logic [4:1] after;
  } close_watch_t;

  close_watch_t close_watches [$];
  int f1_after [CALENDAR];
  int f1_longest = 0;
  int phase_symmetry = 0;
  bit phase_open [CALENDAR];
  int phases_open = 0;
  bit calendar_known = 0;
  longint calendar_origin = 0;
  int calendar_agreed = 0;
  int calendar_late = 0;
  int calendar_unseen = 0;
  bit sweeping = 0;
  // lone closes by half of the last slot and calendar cycle
  int sweep_closes [2][CALENDAR];
  int sweep_last_cycle = -1;
  int sweep_last_half = -1;

  // per-cycle work

  always @(posedge clk) begin
    cycle++;
    track_core_shift();
    sample_core_reset();
    sample_ingress();
    sample_egress();
    if (reset_low == 3)
      flush_core();
    drive_credit();
    drive_ingress();
    if (measuring) begin
      measure_cycles++;
      measure_beats += (eg_valid === 1'b1);
      measure_accepted += (ig_valid === 1'b1 && ig_ready === 1'b1);
      measure_not_ready += (ig_ready !== 1'b1);
      span_history.push_back(eg_valid === 1'b1);
      span_beats += (eg_valid === 1'b1);
      if (span_history.size() > 1000)
        span_beats -= span_history.pop_front();
      if (span_history.size() == 1000 && (span_fewest < 0 || span_beats < span_fewest))
        span_fewest = span_beats;
    end
    if (cycle > watchdog_cycles)
      abort($sformatf("watchdog: still running after %0d cycles", cycle));
  end

  always @(posedge clk) begin
    #(period_ns * clock_stretch / 4.0 * 1ns);
    ready_early = ig_ready;
  end

  always @(negedge clk)
    if (late_valid)
      ig_valid <= ig_valid_next;

  // outputs carry chain data from a scan shift until rst_n has been low for 4 cycles after it
  task automatic track_core_shift();
    if (scan_en !== 1'b0) begin
      core_shifted = 1;
      core_shift_reset = 0;
    end else if (core_shifted) begin
      if (rst_n !== 1'b1)
        core_shift_reset++;
      else if (core_shift_reset < 4)
        fail("rst_n rose less than 4 cycles after a scan shift");
      if (core_shift_reset >= 4 || rst_n === 1'b1)
        core_shifted = 0;
    end
  endtask

  task automatic sample_core_reset();
    if (rst_n !== 1'b1) begin
      reset_low++;
      since_reset = -1;
      if (reset_low >= 4 && ig_ready !== 1'b0 && !core_shifted)
        fail("ig_ready is not low during core reset");
    end else begin
      if (reset_low > 0)
        since_reset = 0;
      reset_low = 0;
      if (since_reset >= 0 && !core_up) begin
        since_reset++;
        if (since_reset == 82)
          fail("ig_ready is still low 80 cycles after rst_n rose");
      end
    end
    if (core_reset_seen && !core_shifted && reset_low != 1 && reset_low != 2 && reset_low != 3) begin
      if ($isunknown(ig_ready) || $isunknown(eg_valid) || (fault == "unknown" && cycle == 5000))
        fail("ig_ready or eg_valid unknown after reset");
      if (reset_low == 0 && ig_ready !== ready_early)
        fail("ig_ready changed between clock edges");
    end
  endtask

  task automatic flush_core();
    foreach (board[p]) begin
      board[p].core_reset();
      enabled_state[p] = 0;
      iv_fresh[p] = 0;
      in_transaction[p] = 0;
    end
    credit_open = 0;
    credit_history.delete();
    model_credits = 0;
    expect_credit_overflow = 0;
    expect_ingress_error = 0;
    dropped_beats = 0;
    return_due.delete();
    owed = int'(link_credits);
    absorb = 0;
    credit_hold = 0;
    close_watches.delete();
    open_phases();
    core_up = 0;
    core_reset_seen = 1;
  endtask

  task automatic sample_ingress();
    int peer;
    bit first;
    if (!(ig_valid === 1'b1 && ig_ready === 1'b1 && reset_low < 3 && !core_shifted))
      return;
    peer = int'(ig_peer);
    if (reset_low == 0 && !core_up && since_reset > 0)
      first_ready_transfer = 1;

    // A beat with no slot is dropped and leaves the idle time running, but its ig_last still
    // ends the transaction, or is a transaction of its own.
    if (ig_slots == 2'b00) begin
      expect_ingress_error = 1;
      zero_taken[peer] = cycle;
      if (!ig_last)
        return;
      if (!in_transaction[peer]) begin
        if (changing[peer])
          fail($sformatf("bench: peer %0d sent a last beat without a slot during its command", peer));
        transaction_kept[peer] = enabled_state[peer];
        if (transaction_kept[peer])
          board[peer].start_transaction();
      end
      in_transaction[peer] = 0;
      if (transaction_kept[peer])
        board[peer].end_transaction(cycle, ig_close, 1);
      return;
    end
    board[peer].slot_beat(cycle);
    first = !in_transaction[peer];
    if (first) begin
      if (changing[peer])
        fail($sformatf("bench: peer %0d started a transaction during its command", peer));
      in_transaction[peer] = 1;
      transaction_kept[peer] = enabled_state[peer];
      if (transaction_kept[peer])
        board[peer].start_transaction();
    end
    if (!transaction_kept[peer]) begin
      dropped_beats++;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (ig_slots[half]) begin
          board[peer].push_slot(ig_data[128*half +: 128], cycle);
          accepted_slots++;
        end
      end
    end
    if (ig_last) begin
      in_transaction[peer] = 0;
      if (transaction_kept[peer])
        board[peer].end_transaction(cycle, ig_close, 0);
    end
  endtask

  task automatic sample_egress();
    bit counted;
    bit issued;
    longint due;

    // egress keeps its start state until the first core reset has passed the synchronizer
    // and cleared it, so nothing is judged before that
    if (!core_reset_seen || core_shifted)
      return;

    counted = eg_credit === 1'b1 && rst_n === 1'b1 && reset_low == 0 && (credit_open || ig_ready === 1'b1);
    if (fault == "credit" && counted && credits_counted == 0 && core_up) begin
      counted = 0;
      credits_counted++;
    end
    if (counted)
      credits_counted++;
    if (ig_ready === 1'b1 && reset_low == 0 && since_reset != 0) begin
      if (!core_up) begin
        core_up = 1;
        if (since_reset > ready_delay_max)
          ready_delay_max = since_reset;
      end
      credit_open = 1;
    end
    if (counted)
      owed--;

    // issue that this beat had, against the credits seen up to CREDIT_SEEN cycles before it
    issued = eg_valid === 1'b1;
    watch_closes(issued);
    credit_history.push_back(counted);
    if (credit_history.size() > LATENCY + CREDIT_SEEN - 1) begin
      bit credit = credit_history.pop_front();
      if (issued && model_credits == 0)
        fail("egress beat without a credit");
      model_credits += int'(credit) - int'(issued);
      if (model_credits > 255) begin
        model_credits = 255;
        expect_credit_overflow = 1;
      end
    end else if (issued && reset_low == 0) begin
      fail("egress beat within the latency of a core reset");
    end

    if (!issued)
      return;
    if (reset_low >= 4) begin
      fail("egress beat during core reset");
      return;
    end
    beats++;
    if (reset_low < 3) begin
      due = cycle + credit_delay - 1;
      if (return_jitter > 0)
        due += longint'(random_below(return_jitter + 1));
      if (return_due.size() > 0 && return_due[$] > due)
        due = return_due[$];
      if (absorb > 0)
        absorb--;
      else
        return_due.push_back(due);
    end
    egress_beat();
  endtask

  task automatic egress_beat();
    int peer;
    logic [1:0] kind [2];
    logic [127:0] slot;
    peer = int'(eg_peer);
    kind[0] = eg_kind[1:0];
    kind[1] = eg_kind[3:2];
    if ($isunknown(eg_peer) || $isunknown(eg_kind) || $isunknown(eg_data)) begin
      fail("egress beat with unknown peer, kind or data");
      return;
    end
    if (kind[0] == EMPTY && kind[1] == EMPTY)
      fail($sformatf("peer %0d: egress beat with no slot", peer));
    if ((kind[0] == TAG && kind[1] != EMPTY) || (kind[1] == TAG && kind[0] != EMPTY))
      fail($sformatf("peer %0d: tag shares its beat with another slot", peer));
    for (int half = 0; half < 2; half++) begin
      slot = eg_data[128*half +: 128];
      case (kind[half])
        EMPTY: begin
          if (slot != '0)
            fail($sformatf("peer %0d: empty slot in half %0d is not zero", peer, half));
        end
        DATA, LAST: begin
          data_slots++;
          if (measuring)
            measure_slots++;
          if (fault == "cipher" && data_slots == 500)
            slot[0] = !slot[0];
          if (fault == "kind" && kind[half] == LAST) begin
            fault_count++;
            if (fault_count == 5)
              kind[half] = DATA;
          end
          check(board[peer].data_slot(cycle, slot, half, kind[half] == LAST));
        end
        TAG: begin
          tag_beats++;
          if (measuring)
            measure_tags++;
          if (fault == "tag" && tag_beats == 20)
            slot[127] = !slot[127];
          begin
            longint ends = board[peer].windows_without_last;
            check(board[peer].tag_slot(cycle, slot));
            if (measuring)
              measure_tag_ends += board[peer].windows_without_last - ends;
          end
          if (order_watched[peer])
            tag_order.push_back(peer);
        end
      endcase
    end
    if (kind[0] == LAST || kind[1] == LAST) begin
      close_watches.push_back('{peer, cycle, 4'b0000});
      if (sweeping)
        count_sweep_close(peer, kind[1] == LAST ? 1 : 0, kind[1]);
    end
  endtask

  function automatic int calendar_cycle(longint issue);
    return int'(((issue - calendar_origin) % CALENDAR + CALENDAR) % CALENDAR);
  endfunction

  // Pair 0 enters where its slot in the interval is 0 and pair 1 half an interval away. Where the
  // interval divides the ring, the entry moves back a cycle with each lap of the ring.
  function automatic int serving_pair(int calendar);
    int slot;
    if (RING_STAGES % SLOT_INTERVAL == 0)
      slot = (calendar % RING_STAGES - (calendar / RING_STAGES) % SLOT_INTERVAL + SLOT_INTERVAL) % SLOT_INTERVAL;
    else
      slot = calendar % SLOT_INTERVAL;
    if (slot == 0)
      return 0;
    if (RING_STAGES % SLOT_INTERVAL == 0 ? (slot + SLOT_INTERVAL / 2) % SLOT_INTERVAL == 0 : slot == SLOT_INTERVAL / 2)
      return 1;
    return -1;
  endfunction

  // cycles from a last beat to its F1, the next cycle that serves the other pair
  function automatic void derive_calendar();
    int pair;
    bit same;
    foreach (f1_after[c]) begin
      f1_after[c] = 0;
      pair = serving_pair(c);
      if (pair < 0)
        continue;
      for (int step = 1; step <= CALENDAR; step++)
        if (serving_pair((c + step) % CALENDAR) == 1 - pair) begin
          f1_after[c] = step;
          break;
        end
      f1_longest = f1_after[c] > f1_longest ? f1_after[c] : f1_longest;
    end

    // shifts of the calendar that no F1 gap tells apart
    phase_symmetry = 0;
    for (int shift = 0; shift < CALENDAR; shift++) begin
      same = 1;
      foreach (f1_after[c])
        same &= f1_after[c] == f1_after[(c + shift) % CALENDAR];
      phase_symmetry += same;
    end
    open_phases();
  endfunction

  function automatic void open_phases();
    foreach (phase_open[o])
      phase_open[o] = 1;
    phases_open = CALENDAR;
    calendar_known = 0;
  endfunction

  // Within 4 cycles of a close's last beat its peer can only send F1, and only with data in it.
  // The pairs look alike at the ports, so the phase is kept as the set of calendar origins that
  // agree with the F1 gap of every close since the core reset. It is known once that set is as
  // small as the calendar's own symmetry allows.
  function automatic void judge_close(close_watch_t watch);
    longint issue;
    int gap;
    int left;
    issue = watch.seen - LATENCY;
    if (fault == "beat" && watch.after != 4'b0000) begin
      fault_count++;
      if (fault_count == 20)
        watch.after[3] = 1'b1;
    end
    if ($countones(watch.after) > 1 || (watch.after >> f1_longest) != 4'b0000) begin
      fail($sformatf("peer %0d: beats at %b cycles (bits 4 to 1) after a close, where only one F1 may be",
                     watch.peer, watch.after));
      return;
    end
    if (watch.after == 4'b0000) begin
      calendar_unseen++;
      return;
    end
    gap = 1;
    while (!watch.after[gap])
      gap++;

    // +fault=phase judges closes a cycle late once the phase is known
    if (fault == "phase" && calendar_known)
      issue++;
    left = 0;
    foreach (phase_open[o])
      if (phase_open[o]) begin
        phase_open[o] = f1_after[((issue - o) % CALENDAR + CALENDAR) % CALENDAR] == gap;
        left += phase_open[o];
      end
    if (left == 0) begin
      fail($sformatf("peer %0d: close at issue cycle %0d has its F1 %0d cycles after its last beat, which no calendar phase gives with the closes before it",
                     watch.peer, issue, gap));
      open_phases();
      return;
    end
    phases_open = left;
    calendar_agreed++;
    calendar_late += gap > 1;
    if (!calendar_known && phases_open == phase_symmetry) begin
      calendar_known = 1;
      foreach (phase_open[o])
        if (phase_open[o]) begin
          calendar_origin = o;
          break;
        end
      note($sformatf("calendar phase from a close of peer %0d: issue cycle %0d is calendar cycle %0d, after %0d closes",
                     watch.peer, issue, calendar_cycle(issue), calendar_agreed));
    end
  endfunction

  task automatic watch_closes(bit issued);
    close_watch_t watch;
    while (close_watches.size() > 0 && cycle - close_watches[0].seen > 4)
      judge_close(close_watches.pop_front());
    foreach (close_watches[i]) begin
      watch = close_watches[i];
      if (issued && int'(eg_peer) == watch.peer) begin
        watch.after[int'(cycle - watch.seen)] = 1'b1;
        close_watches[i] = watch;
      end
    end
  endtask

  // a lane of every weight, nothing else in the block, and half 1 flushed after a last slot in half 0
  function automatic void count_sweep_close(int peer, int half, logic [1:0] other);
    int phase;
    if (!calendar_known || board[peer].untagged.size() == 0 || board[peer].untagged[$].slots < 4)
      return;
    if (half == 0 && other != EMPTY)
      return;
    foreach (board[p])
      if (board[p].expected.size() > 0)
        return;
    phase = calendar_cycle(cycle - LATENCY);
    sweep_closes[half][phase]++;
    sweep_last_cycle = phase;
    sweep_last_half = half;
  endfunction

  task automatic drive_credit();
    while (!credit_hold && return_due.size() > 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      owed++;
    end
    eg_credit <= owed > 0 && !credit_hold && (credit_eager || (credit_open && reset_low == 0));
  endtask

  // ingress driver

  function automatic plan_t new_plan(int peer);
    plan_t plan;
    int size;
    plan.slots = 1;
    plan.close = 0;
    plan.gap = 0;
    plan.beat_gap = 0;
    plan.single = 0;
    plan.high = 0;
    plan.zero_beat = -1;
    plan.zero_last = 0;
    plan.stray_close = 0;
    plan.zero_only = 0;
    plan.zero_tail = 0;
    plan.one_slot = '0;
    case (traffic[peer])
      WORKLOAD: begin
        case (random_below(8))
          0: size = 1;
          1, 2, 3: size = 2;
          4: size = 3;
          default: size = 4;
        endcase
        if (size > 6 - window_fill[peer])
          size = 6 - window_fill[peer];
        plan.slots = size;
        window_fill[peer] += size;
        if (window_fill[peer] == 6) begin
          plan.close = 1;
          window_fill[peer] = 0;
        end
      end
      RANDOM: begin
        plan.slots = 1 + random_below(4);
        plan.close = chance(close_percent[peer]);
        plan.single = chance(10);
        plan.high = chance(30);
        plan.gap = chance(5) ? random_below(40) : 0;
      end
      SINGLE: begin
        plan.slots = 1;
        plan.close = chance(close_percent[peer]);
        plan.high = chance(50);
      end
      FIXED: begin
        plan.slots = fixed_slots[peer];
        if (--fixed_left[peer] == 0)
          traffic[peer] = NONE;
      end
      WINDOW: begin
        plan.slots = 6 - window_fill[peer];
        plan.close = 1;
        window_fill[peer] = 0;
      end
      CLOSING: begin
        size = 1 + random_below(5);
        plan.zero_tail = chance(33);
        plan.close = plan.zero_tail;
        plan.high = chance(30);
        plan.one_slot = 8'(random_below(256));
        plan.slots = 0;
        for (int beat = 0; beat < size - plan.zero_tail; beat++)
          plan.slots += plan.one_slot[beat] ? 1 : 2;
        if (plan.slots == 0) begin
          plan.zero_only = 1;
          plan.zero_last = 1;
        end
      end
      PAIRS: begin
        plan.slots = window_fill[peer] % 2 == 1 ? 1 : 2;
        window_fill[peer] += plan.slots;
        if (window_fill[peer] >= 6) begin
          plan.close = 1;
          window_fill[peer] = 0;
        end
      end
      default: ;
    endcase
    return plan;
  endfunction

  function automatic plan_t make_plan(int slots, bit close, int gap = 0);
    plan_t plan;
    plan.slots = slots;
    plan.close = close;
    plan.gap = gap;
    plan.beat_gap = 0;
    plan.single = 0;
    plan.high = 0;
    plan.zero_beat = -1;
    plan.zero_last = 0;
    plan.stray_close = 0;
    plan.zero_only = 0;
    plan.zero_tail = 0;
    plan.one_slot = '0;
    return plan;
  endfunction

  function automatic bit can_offer(int peer);
    if (driving[peer])
      return cycle >= next_beat_at[peer];
    if (hold[peer] || changing[peer])
      return 0;
    if (plans[peer].size() == 0) begin
      if (traffic[peer] == NONE)
        return 0;
      plans[peer].push_back(new_plan(peer));
    end
    return cycle >= ready_at[peer] + longint'(plans[peer][0].gap);
  endfunction

  task automatic drive_ingress();
    int candidates [PEERS];
    int count;
    int peer;
    int remaining;
    plan_t plan;
    logic [255:0] data;
    bit closes;

    if (rst_n !== 1'b1) begin
      ig_valid <= 1'b0;
      ig_valid_next = 1'b0;
      offering = 0;
      foreach (driving[p]) begin
        if (driving[p]) begin
          void'(plans[p].pop_front());
          driving[p] = 0;
        end
      end
      return;
    end

    if (offering && ig_ready !== 1'b1)
      return;

    if (offering) begin
      peer = offer_peer;
      closes = offer_last && plans[peer][0].close;
      if (offer_zero) begin
        zero_sent[peer] = 1;
        if (offer_last) begin
          driving[peer] = 0;
          ready_at[peer] = cycle;
          void'(plans[peer].pop_front());
        end
      end else begin
        sent_slots[peer] += offer_slots;
        sent_beats[peer]++;
        last_slot_at[peer] = cycle;
        window_slots[peer] += offer_slots;
        next_beat_at[peer] = cycle + longint'(plans[peer][0].beat_gap);
        if (offer_last) begin
          driving[peer] = 0;
          ready_at[peer] = cycle;
          void'(plans[peer].pop_front());
        end
      end
      if (closes)
        window_slots[peer] = 0;
    end

    offering = 0;
    count = 0;
    if (keep_active && measuring)
      check_active();
    if (!chance(idle_percent)) begin
      for (int p = 0; p < PEERS; p++)
        if (can_offer(p))
          candidates[count++] = p;
    end

    if (count > 0) begin
      peer = candidates[random_below(count)];
      if (keep_active && fault != "quiet")
        peer = quiet_first(candidates, count, peer);
      if (whole_transactions && driving[offer_peer] && can_offer(offer_peer))
        peer = offer_peer;
      else if (round_robin) begin
        peer = candidates[0];
        foreach (candidates[i])
          if (i < count && candidates[i] >= next_peer) begin
            peer = candidates[i];
            break;
          end
        next_peer = (peer + 1) % PEERS;
      end
      if (!driving[peer]) begin
        driving[peer] = 1;
        sent_slots[peer] = 0;
        sent_beats[peer] = 0;
        zero_sent[peer] = 0;
      end
      plan = plans[peer][0];
      remaining = plan.slots - sent_slots[peer];
      offering = 1;
      offer_peer = peer;
      data = {random128(), random128()};
      if (plan.zero_only) begin
        offer_zero = 1;
        offer_first = plan.zero_last;
        offer_slots = 0;
        offer_last = 1;
        ig_slots <= 2'b00;
        ig_last <= plan.zero_last;
        ig_close <= plan.close;
      end else if (plan.zero_tail && remaining == 0) begin
        offer_zero = 1;
        offer_first = 0;
        offer_slots = 0;
        offer_last = 1;
        ig_slots <= 2'b00;
        ig_last <= 1'b1;
        ig_close <= plan.close;
      end else if (plan.zero_beat == sent_beats[peer] && !zero_sent[peer]) begin
        offer_zero = 1;
        offer_first = 0;
        offer_slots = 0;
        offer_last = 0;
        ig_slots <= 2'b00;
        ig_last <= plan.zero_last;
        ig_close <= plan.zero_last;
      end else begin
        offer_zero = 0;
        offer_first = sent_beats[peer] == 0;
        offer_slots = (plan.single || remaining == 1 || plan.one_slot[sent_beats[peer] % 8]) ? 1 : 2;
        offer_last = remaining == offer_slots && !plan.zero_tail;
        ig_slots <= offer_slots == 2 ? 2'b11 : (plan.high ? 2'b10 : 2'b01);
        ig_last <= offer_last;
        ig_close <= offer_last ? plan.close : plan.stray_close;
      end
      ig_peer <= 6'(peer);
      ig_data <= data;
    end

    if (late_valid) begin
      ig_valid <= 1'b0;
      ig_valid_next = offering;
    end else begin
      ig_valid <= offering;
    end
  endtask

  // the candidate quiet longest, if it has been quiet QUIET_FIRST cycles or more
  function automatic int quiet_first(int candidates [PEERS], int count, int picked);
    longint longest = QUIET_FIRST - 1;
    for (int i = 0; i < count; i++)
      if (cycle - last_slot_at[candidates[i]] > longest) begin
        longest = cycle - last_slot_at[candidates[i]];
        picked = candidates[i];
      end
    return picked;
  endfunction

  // An enabled peer at a transaction boundary with slots in its open window gets an idle close
  // IDLE_CLOSE_CYCLES after its last beat with a slot, which the peak workload never allows.
  function automatic void check_active();
    for (int p = 0; p < PEERS; p++)
      if (enabled_state[p] && !driving[p] && window_slots[p] > 0 && cycle - last_slot_at[p] >= IDLE_CLOSE_CYCLES) begin
        if (measure_quiet++ == 0)
          fail($sformatf("peer %0d went %0d cycles without a beat with slots in its open window while the rate was measured, which gives it an idle close",
                         p, cycle - last_slot_at[p]));
        window_slots[p] = 0;
      end
  endfunction

  function automatic bit traffic_quiet();
    foreach (driving[p])
      if (driving[p] || plans[p].size() > 0 || traffic[p] == FIXED)
        return 0;
    return 1;
  endfunction

  task automatic stop_traffic();
    foreach (traffic[p]) begin
      traffic[p] = NONE;
      if (!driving[p])
        plans[p].delete();
      else
        while (plans[p].size() > 1)
          void'(plans[p].pop_back());
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // waits until every accepted slot has left in a tagged window, which takes about 300 cycles after an idle close
  task automatic drain(int limit = 3000);
    int waited = 0;
    stop_traffic();
    if (fault == "extra") begin
      expected_slot_t extra;
      extra.text = '0;
      extra.transaction = -1;
      board[0].expected.push_back(extra);
    end
    while (!traffic_quiet()) begin
      wait_cycles(1);
      if (++waited > limit)
        abort("ingress did not finish its transactions");
    end
    forever begin
      string problem = "";
      foreach (board[p])
        if (problem == "" && board[p].active)
          problem = board[p].outstanding();
      if (problem == "")
        break;
      if (++waited > limit) begin
        fail($sformatf("drain: %s", problem));
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(LATENCY + 8);
  endtask

  // AHB-Lite master, pipelined

  typedef struct {
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    logic [2:0] size;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_reads [$];
  bit ahb_burst = 0;
  int hreset_low = 0;
  int since_hreset = -1;
  bit fabric_reset_seen = 0;
  bit fabric_shifted = 0;
  int fabric_shift_reset = 0;

  // with ahb_burst set, a transfer that continues the one before it is SEQ of an INCR burst, and
  // hprot, which the slave does not use, changes at random
  task automatic ahb_drive_address(int index);
    if (index < ahb_ops.size()) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ahb_ops[index].address;
      ahb_hwrite <= ahb_ops[index].write;
      ahb_hsize <= ahb_ops[index].size;
      if (ahb_burst) begin
        ahb_hburst <= 3'b001;
        ahb_hprot <= 4'(random_below(16));
        if (index > 0 && ahb_ops[index].address == ahb_ops[index-1].address + 16'd4
            && ahb_ops[index].write == ahb_ops[index-1].write && ahb_ops[index].size == ahb_ops[index-1].size)
          ahb_htrans <= 2'b11;
      end
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
    end
  endtask

  // the master samples the slave at falling edges and drives for the next rising edge, so that no
  // process reads values that a rising edge has just produced
  task automatic ahb_execute();
    int address_index = 0;
    int data_index = -1;
    logic ready;
    logic [31:0] read_data;
    ahb_reads.delete();
    @(negedge hclk);
    ahb_drive_address(0);
    ready = ahb_hreadyout;
    read_data = ahb_hrdata;
    forever begin
      @(negedge hclk);
      if (ready === 1'b1) begin
        if (data_index >= 0 && !ahb_ops[data_index].write) begin
          if ($isunknown(read_data))
            fail($sformatf("unknown read data from 0x%03h", ahb_ops[data_index].address));
          ahb_reads.push_back(read_data);
        end
        data_index = address_index < ahb_ops.size() ? address_index : -1;
        if (data_index >= 0) begin
          address_index++;
          ahb_hwdata <= ahb_ops[data_index].write ? ahb_ops[data_index].data : 32'd0;
        end
        ahb_drive_address(address_index);
        if (data_index < 0)
          break;
      end
      ready = ahb_hreadyout;
      read_data = ahb_hrdata;
    end
    ahb_ops.delete();
  endtask

  // bus process

  bit expect_cmd_error = 0;
  bit expect_cmd_overrun = 0;

  localparam int BUS_OPS = 0;
  localparam int BUS_COMMANDS = 1;
  localparam int BUS_WAIT = 2;
  localparam int BUS_LOAD = 3;
  localparam int BUS_CHECK = 4;
  localparam int BUS_REFUSED = 5;

  typedef struct packed {
    logic [3:0] target;
    logic [3:0] round;
    logic [5:0] peer;
    logic [255:0] load;
    logic [3:0] words;
  } command_t;

  command_t commands [$];

  int bus_requests = 0;
  int bus_done = 0;
  int bus_kind = BUS_OPS;
  bit bus_fresh = 0;
  bit bus_wait = 0;
  int bus_peer = 0;
  logic [31:0] bus_status = '0;

  // one process owns the bus and runs the firmware's command sequences, so that this code is
  // compiled once and not copied into every caller
  initial begin
    forever begin
      wait (bus_requests != bus_done);
      case (bus_kind)
        BUS_OPS: ahb_execute();
        BUS_WAIT: poll_status();
        BUS_CHECK: compare_registers();
        BUS_REFUSED: refused_write();
        default: begin
          if (bus_kind == BUS_LOAD)
            queue_peer_keys(bus_peer);
          while (commands.size() > 0) begin
            command_t next;
            next = commands.pop_front();
            for (int i = 0; i < int'(next.words); i++)
              ahb_ops.push_back('{16'(4 * i), 1'b1, next.load[32*i +: 32], 3'd2});
            ahb_ops.push_back('{CMD, 1'b1, {18'd0, next.peer, next.round, next.target}, 3'd2});
            ahb_execute();
            if (bus_wait)
              poll_status();
          end
        end
      endcase
      bus_done++;
    end
  end

  task automatic poll_status();
    int polls = 0;
    ahb_ops.push_back('{STATUS, 1'b0, 32'd0, 3'd2});
    ahb_execute();
    bus_status = ahb_reads[0];
    if (bus_fresh && !bus_status[0])
      fail("STATUS.busy is not set right after a CMD write");
    while (bus_status[0]) begin
      if (++polls > 20000)
        abort("command still busy after 20000 polls");
      ahb_ops.push_back('{STATUS, 1'b0, 32'd0, 3'd2});
      ahb_execute();
      bus_status = ahb_reads[0];
    end
    if (bus_status[1] && !expect_cmd_overrun)
      fail("STATUS.cmd_overrun set");
    if (bus_status[2] && !expect_cmd_error)
      fail("STATUS.cmd_error set");
  endtask

  // Another slave's data phase ends with HREADY high while this slave is in reset, so a disable of
  // bus_peer is addressed to it. The slave must refuse it, and the data phase waits for ahb_hreadyout.
  task automatic refused_write();
    @(negedge hclk);
    other_ready = 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= CMD;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    other_ready = 1'b0;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= {18'd0, 6'(bus_peer), 4'd0, 4'(DISABLE)};
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
  endtask

  // reads inside the bus process itself
  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    ahb_ops.push_back('{address, 1'b0, 32'd0, 3'd2});
    ahb_execute();
    data = ahb_reads[0];
  endtask

  task automatic bus_call(int kind, bit fresh = 1, bit wait_done = 1);
    if (bus_requests != bus_done)
      abort("bench: two processes on the AHB bus");
    bus_kind = kind;
    bus_fresh = fresh;
    bus_wait = wait_done;
    bus_requests++;
    wait (bus_done == bus_requests);
  endtask

  task automatic ahb_run();
    bus_call(BUS_OPS);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_ops.push_back('{address, 1'b0, 32'd0, size});
    ahb_run();
    data = ahb_reads[0];
  endtask

  always @(posedge hclk) begin
    if (scan_en !== 1'b0) begin
      fabric_shifted = 1;
      fabric_shift_reset = 0;
    end else if (fabric_shifted) begin
      if (hresetn !== 1'b1)
        fabric_shift_reset++;
      else if (fabric_shift_reset < 4)
        fail("hresetn rose less than 4 cycles after a scan shift");
      if (fabric_shift_reset >= 4 || hresetn === 1'b1)
        fabric_shifted = 0;
    end
    if (hresetn !== 1'b1) begin
      hreset_low++;
      since_hreset = -1;
      if (hreset_low >= 4) begin
        fabric_reset_seen = 1;
        if (ahb_hreadyout !== 1'b0 && !fabric_shifted)
          fail("ahb_hreadyout is not low during fabric reset");
      end
    end else begin
      if (hreset_low > 0)
        since_hreset = 0;
      hreset_low = 0;
      if (since_hreset >= 0) begin
        since_hreset++;
        if (since_hreset == 1 && ahb_hreadyout !== 1'b0)
          fail("ahb_hreadyout high in the cycle in which hresetn rose");
        if (since_hreset == 4 && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout still low three cycles after hresetn rose");
      end
    end
    if (fabric_reset_seen && !fabric_shifted && ($isunknown(ahb_hreadyout) || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout unknown or ahb_hresp not OKAY after reset");
  end

  // firmware

  function automatic void queue_command(int target, int round, int peer, logic [255:0] load, int words);
    commands.push_back({4'(target), 4'(round), 6'(peer), load, 4'(words)});
  endfunction

  task automatic command(int target, int round, int peer, logic [255:0] load, int words, bit wait_done = 1);
    queue_command(target, round, peer, load, words);
    bus_call(BUS_COMMANDS, 1, wait_done);
  endtask

  task automatic wait_command(bit fresh);
    bus_call(BUS_WAIT, fresh);
  endtask

  function automatic void new_key(int peer);
    peer_key[peer] = {random128(), random128()};
    peer_keys[peer] = reference::expand(peer_key[peer]);
    peer_power[peer][0] = reference::encrypt(peer_keys[peer], '0);
    for (int i = 1; i < 4; i++)
      peer_power[peer][i] = reference::multiply(peer_power[peer][i-1], peer_power[peer][0]);
  endfunction

  function automatic logic [255:0] key_load(int peer, int target, int round = 0);
    case (target)
      ROUND_KEY: return {128'd0, peer_keys[peer][round]};
      IV_KEY: return {32'd0, peer_keys[peer][0], peer_iv[peer]};
      HASH_LOW: return {peer_power[peer][1], peer_power[peer][0]};
      HASH_THIRD: return {128'd0, peer_power[peer][2]};
      default: return {128'd0, peer_power[peer][3]};
    endcase
  endfunction

  function automatic int load_words(int target);
    case (target)
      IV_KEY: return 7;
      HASH_LOW: return 8;
      default: return 4;
    endcase
  endfunction

  function automatic void new_iv(int peer);
    logic [127:0] value = random128();
    peer_iv[peer] = value[95:0];
    iv_fresh[peer] = 1;
  endfunction

  task automatic load_iv(int peer);
    new_iv(peer);
    command(IV_KEY, 0, peer, key_load(peer, IV_KEY), 7);
  endtask

  // a new key, its schedule, a fresh IV and the hash powers, in the order of the interface's commands
  task automatic load_peer(int peer);
    bus_peer = peer;
    bus_call(BUS_LOAD);
  endtask

  // Keys load before any traffic with the core clock at a quarter of its rate. A command waits
  // mostly on the fabric side, so the load needs half the core cycles, and core cycles are what
  // the simulation spends its time on.
  task automatic load_peers(int first, int count);
    @(posedge clk);
    clock_stretch = 4.0;
    for (int p = first; p < first + count; p++)
      load_peer(p);
    @(posedge clk);
    clock_stretch = 1.0;
  endtask

  function automatic void queue_peer_keys(int peer);
    new_key(peer);
    new_iv(peer);
    for (int round = 1; round <= 14; round++)
      queue_command(ROUND_KEY, round, peer, key_load(peer, ROUND_KEY, round), 4);
    queue_command(IV_KEY, 0, peer, key_load(peer, IV_KEY), 7);
    queue_command(HASH_LOW, 0, peer, key_load(peer, HASH_LOW), 8);
    queue_command(HASH_THIRD, 0, peer, key_load(peer, HASH_THIRD), 4);
    queue_command(HASH_FOURTH, 0, peer, key_load(peer, HASH_FOURTH), 4);
  endfunction

  bit command_in_transaction = 0;

  // a first beat already on the bus keeps the old state, so it must be taken before the command
  task automatic begin_change(int peer);
    hold[peer] = 1;
    while (offering && offer_peer == peer && offer_first)
      wait_cycles(1);
    changing[peer] = 1;
    hold[peer] = 0;
  endtask

  task automatic enable_peer(int peer);
    begin_change(peer);
    command(ENABLE, 0, peer, '0, 0, 0);
    command_in_transaction = in_transaction[peer];
    wait_command(1);
    if (!iv_fresh[peer])
      fail($sformatf("bench: peer %0d enabled without a fresh IV", peer));
    if (!command_in_transaction)
      check_enabled(peer, 1);
    iv_fresh[peer] = 0;
    changing[peer] = 0;
    enabled_state[peer] = 1;
    check(board[peer].begin_epoch(peer_keys[peer], peer_power[peer][0], peer_iv[peer]));
  endtask

  task automatic disable_peer(int peer);
    board[peer].disable_pending = 1;
    begin_change(peer);
    command(DISABLE, 0, peer, '0, 0, 0);
    command_in_transaction = in_transaction[peer];
    wait_command(1);
    if (!command_in_transaction)
      check_enabled(peer, 0);
    changing[peer] = 0;
    enabled_state[peer] = 0;
  endtask

  // the status copy that ends busy already shows the command's effect, unless a transaction defers it
  task automatic check_enabled(int peer, bit expected);
    logic [31:0] value;
    ahb_read(ENABLED_LO + 16'(4 * (peer / 32)), value);
    if (value[peer % 32] !== expected)
      fail($sformatf("ENABLED shows peer %0d as %0d right after its command", peer, value[peer % 32]));
  endtask

  task automatic wait_idle(int peer);
    logic [31:0] value;
    for (int polls = 0; polls < 20000; polls++) begin
      ahb_read(IDLE_LO + 16'(4 * (peer / 32)), value);
      if (value[peer % 32])
        return;
    end
    abort($sformatf("peer %0d never became idle", peer));
  endtask

  task automatic clear_errors();
    command(CLEAR, 0, 0, '0, 0);
    expect_cmd_error = 0;
    expect_cmd_overrun = 0;
    expect_ingress_error = 0;
    expect_credit_overflow = 0;
  endtask

  task automatic check_registers();
    bus_call(BUS_CHECK);
  endtask

  // registers against the bench's counts, read after traffic has been still for a while
  task automatic compare_registers();
    logic [31:0] value;
    logic [63:0] enabled;
    logic [63:0] idle;
    repeat (48) @(posedge hclk);
    for (int p = 0; p < PEERS; p++) begin
      enabled[p] = enabled_state[p];
      idle[p] = !enabled_state[p];
    end
    read_register(STATUS, value);
    if (value[5:0] !== {1'b1, expect_ingress_error, expect_credit_overflow, expect_cmd_error, expect_cmd_overrun, 1'b0})
      fail($sformatf("STATUS reads %06b, expected %06b", value[5:0],
                     {1'b1, expect_ingress_error, expect_credit_overflow, expect_cmd_error, expect_cmd_overrun, 1'b0}));
    for (int i = 0; i < 2; i++) begin
      read_register(ENABLED_LO + 16'(4 * i), value);
      if (value !== enabled[32*i +: 32])
        fail($sformatf("ENABLED word %0d reads %h, expected %h", i, value, enabled[32*i +: 32]));
      read_register(IDLE_LO + 16'(4 * i), value);
      if (value !== idle[32*i +: 32])
        fail($sformatf("IDLE word %0d reads %h, expected %h", i, value, idle[32*i +: 32]));
    end
    read_register(DROPPED, value);
    if (fault == "register")
      value++;
    if (value !== 32'(dropped_beats))
      fail($sformatf("DROPPED reads %0d, expected %0d", value, dropped_beats));
    read_register(CREDITS, value);
    if (value !== 32'(model_credits))
      fail($sformatf("CREDITS reads %0d, expected %0d", value, model_credits));
  endtask

  // resets

  task automatic pulse_core_reset(int length = 4);
    @(posedge clk);
    #((random_below(600) + 50) * 1ps);
    rst_n = 1'b0;
    #(length * period_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int length = 4);
    @(posedge hclk);
    #((random_below(1300) + 50) * 1ps);
    hresetn = 1'b0;
    #(length * HCLK_NS * 1ns);
    hresetn = 1'b1;
  endtask

  // a first access goes out while hresetn is still low, so that it meets the first cycle after the
  // reset. After a scan shift it also waits out the 4 cycles in which the slave can still drive chain
  // data, because a high ahb_hreadyout there would end the transfer with chain data.
  task automatic wait_fabric_reset();
    wait (hreset_low >= 3 && !fabric_shifted && scan_en === 1'b0);
  endtask

  task automatic wait_core_up();
    int waited = 0;
    while (!core_up) begin
      @(posedge clk);
      if (++waited > 200)
        abort("ig_ready never rose after reset");
    end
  endtask

  // both resets are low from time zero and each is released after length cycles of its own clock.
  // An ID read waits in its address phase for the first cycle of ahb_hreadyout. It starts only once
  // the reset has reached the slave, whose outputs are arbitrary before that.
  task automatic power_up(int length);
    logic [31:0] value;
    fork
      begin
        repeat (length) @(posedge clk);
        #((random_below(600) + 50) * 1ps);
        rst_n = 1'b1;
      end
      begin
        repeat (length) @(posedge hclk);
        #((random_below(1300) + 50) * 1ps);
        hresetn = 1'b1;
      end
      begin
        wait_fabric_reset();
        ahb_read(ID, value);
        if (value !== 32'h7ee0_0001)
          fail($sformatf("ID reads %h in the first access after reset", value));
      end
    join
    wait_core_up();
  endtask

  // self-test of the reference

  task automatic gcm_case(int number, string key, string iv, string aad, string plain, string cipher, string tag);
    block_queue_t key_blocks;
    block_queue_t iv_blocks;
    block_queue_t aad_blocks;
    block_queue_t plain_blocks;
    block_queue_t cipher_blocks;
    block_queue_t result;
    logic [127:0] hash_key;
    logic [127:0] tag_blocks [$];
    logic [127:0] computed;
    int iv_bytes;
    int aad_bytes;
    int plain_bytes;
    void'(reference::blocks(key, key_blocks));
    iv_bytes = reference::blocks(iv, iv_blocks);
    aad_bytes = reference::blocks(aad, aad_blocks);
    plain_bytes = reference::blocks(plain, plain_blocks);
    void'(reference::blocks(cipher, cipher_blocks));
    void'(reference::blocks(tag, tag_blocks));
    computed = reference::gcm({key_blocks[0], key_blocks[1]}, iv_blocks, iv_bytes, aad_blocks, aad_bytes,
                           plain_blocks, plain_bytes, result, hash_key);
    if (fault == "vector" && number == 15)
      computed[0] = !computed[0];
    if (computed != tag_blocks[0])
      fail($sformatf("GCM test case %0d: tag %h, expected %h", number, computed, tag_blocks[0]));
    foreach (result[i])
      if (result[i] != cipher_blocks[i])
        fail($sformatf("GCM test case %0d: cipher block %0d is %h, expected %h", number, i, result[i], cipher_blocks[i]));
  endtask

  // AES-256 cases 13 to 18 of McGrew and Viega, The Galois/Counter Mode of Operation (GCM), appendix B
  task automatic self_test();
    string zero_key = "0000000000000000000000000000000000000000000000000000000000000000";
    string key = "feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308";
    string plain = {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39"};
    string aad = "feedfacedeadbeeffeedfacedeadbeefabaddad2";
    reference::init();
    gcm_case(13, zero_key, "000000000000000000000000", "", "", "", "530f8afbc74536b9a963b4f1c4cb738b");
    gcm_case(14, zero_key, "000000000000000000000000", "", "00000000000000000000000000000000",
             "cea7403d4d606b6e074ec5d3baf39d18", "d0d1c8a799996bf0265b98b5d48ab919");
    gcm_case(15, key, "cafebabefacedbaddecaf888", "", {plain, "1aafd255"},
             {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
              "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad"},
             "b094dac5d93471bdec1a502270e3cc6c");
    gcm_case(16, key, "cafebabefacedbaddecaf888", aad, plain,
             {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
              "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662"},
             "76fc6ece0f4e1768cddf8853bb2d551b");
    gcm_case(17, key, "cafebabefacedbad", aad, plain,
             {"c3762df1ca787d32ae47c13bf19844cbaf1ae14d0b976afac52ff7d79bba9de0",
              "feb582d33934a4f0954cc2363bc73f7862ac430e64abe499f47c9b1f"},
             "3a337dbf46a792c45e454913fe2ea8f2");
    gcm_case(18, key,
             {"9313225df88406e555909c5aff5269aa6a7a9538534f7da1e4c303d2a318a728",
              "c3c0c95156809539fcf0e2429a6b525416aedbf5a0de6a57a637b39b"},
             aad, plain,
             {"5a8def2f0c9e53f1f75d7853659e2a20eeb2b22aafde6419a058ab4f6f746bf4",
              "0fc0c3b780f244452da3ebf1c5d82cdea2418997200ef82e44ae7e3f"},
             "a44a8266ee1c8eb0c8b5d4cf5ae9f19a");
  endtask

  // tests

  task automatic start_peers(int first, int count, int mode, int close = 25);
    for (int p = first; p < first + count; p++) begin
      traffic[p] = mode;
      close_percent[p] = close;
    end
  endtask

  task automatic measure(int cycles, output longint beat_count, output longint cycle_count);
    @(posedge clk);
    measure_beats = 0;
    measure_cycles = 0;
    measure_tags = 0;
    measure_tag_ends = 0;
    measure_quiet = 0;
    measure_slots = 0;
    measure_accepted = 0;
    measure_not_ready = 0;
    span_history.delete();
    span_beats = 0;
    span_fewest = -1;
    measuring = 1;
    wait_cycles(cycles);
    measuring = 0;
    beat_count = measure_beats;
    cycle_count = measure_cycles;
  endtask

  // Windows of 6 slots in three orders of arrival: the workload's own mix of transactions with
  // the peers in turn, each window as one transaction of three beats with the peers in turn,
  // and one-beat transactions, each from a peer chosen at random among those that can send,
  // except that a peer quiet QUIET_FIRST cycles goes first, so that all 64 stay active as the
  // peak workload has them. The pairs order, which only +order runs, sends the one-beat
  // transactions of two slots with the peers in turn.
  task automatic set_order(string name);
    round_robin = name != "random";
    whole_transactions = name == "windows";
    keep_active = name == "random";
    idle_percent = 0;
    for (int p = 0; p < PEERS; p++)
      traffic[p] = name == "turns" ? WORKLOAD : (name == "random" || name == "pairs" ? PAIRS : WINDOW);
  endtask

  // Each order is measured over whole calendar periods: below 7 units a pair's slots do not
  // come evenly over the calendar, and a span of part of a period holds a beat more or fewer
  // by its phase alone.
  task automatic steady_order(string name, output longint per_kcycle);
    longint beat_count;
    longint cycle_count;
    note($sformatf("steady state, arrival order %s", name));
    measure(steady_cycles / CALENDAR * CALENDAR, beat_count, cycle_count);
    per_kcycle = beat_count * 1000 / cycle_count;
    $display("steady state, %s: %0d beats with %0d data slots and %0d tags in %0d cycles (%0d calendar periods)", name,
             beat_count, measure_slots, measure_tags, cycle_count, cycle_count / CALENDAR);
    $display("ingress, %s: %0d beats taken, ig_ready low in %0d cycles", name, measure_accepted, measure_not_ready);
    $display("FIGURE beats_per_kcycle_%s %0d", name, per_kcycle);
    if (measure_quiet > 1)
      note($sformatf("%0d times in all a peer went %0d cycles without a beat with slots in its open window", measure_quiet,
                     IDLE_CLOSE_CYCLES));
    $display("%s: %0d windows ended at their tag", name, measure_tag_ends);
    $display("%s: at least %0d beats in every 1000 cycles in a row", name, span_fewest);
    if (per_kcycle < longint'(2000 / SLOT_INTERVAL))
      fail($sformatf("sustained rate %0d beats per 1000 cycles in arrival order %s is below %0d", per_kcycle, name,
                     2000 / SLOT_INTERVAL));
  endtask

  string other_orders [$] = '{"windows", "random"};

  // the peak workload, then random closes and peer changes on all 64 peers
  task automatic test_workload();
    longint beat_count;
    longint cycle_count;
    longint per_kcycle;
    longint worst;
    longint expected;
    realtime start_ns;
    string order_alone;
    int phase = 0;
    longint traffic_start = 0;
    plan_t plan;
    int order [$];
    power_up(8);
    load_peers(0, PEERS - 1);
    note("keys of 63 peers loaded");

    // Peers 60 and 61 end a transaction two cycles apart. A last beat of peer 60 with no slot,
    // taken 257 cycles after its own, comes after the idle close and is not counted, but it still
    // writes the peer's state, as any last beat does. That write holds the close's event back two
    // cycles, so that the two closes ask in the same cycle. The plans are added at falling edges.
    // Added at a rising edge, peer 61's plan could meet peer 60's in the driver's first choice,
    // whose random pick then set the order.
    note("idle closes of peers 60 and 61 in one cycle, the first events after reset");
    enable_peer(60);
    enable_peer(61);
    watch_tags('{60, 61});
    @(negedge clk);
    add(60, 2, 0);
    add_zero_beats(60, 1, 1, 0, 256);
    repeat (2) @(negedge clk);
    add(61, 2, 0);
    wait_traffic_quiet();
    if (board[61].transactions[0].end_cycle != board[60].transactions[0].end_cycle + 2
        || zero_taken[60] != board[60].transactions[0].end_cycle + 257)
      fail("bench: peers 60 and 61 did not end two cycles apart with the empty beat 257 cycles after peer 60's");
    round_robin_order(0, '{60, 61}, order);
    check_tag_order("ingress round robin after a core reset", order);

    // peers take turns at ingress, so that none of them waits long enough for an idle close
    round_robin = 1;
    for (int p = 0; p < PEERS - 1; p++) begin
      if (!enabled_state[p])
        enable_peer(p);
      traffic[p] = WORKLOAD;
      if (p == 0)
        traffic_start = cycle;
    end
    wait_cycles(500);

    note("all keys of peer 63 while the other 63 run");
    @(posedge clk);
    measure_beats = 0;
    measure_cycles = 0;
    measuring = 1;
    load_peer(PEERS - 1);
    measuring = 0;
    $display("key load of one peer: %0d beats in %0d cycles", measure_beats, measure_cycles);
    enable_peer(PEERS - 1);
    traffic[PEERS - 1] = WORKLOAD;
    wait_cycles(1000);

    $display("FIGURE slot_interval %0d", SLOT_INTERVAL);

    // +order=NAME measures that order alone and ends the test
    if ($value$plusargs("order=%s", order_alone)) begin
      if (order_alone != "turns" && order_alone != "windows" && order_alone != "random" && order_alone != "pairs")
        abort($sformatf("unknown arrival order %s", order_alone));

      // With +phase=N the order starts from drained peers N cycles after the drain ends. The
      // enables before it follow the fabric clock, whose period is close to two core cycles, so
      // without the drain the traffic starts in only half of the issue calendar's cycles.
      if ($value$plusargs("phase=%d", phase)) begin
        drain();
        wait_cycles(phase);
        foreach (window_fill[p])
          window_fill[p] = 0;
        traffic_start = cycle;
      end
      set_order(order_alone);
      wait_cycles(1000);
      steady_order(order_alone, worst);
      $display("FIGURE beats_per_kcycle %0d", worst);

      // the calendar's own symmetry leaves its phase known modulo a part of its period
      if (calendar_known)
        $display("steady traffic started at calendar cycle %0d, modulo %0d", calendar_cycle(traffic_start) % (CALENDAR / phase_symmetry),
                 CALENDAR / phase_symmetry);
      drain();
      return;
    end

    start_ns = $realtime;
    steady_order("turns", worst);
    $display("FIGURE steady_start_ns %0d", longint'(start_ns));
    $display("FIGURE steady_end_ns %0d", longint'($realtime));

    // below 7 units the calendar, not the credits, sets the rate
    note("one credit short of the loop");
    absorb = 1;
    wait_cycles(200);
    measure(3000, beat_count, cycle_count);
    expected = (link_credits - 1) * 1000 / MIN_CREDITS;
    if (expected > 2000 / SLOT_INTERVAL)
      expected = 2000 / SLOT_INTERVAL;
    per_kcycle = beat_count * 1000 / cycle_count;
    $display("with %0d credits: %0d beats per 1000 cycles, expected %0d", link_credits - 1, per_kcycle, expected);
    if (beat_count > (cycle_count * (link_credits - 1) + MIN_CREDITS - 1) / MIN_CREDITS + 1
        || per_kcycle < expected * 99 / 100)
      fail($sformatf("with %0d credits the rate is %0d beats per 1000 cycles, expected %0d",
                     link_credits - 1, per_kcycle, expected));
    owed++;

    foreach (other_orders[i]) begin
      set_order(other_orders[i]);
      wait_cycles(1000);
      steady_order(other_orders[i], per_kcycle);
      worst = per_kcycle < worst ? per_kcycle : worst;
    end
    $display("FIGURE beats_per_kcycle %0d", worst);

    note("random transactions and closes on all peers");
    round_robin = 0;
    whole_transactions = 0;
    keep_active = 0;
    idle_percent = 5;
    for (int p = 0; p < PEERS; p++) begin
      traffic[p] = RANDOM;
      close_percent[p] = p % 4 == 0 ? 0 : 5 * (p % 4) * (p % 4);
    end
    wait_cycles(1000);

    note("re-key peer 9 with an open window of three transactions, while its further beats are dropped");
    traffic[9] = NONE;
    wait_peer_quiet(9);
    add(9, 2, 0);
    add(9, 3, 0);
    add(9, 1, 0);
    wait_peer_quiet(9);
    traffic[9] = RANDOM;
    disable_peer(9);
    wait_idle(9);
    traffic[9] = NONE;
    wait_peer_quiet(9);
    load_peer(9);
    enable_peer(9);
    traffic[9] = RANDOM;
    wait_cycles(500);

    note("disable in the middle of a transaction, which must still leave whole");
    traffic[17] = NONE;
    wait_peer_quiet(17);
    plan = make_plan(40, 0);
    plan.beat_gap = 40;
    plans[17].push_back(plan);
    wait (in_transaction[17]);
    disable_peer(17);
    if (!command_in_transaction)
      fail("bench: peer 17's transaction ended before its disable was written");
    wait_idle(17);

    note("enable in the middle of a dropped transaction");
    plans[17].push_back(plan);
    wait (in_transaction[17]);
    load_iv(17);
    enable_peer(17);
    if (!command_in_transaction)
      fail("bench: peer 17's dropped transaction ended before its enable was written");
    traffic[17] = RANDOM;
    wait_cycles(1000);
    drain();

    // the packer takes a peer at most every fifth cycle, so each burst stacks up a dozen rows or more
    note("a burst of 16 two-slot beats on each peer in turn");
    for (int p = 0; p < PEERS; p++) begin
      add(p, 32, 1);
      wait_peer_quiet(p);
    end
    drain();

    // The close watch holds one peer's close at a time, so each peer's hold is brought on its own.
    note("a close of every peer held through a credit stall of 100 cycles");
    for (int p = 0; p < PEERS; p++)
      traffic[p] = NONE;
    wait_traffic_quiet();
    for (int p = 0; p < PEERS; p++)
      hold_close(p, 100);
    drain();

    closes_under_traffic();

    note("every peer: a transaction held open past the idle time while its disable is written");
    gap_and_disable_in_transaction();
    check_registers();
  endtask

  // Peers 0 to 23 keep ingress busy while peers 24 to 39 each send one transaction without
  // ig_close and then stop. The windows of 24 to 31 wait for their idle close, and 32 to 39 are
  // disabled 3 to 272 cycles after their last beat.
  task automatic closes_under_traffic();
    longint last_beat [PEERS];
    bit finished [PEERS];
    bit waiting;
    int stuck [$];
    int closed = 0;
    longint longest = 0;
    longint start_cycle;
    longint start_beats;
    longint waited;
    logic [31:0] value;
    int idle_before;

    idle_before = idle_percent;
    idle_percent = 0;
    credit_delay = 1;
    return_jitter = 3;
    start_peers(0, 24, RANDOM, 10);
    wait_cycles(500);
    start_cycle = cycle;
    start_beats = beats;

    note("peers 24 to 31: a transaction of 1 to 3 beats without ig_close each, while 24 peers keep sending");
    for (int p = 24; p < 32; p++)
      add(p, 1 + random_below(6), 0);
    for (int p = 24; p < 32; p++) begin
      wait_peer_quiet(p);
      last_beat[p] = board[p].transactions[$].end_cycle;
      finished[p] = 0;
    end
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int p = 24; p < 32; p++) begin
        if (finished[p])
          continue;
        if (board[p].outstanding() == "") begin
          finished[p] = 1;
          closed++;
          longest = cycle - last_beat[p] > longest ? cycle - last_beat[p] : longest;
        end else if (cycle - last_beat[p] > IDLE_CLOSE_MAX + CLOSE_WAIT_MAX) begin
          finished[p] = 1;
          fail($sformatf("peer %0d: no tag %0d cycles after its last beat, while 24 peers keep sending", p,
                         cycle - last_beat[p]));
        end else begin
          waiting = 1;
        end
      end
    end while (waiting);
    $display("idle closes under traffic: %0d of 8 tags left, the last %0d cycles after its peer's last beat", closed, longest);

    note("peers 32 to 39: a transaction of 1 to 3 beats each, then a disable 3 to 272 cycles after its last beat");
    longest = 0;
    for (int p = 32; p < 40; p++) begin
      add(p, 1 + random_below(6), 0);
      wait_peer_quiet(p);
      wait_cycles(int'(board[p].transactions[$].end_cycle + 3 + random_below(270) - cycle));
      board[p].disable_pending = 1;
      begin_change(p);
      command(DISABLE, 0, p, '0, 0, 0);
      waited = cycle;
      do
        ahb_read(IDLE_LO + 16'(4 * (p / 32)), value);
      while (!value[p % 32] && cycle - waited <= CLOSE_WAIT_MAX);
      waited = cycle - waited;
      if (!value[p % 32]) begin
        fail($sformatf("peer %0d: not idle %0d cycles after its disable, while 24 peers keep sending", p, waited));
        stuck.push_back(p);
        continue;
      end
      longest = waited > longest ? waited : longest;
      wait_command(0);
      changing[p] = 0;
      enabled_state[p] = 0;
      check_enabled(p, 0);
      load_iv(p);
      enable_within(p);
    end
    $display("disables under traffic: %0d of 8 peers read idle, the last %0d cycles after its disable", 8 - stuck.size(), longest);
    $display("peers 0 to 23 sent %0d beats in the %0d cycles of both cases", beats - start_beats, cycle - start_cycle);

    // a peer that never read idle is enabled once the traffic has stopped
    credit_delay = CREDIT_DELAY;
    return_jitter = 0;
    idle_percent = idle_before;
    drain();
    foreach (stuck[i]) begin
      wait_idle(stuck[i]);
      wait_command(0);
      changing[stuck[i]] = 0;
      enabled_state[stuck[i]] = 0;
      load_iv(stuck[i]);
      enable_within(stuck[i]);
    end
  endtask

  // an enable whose command must end within CLOSE_WAIT_MAX cycles
  task automatic enable_within(int peer);
    logic [31:0] value;
    longint start_cycle;
    begin_change(peer);
    command(ENABLE, 0, peer, '0, 0, 0);
    start_cycle = cycle;
    do
      ahb_read(STATUS, value);
    while (value[0] && cycle - start_cycle <= CLOSE_WAIT_MAX);
    if (value[0])
      abort($sformatf("peer %0d: its enable is still busy %0d cycles after the write", peer, cycle - start_cycle));
    changing[peer] = 0;
    enabled_state[peer] = 1;
    iv_fresh[peer] = 0;
    check_enabled(peer, 1);
    check(board[peer].begin_epoch(peer_keys[peer], peer_power[peer][0], peer_iv[peer]));
  endtask

  // how a chosen peer of the closes run ends its window
  localparam int BY_CLOSE = 0;
  localparam int BY_IDLE = 1;
  localparam int BY_DISABLE = 2;

  // a late tag is waited for this long under traffic, so that the run can print how late it was
  localparam longint CLOSE_WAIT_SEEN = 4 * CLOSE_WAIT_MAX;

  // Peers 20 to 31 and 56 to 63 end a window each in every round, by ig_close on its last beat,
  // by the idle time or by a disable, and then send nothing, while the other 44 peers offer a
  // beat in every cycle and each credit comes back 1 to 4 cycles after its beat. Each tag must
  // leave within CLOSE_WAIT_MAX cycles of its window's end: the last beat, the idle close 256
  // cycles after it, or the disable's CMD write. Over three rounds each peer ends a window in
  // each of the three ways.
  task automatic test_closes();
    string kinds [3] = '{"ig_close", "idle close", "disable"};
    bit is_chosen [PEERS];
    int chosen [$];
    int ending [PEERS];
    longint ended [PEERS];
    longint waits [PEERS];
    longint last_out [PEERS];
    longint close_out = 0;
    longint tag_out = 0;
    int late [$];
    longint worst [3] = '{0, 0, 0};
    int counts [3] = '{0, 0, 0};
    longint longest = 0;
    int peer;

    foreach (is_chosen[p]) begin
      is_chosen[p] = (p >= 20 && p < 32) || p >= 56;
      if (is_chosen[p])
        chosen.push_back(p);
    end
    power_up(8);
    load_peers(0, PEERS);
    @(posedge clk);
    clock_stretch = 4.0;
    for (int p = 0; p < PEERS; p++)
      enable_peer(p);
    @(posedge clk);
    clock_stretch = 1.0;
    note("keys of 64 peers loaded and every peer enabled");

    credit_delay = 1;
    return_jitter = 3;
    for (int p = 0; p < PEERS; p++)
      if (!is_chosen[p]) begin
        traffic[p] = RANDOM;
        close_percent[p] = 30;
      end
    wait_cycles(500);

    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: 20 peers end a window each while 44 peers keep ingress busy", round + 1));
      late.delete();
      foreach (chosen[i]) begin
        peer = chosen[i];
        ending[peer] = (i + round) % 3;
        ended[peer] = -1;
        waits[peer] = -1;
        last_out[peer] = -1;
        add(peer, 1 + random_below(6), ending[peer] == BY_CLOSE);
      end

      fork
        // disables, in turn, each 3 to 62 cycles after its peer's last beat or once the bus is free
        begin
          int p;
          foreach (chosen[i]) begin
            p = chosen[i];
            if (ending[p] != BY_DISABLE)
              continue;
            wait_peer_quiet(p);
            wait_cycles(int'(board[p].transactions[$].end_cycle + 3 + longint'(random_below(60)) - cycle));
            board[p].disable_pending = 1;
            begin_change(p);
            command(DISABLE, 0, p, '0, 0, 0);
            ended[p] = cycle;
            wait_command(1);
          end
        end

        // tags
        begin
          int p;
          bit waiting;
          do begin
            wait_cycles(1);
            waiting = 0;
            foreach (chosen[i]) begin
              p = chosen[i];
              if (waits[p] >= 0)
                continue;
              if (ended[p] < 0 && ending[p] != BY_DISABLE && !driving[p] && plans[p].size() == 0)
                ended[p] = ending[p] == BY_IDLE ? board[p].last_slot_cycle + IDLE_CLOSE : board[p].transactions[$].end_cycle;
              if (ended[p] >= 0 && last_out[p] < 0 && board[p].expected.size() == 0)
                last_out[p] = cycle;
              if (ended[p] >= 0 && cycle >= ended[p] && board[p].outstanding() == "")
                waits[p] = cycle - ended[p];
              else if (ended[p] >= 0 && cycle - ended[p] > CLOSE_WAIT_SEEN)
                waits[p] = cycle - ended[p];
              else
                waiting = 1;
            end
          end while (waiting);
        end
      join

      foreach (chosen[i]) begin
        peer = chosen[i];
        counts[ending[peer]]++;
        worst[ending[peer]] = waits[peer] > worst[ending[peer]] ? waits[peer] : worst[ending[peer]];
        longest = waits[peer] > longest ? waits[peer] : longest;
        if (ending[peer] == BY_CLOSE && waits[peer] <= CLOSE_WAIT_SEEN) begin
          close_out = last_out[peer] - ended[peer] > close_out ? last_out[peer] - ended[peer] : close_out;
          tag_out = ended[peer] + waits[peer] - last_out[peer] > tag_out ? ended[peer] + waits[peer] - last_out[peer] : tag_out;
        end
        if (waits[peer] > CLOSE_WAIT_SEEN) begin
          fail($sformatf("peer %0d: no tag %0d cycles after its window ended by %s, while 44 peers keep sending",
                         peer, waits[peer], kinds[ending[peer]]));
          late.push_back(peer);
        end else if (waits[peer] > CLOSE_WAIT_MAX) begin
          fail($sformatf("peer %0d: tag %0d cycles after its window ended by %s, while 44 peers keep sending",
                         peer, waits[peer], kinds[ending[peer]]));
        end
      end

      // a tag that never came leaves once the other peers stop
      if (late.size() > 0) begin
        drain();
        for (int p = 0; p < PEERS; p++)
          if (!is_chosen[p])
            traffic[p] = RANDOM;
      end

      foreach (chosen[i]) begin
        peer = chosen[i];
        if (ending[peer] != BY_DISABLE)
          continue;
        wait_idle(peer);
        changing[peer] = 0;
        enabled_state[peer] = 0;
        load_iv(peer);
        enable_within(peer);
      end
    end

    for (int k = 0; k < 3; k++)
      $display("close wait, %s: %0d windows, the longest %0d cycles from the window's end to its tag", kinds[k],
               counts[k], worst[k]);
    // the close of an ig_close window issues with the window's last slot, 44 cycles before it leaves
    $display("close wait, ig_close: at most %0d cycles from the last beat to the window's last slot at egress, %0d from there to the tag",
             close_out, tag_out);
    $display("close wait at %0d round units: worst %0d cycles (ig_close %0d, idle close %0d, disable %0d), limit %0d",
             tlee_pkg::UNITS, longest, worst[BY_CLOSE], worst[BY_IDLE], worst[BY_DISABLE], CLOSE_WAIT_MAX);
    credit_delay = CREDIT_DELAY;
    return_jitter = 0;
    drain();
  endtask

  // Each peer's last beat is held back until all 64 disables have been written, which takes longer
  // than the idle time. The window must stay open through the gap, every peer must still read as
  // enabled, and each transaction must leave whole in one window that ends at its last slot.
  task automatic gap_and_disable_in_transaction();
    plan_t plan;
    logic [31:0] value;
    int unsigned windows [PEERS];
    longint start_cycle;
    int waited = 0;

    // first beats, with each last beat held until the disables are written
    plan = make_plan(4, 0);
    plan.beat_gap = int'(watchdog_cycles);
    for (int p = 0; p < PEERS; p++) begin
      if (!enabled_state[p])
        fail($sformatf("bench: peer %0d is not enabled before its transaction", p));
      windows[p] = board[p].next_window;
      plans[p].push_back(plan);
    end
    for (int p = 0; p < PEERS; p++) begin
      while (!in_transaction[p]) begin
        wait_cycles(1);
        if (++waited > 2000)
          abort($sformatf("peer %0d never started its transaction", p));
      end
    end
    start_cycle = cycle;

    // disables inside the transactions
    for (int p = 0; p < PEERS; p++) begin
      disable_peer(p);
      if (!command_in_transaction)
        fail($sformatf("bench: peer %0d's transaction ended before its disable was written", p));
    end
    for (int i = 0; i < 2; i++) begin
      ahb_read(ENABLED_LO + 16'(4 * i), value);
      if (value !== '1)
        fail($sformatf("ENABLED word %0d reads %h inside the transactions, where every disable waits for ig_last", i, value));
    end
    if (cycle - start_cycle <= IDLE_CLOSE_MAX)
      fail($sformatf("bench: the transactions were held open for only %0d cycles", cycle - start_cycle));
    $display("transactions held open for %0d cycles while 64 disables were written", cycle - start_cycle);

    // last beats
    foreach (next_beat_at[p])
      next_beat_at[p] = cycle;
    wait_traffic_quiet();
    drain();
    for (int p = 0; p < PEERS; p++)
      if (board[p].next_window != windows[p] + 1)
        fail($sformatf("peer %0d: a transaction with an idle gap and a disable inside it made %0d windows, expected 1",
                       p, board[p].next_window - windows[p]));
  endtask

  task automatic add(int peer, int slots, bit close, int gap = 0);
    plans[peer].push_back(make_plan(slots, close, gap));
  endtask

  // count transactions of the same size, with no close
  task automatic add_fixed(int peer, int slots, int count);
    fixed_slots[peer] = slots;
    fixed_left[peer] = count;
    traffic[peer] = FIXED;
  endtask

  // triples of slots, close and gap
  task automatic add_list(int peer, int list [$]);
    for (int i = 0; i + 2 < list.size(); i += 3)
      add(peer, list[i], list[i+1] != 0, list[i+2]);
  endtask

  // beats with no slot between transactions, the first gap cycles after the peer's last beat
  task automatic add_zero_beats(int peer, int count, bit last, bit close = 0, int gap = 0);
    plan_t plan;
    plan = make_plan(0, close, gap);
    plan.zero_only = 1;
    plan.zero_last = last;
    repeat (count) begin
      plans[peer].push_back(plan);
      plan.gap = 0;
    end
  endtask

  // a transaction whose ig_last comes on a beat of its own with no slot, its beats beat_gap
  // cycles apart
  task automatic add_zero_tail(int peer, int slots, bit close, int beat_gap = 0, int gap = 0);
    plan_t plan;
    plan = make_plan(slots, close, gap);
    plan.zero_tail = 1;
    plan.beat_gap = beat_gap;
    plans[peer].push_back(plan);
  endtask

  task automatic wait_peer_quiet(int peer);
    int waited = 0;
    while (driving[peer] || plans[peer].size() > 0 || traffic[peer] == FIXED) begin
      wait_cycles(1);
      if (++waited > 20000)
        abort($sformatf("peer %0d never finished its transactions", peer));
    end
  endtask

  task automatic wait_traffic_quiet();
    int waited = 0;
    while (!traffic_quiet()) begin
      wait_cycles(1);
      if (++waited > 40000)
        abort("ingress never finished its planned transactions");
    end
  endtask

  // peers that wait together, in the order in which a round robin serves them: each turn takes
  // the first peer above the one served last, and else the lowest
  function automatic void round_robin_order(int last, int waiting [$], ref int order [$]);
    int left [$];
    int index;
    left = waiting;
    left.sort();
    while (left.size() > 0) begin
      index = 0;
      foreach (left[i])
        if (left[i] > last) begin
          index = i;
          break;
        end
      last = left[index];
      order.push_back(last);
      left.delete(index);
    end
  endfunction

  function automatic string peer_list(int peers [$]);
    string text = "";
    foreach (peers[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", peers[i])};
    return text;
  endfunction

  function automatic void watch_tags(int peers [$]);
    tag_order.delete();
    foreach (peers[i])
      order_watched[peers[i]] = 1;
  endfunction

  // a tag of each watched peer, in the order that the rule gives
  task automatic check_tag_order(string rule, int expected [$]);
    int waited = 0;
    while (tag_order.size() < expected.size() && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (peer_list(tag_order) != peer_list(expected))
      fail($sformatf("%s: tags left in the order %s, expected %s", rule, peer_list(tag_order), peer_list(expected)));
    else
      note($sformatf("%s: tags left in the order %s", rule, peer_list(tag_order)));
    foreach (order_watched[p])
      order_watched[p] = 0;
  endtask

  // last beats whose F1 is more than a cycle away (13 and 27 at 7 units), and the served cycles
  // before them
  int straddle_cycles [$];

  function automatic void find_straddles();
    bit straddle [CALENDAR];
    int earlier;
    foreach (straddle[c])
      straddle[c] = 0;
    foreach (f1_after[c])
      if (f1_after[c] > 1) begin
        straddle[c] = 1;
        earlier = (c + CALENDAR - 1) % CALENDAR;
        while (f1_after[earlier] == 0)
          earlier = (earlier + CALENDAR - 1) % CALENDAR;
        straddle[earlier] = 1;
      end
    straddle_cycles.delete();
    foreach (straddle[c])
      if (straddle[c])
        straddle_cycles.push_back(c);
  endfunction

  function automatic string straddle_counts(int half);
    string text = "";
    foreach (straddle_cycles[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d at %0d", sweep_closes[half][straddle_cycles[i]], straddle_cycles[i])};
    return text;
  endfunction

  function automatic bit sweep_half_met(int half);
    foreach (straddle_cycles[i])
      if (sweep_closes[half][straddle_cycles[i]] == 0)
        return 0;
    return 1;
  endfunction

  // distance from a predicted close to the nearest unmet cycle
  function automatic int sweep_distance(int half, int predicted);
    int best = CALENDAR;
    int distance;
    foreach (straddle_cycles[i])
      if (sweep_closes[half][straddle_cycles[i]] == 0) begin
        distance = ((predicted - straddle_cycles[i]) % CALENDAR + CALENDAR) % CALENDAR;
        distance = distance < CALENDAR - distance ? distance : CALENDAR - distance;
        best = distance < best ? distance : best;
      end
    return best;
  endfunction

  // With nothing else in the block, the calendar cycle at which the peer's two transactions start
  // sets the cycle of its close, and the longer variant puts a row ahead of the closing one. Each
  // trial takes the untried start whose close, at the offset seen in the variant's last trial, is
  // nearest to a cycle still unmet.
  task automatic lone_close_sweep(int peer);
    int limit;
    int first;
    int next_half;
    int unsigned window;
    int waited;
    int trials;
    int pick_variant;
    int pick_start;
    int pick_distance;
    int distance;
    bit tried [2][CALENDAR];
    int offset [2];
    bit calibrated [2];
    bit trace;
    trace = $test$plusargs("trace_sweep");
    find_straddles();

    // back-to-back windows carry data in F1
    if (!calendar_known) begin
      for (int round = 0; round < 4 && !calendar_known; round++) begin
        add_list(peer, '{7, 1, 0,  8, 1, 0,  9, 1, 0,  10, 1, 0,  11, 1, 0,  12, 1, 0});
        wait_traffic_quiet();
        wait_cycles(LATENCY + 8);
      end
      drain();
    end
    if (!calendar_known) begin
      fail($sformatf("the calendar phase is unknown after %0d closes", calendar_agreed));
      return;
    end

    // +fault=sweep allows 3 trials a half, too few for four cycles
    limit = fault == "sweep" ? 3 : 2 * CALENDAR;
    sweeping = 1;
    for (int half = 0; half < 2; half++) begin
      foreach (tried[v, c])
        tried[v][c] = 0;
      offset = '{0, 0};
      calibrated = '{0, 0};
      trials = 0;
      while (!sweep_half_met(half) && trials < limit) begin
        pick_variant = -1;
        pick_distance = CALENDAR + 1;
        for (int v = 0; v < 2; v++)
          for (int c = 0; c < CALENDAR; c++) begin
            if (tried[v][c])
              continue;
            distance = sweep_distance(half, c + (calibrated[v] ? offset[v] : offset[1 - v]));
            if (distance < pick_distance) begin
              pick_distance = distance;
              pick_variant = v;
              pick_start = c;
            end
          end
        if (pick_variant < 0)
          break;
        tried[pick_variant][pick_start] = 1;
        trials++;

        // a window of 4 to 7 slots whose last slot is in this half
        next_half = board[peer].last_half == 0 ? 1 : 0;
        first = ((half - next_half + 2) % 2 == 0 ? 2 : 1) + 2 * pick_variant;
        while (calendar_cycle(cycle) != pick_start)
          wait_cycles(1);
        window = board[peer].next_window;
        sweep_last_cycle = -1;
        add_list(peer, '{first, 0, 0,  3, 1, 0});
        wait_traffic_quiet();
        waited = 0;
        while (board[peer].next_window == window) begin
          wait_cycles(1);
          if (++waited > 2000)
            abort($sformatf("peer %0d: window %0d never ended", peer, window));
        end
        if (sweep_last_cycle >= 0 && sweep_last_half == half) begin
          offset[pick_variant] = sweep_last_cycle - pick_start;
          calibrated[pick_variant] = 1;
        end
        if (trace)
          note($sformatf("sweep half %0d trial %0d: %0d slots from calendar cycle %0d, lone close at %0d in half %0d",
                         half, trials, first + 3, pick_start, sweep_last_cycle, sweep_last_half));
      end
      $display("lone closes with the last slot in half %0d by calendar cycle: %s (%0d trials)",
               half, straddle_counts(half), trials);
    end
    drain();
    sweeping = 0;

    $display("%0d closes agreed with the calendar phase, %0d of them with F1 more than a cycle after the last beat",
             calendar_agreed, calendar_late);
    for (int half = 0; half < 2; half++)
      foreach (straddle_cycles[i])
        if (sweep_closes[half][straddle_cycles[i]] == 0)
          fail($sformatf("no lone close with the last slot in half %0d at calendar cycle %0d", half, straddle_cycles[i]));
  endtask

  // Windows closed by last beats without a slot on peers 0 to 3 at once, each peer from an even
  // slot count. The receiver tells from the peer's slot count and the time since its last slot
  // whether the window must end at a slot of kind last or at its tag.
  task automatic zero_slot_closes();
    longint closes_last = 0;
    longint closes_tag = 0;
    longint ignored = 0;
    for (int p = 0; p < 4; p++) begin
      closes_last -= board[p].zero_close_last;
      closes_tag -= board[p].zero_close_tag;
      ignored -= board[p].zero_ignored;
      if (board[p].accepted % 2 == 1)
        add(p, 1, 1);
    end

    note("peer 0: ig_close on beats without a slot after 1 to 4 slots, back to back, and in an empty window");
    add_zero_tail(0, 3, 1);
    add_zero_tail(0, 2, 1);
    add_zero_tail(0, 1, 1);
    add_zero_tail(0, 4, 1);
    add(0, 1, 0);
    add_zero_beats(0, 1, 1, 1);
    add_zero_beats(0, 2, 1, 1);
    add(0, 1, 0);
    add_zero_beats(0, 1, 1, 1);
    add(0, 2, 1);

    note("peer 1: the 16th transaction without a slot, with and without ig_close, and a 16th that ends on one");
    add(1, 1, 0);
    add_zero_beats(1, 15, 1);
    add(1, 3, 0);
    add_zero_beats(1, 14, 1);
    add_zero_beats(1, 1, 1, 1);
    repeat (15)
      add(1, 1, 0);
    add_zero_tail(1, 2, 0);
    add(1, 2, 1);

    note("peer 2: closes 180 and 90 cycles after a lone even slot, and ig_last without a slot 200 and 270 cycles after the last slot");
    add(2, 1, 0);
    add_zero_beats(2, 1, 1, 1, 180);
    add(2, 1, 0);
    add(2, 1, 0);
    add_zero_beats(2, 1, 1, 1, 90);
    add_zero_tail(2, 2, 0, 200);
    add(2, 1, 0, 100);
    add_zero_tail(2, 2, 0, 270);
    add(2, 1, 1, 130);

    note("peer 3: transactions ended by beats without a slot and no ig_close, and such beats without ig_last");
    repeat (3)
      add_zero_tail(3, 2, 0);
    add(3, 1, 1);
    add_zero_tail(3, 3, 0);
    add_zero_beats(3, 3, 0, 1);
    add_zero_beats(3, 1, 1);
    add_zero_beats(3, 1, 1, 1);
    add(3, 2, 1);

    wait_traffic_quiet();
    drain();
    for (int p = 0; p < 4; p++) begin
      closes_last += board[p].zero_close_last;
      closes_tag += board[p].zero_close_tag;
      ignored += board[p].zero_ignored;
    end
    $display("closes by beats without a slot: %0d at a slot of kind last, %0d at the tag, %0d such beats ignored in an empty window",
             closes_last, closes_tag, ignored);
    if (closes_last != 6 || closes_tag != 6 || ignored != 2)
      fail("bench: the closes by beats without a slot were not the 6 at kind last, 6 at the tag and 2 ignored that the case sends");
  endtask

  logic [15:0] zero_reads [$] = '{16'h000, 16'h01c, CMD, 16'h042, 16'h044, 16'h0fc, 16'hfffc};

  task automatic test_windows();
    plan_t plan;
    logic [31:0] value;
    longint beat_count;
    longint start_cycle;
    longint cycle_count;
    power_up(8);
    load_peers(0, 8);
    for (int p = 0; p < 7; p++)
      enable_peer(p);
    late_valid = 1;

    note("windows of 1, 2, 3 and 5 data slots in several splits, then one transaction of 1 to 9 slots per window");
    add_list(0, '{1, 1, 0,  2, 1, 0,  1, 0, 0,  1, 1, 0,  3, 1, 0,  2, 0, 0,  1, 1, 0,  5, 1, 0,  2, 0, 0,  3, 1, 0,
                  1, 0, 0,  1, 0, 0,  1, 0, 0,  1, 0, 0,  1, 1, 0,  4, 0, 0,  1, 1, 0,
                  1, 1, 0,  2, 1, 0,  3, 1, 0,  4, 1, 0,  5, 1, 0,  6, 1, 0,  7, 1, 0,  8, 1, 0,  9, 1, 0});

    note("sixteen transactions with a one-slot 16th close the window on their own");
    add_list(1, '{3, 0, 0,  1, 0, 0,  4, 0, 0,  2, 0, 0,  2, 0, 0,  3, 0, 0,  1, 0, 0,  4, 0, 0,
                  2, 0, 0,  1, 0, 0,  3, 0, 0,  4, 0, 0,  2, 0, 0,  1, 0, 0,  3, 0, 0,  1, 0, 0,
                  2, 0, 0,  2, 0, 0,  1, 0, 0,  4, 0, 0,  3, 0, 0,  1, 0, 0,  2, 0, 0,  4, 0, 0,
                  1, 0, 0,  3, 0, 0,  2, 0, 0,  4, 0, 0,  1, 0, 0,  2, 0, 0,  3, 0, 0,  1, 0, 0,
                  2, 1, 0});

    note("late closes, well inside the idle time");
    add_list(2, '{2, 0, 0,  3, 0, 0,  1, 1, 150,  4, 0, 0,  2, 1, 240,  3, 0, 100,  1, 1, 200});

    note("a peer that stops right after a close");
    add_list(3, '{3, 0, 0,  2, 1, 0});

    note("idle closes, after an even and after an odd slot count, each followed by a new window");
    add_list(4, '{2, 0, 0,  1, 0, 0,  3, 0, 0,  2, 1, 600,  3, 0, 0,  2, 1, 400,  2, 0, 400});

    // The beat with ig_last and ig_close ends the second transaction and its window, and the
    // slot that the driver sends after it makes a transaction of its own.
    note("ig_slots = 0 inside a transaction, with ig_last and ig_close after two slots, and before a first beat");
    plan = make_plan(4, 0);
    plan.zero_beat = 1;
    plans[5].push_back(plan);
    plan = make_plan(3, 0);
    plan.zero_beat = 1;
    plan.zero_last = 1;
    plans[5].push_back(plan);
    plan = make_plan(2, 1);
    plan.zero_beat = 0;
    plans[5].push_back(plan);
    plan = make_plan(2, 1);
    plan.single = 1;
    plan.high = 1;
    plans[5].push_back(plan);

    note("an enable of peer 0, which is enabled already and must change nothing");
    wait_cycles(200);
    command(ENABLE, 0, 0, '0, 0);

    note("peer 7 is disabled, so its beats are dropped and counted");
    add_list(7, '{4, 0, 0,  4, 0, 0,  4, 0, 0});

    wait_traffic_quiet();
    drain();
    if (!expect_ingress_error)
      fail("bench: no ig_slots = 0 beat was accepted");
    check_registers();
    clear_errors();
    check_registers();
    late_valid = 0;

    zero_slot_closes();
    check_registers();
    clear_errors();

    note("one-slot transactions only, at full rate");
    start_peers(0, 7, SINGLE, 20);
    wait_cycles(1500);
    drain();

    note("one peer alone, 200 back-to-back transactions of two beats");
    start_cycle = cycle;
    beat_count = beats;
    add_fixed(6, 4, 200);
    wait_peer_quiet(6);
    $display("one peer: 200 transactions of 4 slots took %0d cycles at ingress, %0d beats",
             cycle - start_cycle, beats - beat_count);
    drain();

    note("reads of write-only, unmapped, unaligned and narrow locations give zero");
    foreach (zero_reads[i]) begin
      ahb_read(zero_reads[i], value);
      if (value !== 0)
        fail($sformatf("a read of 0x%03h gives %h", zero_reads[i], value));
    end
    ahb_read(ID, value, 3'd1);
    if (value !== 0)
      fail($sformatf("a halfword read of ID gives %h", value));

    note("an IV load with a byte write over LOAD1, which must be ignored");
    begin
      logic [255:0] load;
      new_iv(7);
      load = key_load(7, IV_KEY);
      for (int i = 0; i < 7; i++)
        ahb_ops.push_back('{16'(4 * i), 1'b1, load[32*i +: 32], 3'd2});
      ahb_ops.push_back('{16'h004, 1'b1, ~load[63:32], 3'd0});
      ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd7, 4'd0, 4'(IV_KEY)}, 3'd2});
      ahb_run();
      wait_command(1);
    end

    note("an unknown target, which sets cmd_error and not busy");
    expect_cmd_error = 1;
    command(9, 0, 7, '0, 0, 0);
    ahb_read(STATUS, value);
    if (value[0])
      fail("a CMD write with an unknown target set STATUS.busy");

    note("LOAD and CMD writes while busy, which are ignored");
    expect_cmd_overrun = 1;
    for (int i = 0; i < 4; i++)
      ahb_ops.push_back('{16'(4 * i), 1'b1, peer_power[7][2][32*i +: 32], 3'd2});
    ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd7, 4'd0, 4'(HASH_THIRD)}, 3'd2});
    ahb_ops.push_back('{16'h000, 1'b1, ~peer_power[7][2][31:0], 3'd2});
    ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd7, 4'd0, 4'(HASH_FOURTH)}, 3'd2});
    ahb_run();
    wait_command(1);
    check_registers();
    clear_errors();
    check_registers();
    enable_peer(7);
    add_list(7, '{1, 1, 0,  3, 1, 0,  4, 1, 0,  2, 1, 0});
    wait_traffic_quiet();
    drain();

    note("an enable for a peer that is not idle, which stays busy until the peer drains");
    credit_hold = 1;
    start_peers(0, 5, RANDOM, 20);
    wait_cycles(100);
    stop_traffic();
    wait_traffic_quiet();
    add_list(5, '{4, 0, 0,  4, 0, 0,  4, 0, 0});
    wait_peer_quiet(5);
    disable_peer(5);
    begin_change(5);
    command(ENABLE, 0, 5, '0, 0, 0);
    repeat (300) begin
      ahb_read(STATUS, value);
      if (!value[0]) begin
        fail("an enable for a peer that is not idle finished early");
        break;
      end
    end
    credit_hold = 0;
    wait_command(0);
    changing[5] = 0;
    ahb_read(ENABLED_LO, value);
    if (value[5])
      fail("an enable without a fresh IV took effect");
    load_iv(5);
    enable_peer(5);
    add(5, 3, 1);
    wait_traffic_quiet();
    drain();

    note("peer 3 alone: lone closes with the last slot in half 0, then in half 1, at calendar cycles 12, 13, 26 and 27");
    lone_close_sweep(3);
    check_registers();

    // A core reset leaves every other peer at an even slot, so that with peers 0 and 1 busy
    // ig_ready counts on the total of free rows. Staging runs within a few rows of full, so a
    // close owed by a last beat without a slot meets beats that need a row from each pool.
    note("a core reset, then peers 0 and 1 alone");
    pulse_core_reset(4);
    wait_core_up();
    reload_peers(0, 2);
    note("peers 0 and 1: 1 to 5 beats of one or two slots, a third ending in a last beat with no slot and ig_close, credits back a cycle after each beat");
    credit_delay = 1;
    start_peers(0, 2, CLOSING);
    measure(3000, beat_count, cycle_count);
    $display("two peers with staging near full: %0d beats in %0d cycles, ig_ready low in %0d", beat_count, cycle_count,
             measure_not_ready);
    drain();
    credit_delay = CREDIT_DELAY;
    check_registers();
  endtask

  // A peer opens a window with one full row for each credit at hand, so that its closing row
  // finds none left and the window's pair is already fixed. With a row of the next window
  // behind it the close is due, and it waits for a credit until its watch turns into a hold.
  task automatic hold_close(int peer, int stall);
    longint released;
    longint closed;
    int unsigned window;
    int low_run;
    drain();
    check_registers();
    credit_hold = 1;
    window = board[peer].next_window;
    add(peer, 2 * model_credits, 0);
    add(peer, 2, 1);
    add(peer, 2, 0);
    wait_traffic_quiet();
    low_run = 0;
    while (model_credits != 0 && low_run < 1000) begin
      wait_cycles(1);
      low_run++;
    end
    if (model_credits != 0)
      fail($sformatf("bench: %0d credits still at hand after the rows of peer %0d", model_credits, peer));
    wait_cycles(stall);
    if (board[peer].next_window != window)
      fail($sformatf("bench: the close of peer %0d left before any credit was returned", peer));

    released = cycle;
    credit_hold = 0;
    while (board[peer].next_window == window && cycle - released <= CLOSE_LIMIT + LATENCY + CREDIT_SEEN + 1)
      wait_cycles(1);
    closed = cycle;
    if (board[peer].next_window == window) begin
      fail($sformatf("peer %0d: window %0d has no last slot at egress %0d cycles after the credits came back",
                     peer, window, closed - released));
    end else begin
      while (board[peer].untagged.size() > 0 && cycle - closed <= CLOSE_TO_TAG - LATENCY)
        wait_cycles(1);
      if (board[peer].untagged.size() > 0)
        fail($sformatf("peer %0d: no tag of window %0d %0d cycles after its last slot", peer, window, cycle - closed));
      $display("held close: last slot of peer %0d %0d cycles after the credits came back, its tag %0d cycles later",
               peer, closed - released, cycle - closed);
    end
  endtask

  task automatic test_credits();
    logic [31:0] value;
    longint beat_count;
    longint cycle_count;
    int low_run;
    int order [$];
    longint staged;
    link_credits = 0;
    power_up(8);
    load_peers(0, 8);
    for (int p = 0; p < 8; p++)
      enable_peer(p);

    // Peers 2, 0 and 1 end a transaction a cycle apart on the only three credits, and the link
    // holds their returns. Their idle closes are then flushes with no credit at hand, and their
    // tags leave in close order once the credits come back.
    note("idle closes of peers 2, 0 and 1 a cycle apart, flushed with no credit at hand");
    owed += 3;
    while (owed > 0)
      wait_cycles(1);
    credit_hold = 1;
    watch_tags('{2, 0, 1});
    add(2, 2, 0);
    wait_cycles(1);
    add(0, 2, 0);
    wait_cycles(1);
    add(1, 2, 0);
    wait_traffic_quiet();
    if (board[0].transactions[$].end_cycle != board[2].transactions[$].end_cycle + 1
        || board[1].transactions[$].end_cycle != board[2].transactions[$].end_cycle + 2)
      fail("bench: peers 2, 0 and 1 did not end their transactions a cycle apart");
    wait_cycles(int'(IDLE_CLOSE_MAX) + 32);
    if (model_credits != 0)
      fail($sformatf("bench: %0d credits at hand while the idle closes flush, expected none", model_credits));
    absorb = 3;
    credit_hold = 0;
    order.push_back(2);
    round_robin_order(2, '{0, 1}, order);
    check_tag_order("packer round robin of flushes without a credit", order);

    note("staging full with no credits");
    staged = accepted_slots;
    for (int p = 0; p < 8; p++)
      add_fixed(p, 2, 48);
    low_run = 0;
    for (int waited = 0; waited < 4000 && low_run < 300; waited++) begin
      wait_cycles(1);
      low_run = ig_ready === 1'b0 ? low_run + 1 : 0;
    end
    staged = accepted_slots - staged;
    $display("staging: %0d slots accepted with no credits", staged);
    if (low_run < 300 || staged > 256 || staged < 254)
      fail($sformatf("staging took %0d slots with no credits, expected 256 and then ig_ready low", staged));
    owed += int'(MIN_CREDITS);
    wait_traffic_quiet();

    note("a close of peer 5 held through a credit stall of 200 cycles");
    hold_close(5, 200);
    drain();

    note("credit returns held back for 400 cycles, then sent one per cycle");
    start_peers(0, 8, RANDOM, 10);
    wait_cycles(1000);
    credit_hold = 1;
    wait_cycles(100);
    measure(300, beat_count, cycle_count);
    if (beat_count != 0)
      fail($sformatf("%0d beats left while no credit was returned", beat_count));
    credit_hold = 0;
    measure(1000, beat_count, cycle_count);
    $display("after starvation: %0d beats in %0d cycles", beat_count, cycle_count);

    note("returns delayed by 3 to 23 cycles");
    return_jitter = 20;
    measure(2000, beat_count, cycle_count);
    $display("late returns: %0d beats in %0d cycles", beat_count, cycle_count);
    return_jitter = 0;
    drain();
    check_registers();

    note("a burst past the limit of 255");
    owed += 250;
    wait_cycles(400);
    check_registers();
    clear_errors();
    check_registers();

    note("traffic on 255 credits, then back to the minimum");
    start_peers(0, 8, RANDOM, 10);
    measure(1500, beat_count, cycle_count);
    $display("255 credits: %0d beats in %0d cycles", beat_count, cycle_count);
    absorb = 255 - int'(MIN_CREDITS);
    wait_cycles(1000);
    drain();
    check_registers();
  endtask

  task automatic reload_peers(int first, int count);
    for (int p = first; p < first + count; p++) begin
      load_iv(p);
      enable_peer(p);
    end
  endtask

  task automatic core_reset_in_traffic(bit with_fabric);
    logic [31:0] value;
    first_ready_transfer = 0;
    fork
      pulse_core_reset(4);
      if (with_fabric)
        pulse_fabric_reset(4);
      begin
        wait (rst_n === 1'b0 && (!with_fabric || hresetn === 1'b0));
        repeat (4) @(posedge hclk);
        ahb_read(ID, value);
        if (value !== 32'h7ee0_0001)
          fail($sformatf("ID reads %h in the first access after reset", value));
      end
    join
    wait_core_up();
    wait_cycles(2);
    if (!first_ready_transfer)
      fail("no ingress beat was taken in the first cycle of ig_ready after reset");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int base_hclk;
    int entry;
    int crossed = 0;
    int peers [$];
    int targets [$];
    int rounds [$];
    credit_eager = 1;

    note("resets at their minimum length from the start, with an AHB read and an ingress beat waiting");
    add(0, 4, 0);
    power_up(4);
    wait_cycles(2);
    if (!first_ready_transfer)
      fail("no ingress beat was taken in the first cycle of ig_ready after power-up");
    wait_traffic_quiet();
    check_registers();

    for (int p = 0; p < 4; p++)
      load_peer(p);
    for (int p = 0; p < 4; p++) begin
      enable_peer(p);
      traffic[p] = RANDOM;
      close_percent[p] = 20;
    end
    wait_cycles(1500);

    note("core reset alone in mid-traffic");
    core_reset_in_traffic(0);
    stop_traffic();
    wait_traffic_quiet();
    check_registers();
    reload_peers(0, 4);
    start_peers(0, 4, RANDOM, 20);
    wait_cycles(1000);

    note("fabric reset alone in mid-traffic");
    fork
      pulse_fabric_reset(4);
      begin
        wait (hresetn === 1'b0);
        repeat (4) @(posedge hclk);
        ahb_read(ID, value);
        if (value !== 32'h7ee0_0001)
          fail($sformatf("first ID read after fabric reset gives %h", value));
      end
    join
    wait_cycles(1000);

    note("a disable addressed to the slave in fabric reset behind another slave's data phase, which must be refused");
    fork
      pulse_fabric_reset(4);
      begin
        wait (hreset_low >= 2 && ahb_hreadyout === 1'b0);
        bus_peer = 0;
        bus_call(BUS_REFUSED);
      end
    join
    ahb_read(STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS.busy is set after a CMD write that the slave refused in reset");

    note("both together");
    core_reset_in_traffic(1);
    reload_peers(0, 4);
    start_peers(0, 4, RANDOM, 20);
    wait_cycles(800);
    drain();
    for (int p = 0; p < 4; p++) begin
      disable_peer(p);
      wait_idle(p);
    end
    check_registers();

    note("resets in every cycle of a command's crossing between the clocks");
    for (int p = 0; p < 4; p++) begin
      new_key(p);
      for (int round = 1; round <= 14; round++) begin
        peers.push_back(p);
        targets.push_back(ROUND_KEY);
        rounds.push_back(round);
      end
      for (int target = IV_KEY; target <= HASH_FOURTH; target++) begin
        peers.push_back(p);
        targets.push_back(target);
        rounds.push_back(0);
      end
    end
    entry = 0;
    begin
      realtime start;
      start = $realtime;
      sweep_command(peers[0], targets[0], rounds[0]);
      wait_command(1);
      base_hclk = int'(($realtime - start) / HCLK_NS);
      entry++;
    end
    $display("a command with its status polls takes %0d hclk cycles", base_hclk);
    // fabric resets come last, so that the IV loads that they cross are still fresh at the enable
    for (int order = 0; order < 3; order++) begin
      int kind = order == 0 ? 0 : (order == 1 ? 2 : 1);
      int span = kind == 0 ? 2 * base_hclk + 2 : base_hclk + 1;
      for (int delay = 0; delay <= span; delay++) begin
        sweep_command(peers[entry % peers.size()], targets[entry % peers.size()], rounds[entry % peers.size()]);
        entry++;
        crossed++;
        if (kind == 0) begin
          repeat (delay) @(posedge clk);
          pulse_core_reset(4);
          wait_core_up();
        end else begin
          repeat (delay) @(posedge hclk);
          fork
            pulse_fabric_reset(4);
            if (kind == 2)
              pulse_core_reset(4);
          join
          if (kind == 2)
            wait_core_up();
        end
        wait_command(0);

        // both resets together may drop the command, so firmware repeats it
        if (kind == 2) begin
          entry--;
          sweep_command(peers[entry % peers.size()], targets[entry % peers.size()], rounds[entry % peers.size()], 1);
          entry++;
          wait_command(1);
        end
      end
    end
    while (entry < peers.size()) begin
      sweep_command(peers[entry], targets[entry], rounds[entry]);
      wait_command(1);
      entry++;
    end
    $display("resets: %0d commands crossed by a reset", crossed);
    for (int p = 0; p < 4; p++) begin
      if (!iv_fresh[p])
        load_iv(p);
      enable_peer(p);
      traffic[p] = RANDOM;
    end
    wait_cycles(1500);
    drain();
    check_registers();
    $display("ig_ready rose at most %0d cycles after rst_n", ready_delay_max);
  endtask

  task automatic sweep_command(int peer, int target, int round, bit again = 0);
    if (target == IV_KEY && !again)
      new_iv(peer);
    command(target, round, peer, key_load(peer, target, round), load_words(target), 0);
  endtask

  // a transaction of slots whose beats before ig_last carry ig_close
  task automatic add_stray_close(int peer, int slots, bit close);
    plan_t plan;
    plan = make_plan(slots, close);
    plan.stray_close = 1;
    plans[peer].push_back(plan);
  endtask

  task automatic test_ordering();
    logic [31:0] value;
    ahb_burst = 1;
    power_up(8);
    load_peers(0, 4);
    for (int p = 0; p < 4; p++)
      enable_peer(p);
    command(DISABLE, 0, 5, '0, 0);

    note("ig_close on beats before ig_last, which must be ignored");
    add_stray_close(0, 5, 0);
    add_stray_close(0, 6, 0);
    add_stray_close(0, 3, 0);
    add(0, 4, 1);
    add_stray_close(0, 8, 0);
    add_stray_close(0, 5, 1);
    add(0, 2, 0);

    note("a 16th transaction that also carries ig_close ends one window");
    for (int i = 0; i < 15; i++)
      add(1, 1 + i % 4, 0);
    add(1, 2, 1);
    add(1, 3, 1);
    for (int i = 0; i < 15; i++)
      add(1, 1 + i % 3, 0);
    add(1, 1, 1);
    add(1, 1, 1);

    note("new beats about the half-row wait and the idle close, after even and odd slot counts");
    for (int gap = 122; gap < 134; gap++)
      add(gap < 128 ? 0 : 1, 1 + gap % 2, 0, gap);
    for (int gap = 250; gap < 262; gap++)
      add(gap < 256 ? 2 : 3, 1 + gap % 2, 0, gap);
    wait_traffic_quiet();
    drain();
    check_registers();

    // Without ig_last such beats belong to no transaction, so the peers stay at a boundary.
    note("beats with no slot and no ig_last after an odd and an even slot count, which must not hold off the idle close");
    add(0, 3, 0);
    add_zero_beats(0, 320, 0);
    add(0, 2, 1);
    wait_peer_quiet(0);
    add(1, 3, 0);
    add(1, 1, 0);
    add_zero_beats(1, 320, 0);
    add(1, 1, 1);
    wait_traffic_quiet();
    drain();

    note("last beats with no slot up to the 16th transaction, after an odd and an even slot count, then in the empty window");
    add(2, 3, 0);
    add_zero_beats(2, 40, 1);
    add(2, 2, 1);
    add(3, 3, 0);
    add(3, 1, 0);
    add_zero_beats(3, 40, 1);
    add(3, 1, 1);
    wait_traffic_quiet();
    drain();

    note("transactions of 1,024 slots on four peers at once, four times the staging");
    for (int p = 0; p < 4; p++)
      add(p, 1024, p % 2);

    note("a LOAD write read back at once, and reads of other sizes and of byte addresses, give zero");
    ahb_ops.push_back('{16'h008, 1'b1, 32'hdead_beef, 3'd2});
    ahb_ops.push_back('{16'h008, 1'b0, 32'd0, 3'd2});
    ahb_ops.push_back('{ID, 1'b0, 32'd0, 3'd3});
    ahb_ops.push_back('{ID, 1'b0, 32'd0, 3'd4});
    ahb_ops.push_back('{ID + 16'd1, 1'b0, 32'd0, 3'd0});
    ahb_ops.push_back('{STATUS + 16'd2, 1'b0, 32'd0, 3'd1});
    ahb_ops.push_back('{CREDITS + 16'd1, 1'b0, 32'd0, 3'd2});
    ahb_run();
    foreach (ahb_reads[i])
      if (ahb_reads[i] !== 0)
        fail($sformatf("read %0d of the zero list gives %h", i, ahb_reads[i]));

    note("CMD writes of other sizes and at unaligned addresses, which must start nothing");
    ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd5, 4'd0, 4'd9}, 3'd3});
    ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd5, 4'd0, 4'd9}, 3'd4});
    ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd5, 4'd0, 4'd9}, 3'd0});
    ahb_ops.push_back('{CMD + 16'd2, 1'b1, {18'd0, 6'd5, 4'd0, 4'd9}, 3'd2});
    ahb_ops.push_back('{CMD + 16'd1, 1'b1, {18'd0, 6'd5, 4'd0, 4'd9}, 3'd0});
    ahb_run();
    repeat (40) @(posedge hclk);
    ahb_read(STATUS, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("STATUS reads %06b after CMD writes that must be ignored", value[5:0]));

    wait_traffic_quiet();
    drain();
    check_registers();
  endtask

  // enable and status sweeps cut by resets
  task automatic test_crossings();
    logic [31:0] value;
    int busy_reads;
    credit_eager = 1;

    note("both resets at their minimum length from a random start, an ingress beat and an AHB read waiting");
    add(1, 2, 0);
    power_up(4);
    wait_cycles(2);
    if (!first_ready_transfer)
      fail("no ingress beat was taken in the first cycle of ig_ready after power-up");
    load_peer(0);
    load_peer(1);

    // hresetn restarts the status copies, so the enable and the copies keep one phase to it while
    // rst_n moves one clk cycle further in each pass
    note("rst_n alone in each cycle of an enable's crossing and of the status copy, after a fresh IV");
    for (int delay = 0; delay < 48; delay++)
      enable_cut_by_reset(delay, 0);

    note("both resets in the first cycles of an enable");
    for (int delay = 0; delay < 8; delay++)
      enable_cut_by_reset(delay, 1);
    check_registers();

    note("hresetn alone in each cycle of the status copy, under traffic");
    for (int p = 0; p < 2; p++) begin
      load_iv(p);
      enable_peer(p);
    end
    start_peers(0, 2, RANDOM, 20);
    for (int delay = 0; delay < 18; delay++) begin
      repeat (delay) @(posedge hclk);
      fork
        pulse_fabric_reset(4);
        begin
          wait_fabric_reset();
          ahb_read(ENABLED_LO, value);
          while (value !== 32'h0000_0003) begin
            if (since_hreset > 20) begin
              fail($sformatf("ENABLED_LO reads %h %0d hclk cycles after hresetn", value, since_hreset));
              break;
            end
            ahb_read(ENABLED_LO, value);
          end
        end
      join
    end

    stop_traffic();
    drain();
    for (int p = 0; p < 2; p++) begin
      disable_peer(p);
      wait_idle(p);
    end

    note("hresetn alone under an enable that waits for its peer to drain");
    enable_held(1);
    fork
      pulse_fabric_reset(4);
      begin
        wait_fabric_reset();
        ahb_read(STATUS, value);
        if (value[0] !== 1'b1)
          fail($sformatf("STATUS reads %06b in the first access after hresetn, under a command", value[5:0]));
      end
    join
    busy_reads = 0;
    repeat (100) begin
      ahb_read(STATUS, value);
      busy_reads += value[0];
    end
    if (busy_reads != 100)
      fail($sformatf("STATUS.busy fell after hresetn although the peer holds its slots (%0d of 100 reads busy)",
                     busy_reads));
    credit_hold = 0;
    wait_command(0);
    changing[1] = 0;
    check_enabled(1, 0);

    note("rst_n alone under an enable that waits for its peer to drain");
    enable_held(1);
    pulse_core_reset(4);
    wait_core_up();
    wait_command(0);
    changing[1] = 0;
    check_enabled(1, 0);
    drain();
    check_registers();

    note("a scan pass under both resets, then peers loaded and enabled again");
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(2);
    scan_en = 1'b1;
    wait_cycles(8);
    scan_en = 1'b0;
    power_up(8);

    // the memory enables decode from scan flops, so a shift writes chain data into the
    // memories and every peer must be loaded again before it is enabled
    for (int p = 0; p < 2; p++) begin
      load_peer(p);
      enable_peer(p);
    end
    start_peers(0, 2, RANDOM, 20);
    wait_cycles(800);
    drain();
    check_registers();
  endtask

  task automatic test_scan();
    note("a shift of 40 clk cycles from power-on with random scan_in, then both resets");
    scan_shift();
    power_up(8);
    scan_traffic();

    // Staged beats still leave on the credits at hand, so the status that the snapshot copies
    // changes during the shift although the ports take no transfer.
    note("a shift of 40 clk cycles in traffic, with both resets high as a tester holds them, then both resets");
    idle_percent = 100;
    credit_hold = 1;
    scan_shift();
    idle_percent = 0;
    power_up(8);
    scan_traffic();
    drain();
    check_registers();
  endtask

  task automatic scan_traffic();
    load_peers(0, 2);
    for (int p = 0; p < 2; p++)
      enable_peer(p);
    start_peers(0, 2, RANDOM, 20);
    wait_cycles(800);
  endtask

  task automatic scan_shift();
    scan_en = 1'b1;
    repeat (40) begin
      @(negedge clk);
      scan_in = CHAINS'(random64());
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
  endtask

  // rst_n after a fresh IV makes the IV stale, so whatever cycle of the enable it meets, the
  // enable must end and leave the peer disabled
  task automatic enable_cut_by_reset(int delay, bit both);
    logic [31:0] value;
    load_iv(0);
    fork
      pulse_fabric_reset(4);
      begin
        wait_fabric_reset();
        ahb_ops.push_back('{CMD, 1'b1, {18'd0, 6'd0, 4'd0, 4'(ENABLE)}, 3'd2});
        ahb_run();
      end
    join
    repeat (delay) @(posedge clk);
    fork
      pulse_core_reset(4);
      if (both)
        pulse_fabric_reset(4);
      begin
        wait (rst_n === 1'b0);
        add(1, 2, 0);
      end
    join
    first_ready_transfer = 0;
    wait_core_up();
    wait_cycles(2);
    if (!first_ready_transfer)
      fail("no ingress beat was taken in the first cycle of ig_ready after reset");
    wait_command(0);
    ahb_read(ENABLED_LO, value);
    if (value[0] !== 1'b0)
      fail($sformatf("peer 0 is enabled after rst_n %0d cycles into its enable", delay));
  endtask

  // a disabled peer that holds staged slots for want of credits, and an enable written for it
  task automatic enable_held(int peer);
    credit_hold = 1;
    load_iv(peer);
    enable_peer(peer);
    add_fixed(peer, 4, model_credits / 2 + 8);
    wait_peer_quiet(peer);
    disable_peer(peer);
    begin_change(peer);
    command(ENABLE, 0, peer, '0, 0, 0);
  endtask

  // the watchdog allows about twice the cycles that each test takes
  task automatic run_test();
    if (test == "workload")
      watchdog_cycles = 164000 + 6 * longint'(steady_cycles);
    if (test == "closes")
      watchdog_cycles = 150000;
    case (test)
      "workload": test_workload();
      "windows": test_windows();
      "credits": test_credits();
      "resets": test_resets();
      "ordering": test_ordering();
      "crossings": test_crossings();
      "scan": test_scan();
      "closes": test_closes();
      default: abort($sformatf("unknown test %s", test));
    endcase
  endtask

  longint straddles = 0;
  longint tag_ends = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("cycles=%d", steady_cycles));
    void'($value$plusargs("credits=%d", link_credits));
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    derive_calendar();
    for (int p = 0; p < PEERS; p++) begin
      board[p] = new(p);
      enabled_state[p] = 0;
      changing[p] = 0;
      iv_fresh[p] = 0;
      traffic[p] = NONE;
      close_percent[p] = 25;
      fixed_slots[p] = 0;
      fixed_left[p] = 0;
      window_fill[p] = 0;
      hold[p] = 0;
      driving[p] = 0;
      sent_slots[p] = 0;
      sent_beats[p] = 0;
      zero_sent[p] = 0;
      next_beat_at[p] = 0;
      ready_at[p] = 0;
      in_transaction[p] = 0;
      transaction_kept[p] = 0;
      zero_taken[p] = 0;
      order_watched[p] = 0;
      peer_key[p] = '0;
      peer_keys[p] = '0;
      peer_iv[p] = '0;
      for (int i = 0; i < 4; i++)
        peer_power[p][i] = '0;
    end
    self_test();
    run_test();
    foreach (board[p]) begin
      straddles += board[p].straddles;
      tag_ends += board[p].windows_without_last;
    end
    $display("%0d cycles, %0d beats, %0d data slots, %0d tags", cycle, beats, data_slots, tag_beats);
    $display("%0d data slots before the tag of the window before them, %0d windows ended at their tag",
             straddles, tag_ends);
    $display("%0d closes with a visible F1 agreed with the calendar phase, %0d of them F1 more than a cycle after the last beat, %0d without a visible F1",
             calendar_agreed, calendar_late, calendar_unseen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
