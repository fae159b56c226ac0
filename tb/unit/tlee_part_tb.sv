module tlee_part_tb;
  import tlee_pkg::*;

  localparam int PEER_COUNT = 6;
  localparam int LATE_PEER = PEER_COUNT - 1;
  localparam int TRAFFIC_CYCLES = 2000;
  localparam int LATE_LOAD_CYCLE = 300;
  localparam int HISTORY = 64;

  // published figures: FIPS-197 appendix C.3, and test case 14 of the GCM
  // specification (McGrew and Viega), whose key, IV and plaintext are zero
  localparam logic [255:0] FIPS_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;
  localparam logic [127:0] GCM14_H = 128'hdc95c078a2408989ad48a21492842087;
  localparam logic [127:0] GCM14_CIPHER = 128'hcea7403d4d606b6e074ec5d3baf39d18;
  localparam logic [127:0] GCM14_TAG = 128'hd0d1c8a799996bf0265b98b5d48ab919;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;
  logic slot_valid;
  logic [PEER_BITS-1:0] slot_peer;
  logic [1:0] slot_kind;
  logic [1:0] slot_lane;
  logic slot_emit;
  logic slot_emit_h4;
  logic [127:0] slot_cb;
  logic [127:0] text_data;
  logic out_valid;
  logic [PEER_BITS-1:0] out_peer;
  logic [1:0] out_kind;
  logic [127:0] out_data;
  logic part_valid;
  logic [PEER_BITS-1:0] part_peer;
  logic [127:0] part_data;
  logic kl_valid;
  logic [3:0] kl_target;
  logic [PEER_BITS-1:0] kl_peer;
  logic [1:0] kl_word;
  logic [127:0] kl_data;
  logic kl_done;

  always #1 clk = ~clk;

  tlee_part dut (.*);

  // AES-256 and GHASH model

  logic [7:0] sbox_table [256];

  function automatic logic [7:0] field_multiply(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] result = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (y[i]) result ^= x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return result;
  endfunction

  task automatic build_sbox();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse = 8'd0;
      logic [7:0] result;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (field_multiply(8'(value), 8'(candidate)) == 8'd1) inverse = 8'(candidate);
      end
      result = 8'h63;
      for (int shift = 0; shift < 5; shift++) begin
        result ^= (inverse << shift) | (inverse >> (8 - shift));
      end
      sbox_table[value] = result;
    end
  endtask

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  typedef logic [127:0] schedule_t [15];

  function automatic schedule_t expand_key(input logic [255:0] key);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] round_constant = 8'h01;
    schedule_t keys;
    for (int i = 0; i < 8; i++) words[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {round_constant, 24'd0};
        round_constant = field_multiply(round_constant, 8'h02);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int round = 0; round < 15; round++) begin
      keys[round] = {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
    end
    return keys;
  endfunction

  function automatic logic [7:0] state_byte(input logic [127:0] state, input int index);
    return state[127 - 8 * index -: 8];
  endfunction

  // rounds 1 to 14 of a block that already holds round key 0
  function automatic logic [127:0] encrypt_rounds(input logic [127:0] state, input schedule_t keys);
    logic [127:0] next;
    for (int round = 1; round <= ROUNDS; round++) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          next[127 - 8 * (4 * column + row) -: 8] = sbox_table[state_byte(state, 4 * ((column + row) % 4) + row)];
        end
      end
      if (round < ROUNDS) begin
        state = next;
        for (int column = 0; column < 4; column++) begin
          logic [7:0] b0, b1, b2, b3;
          b0 = state_byte(state, 4 * column);
          b1 = state_byte(state, 4 * column + 1);
          b2 = state_byte(state, 4 * column + 2);
          b3 = state_byte(state, 4 * column + 3);
          next[127 - 32 * column -: 32] = {
            field_multiply(b0, 8'h02) ^ field_multiply(b1, 8'h03) ^ b2 ^ b3,
            b0 ^ field_multiply(b1, 8'h02) ^ field_multiply(b2, 8'h03) ^ b3,
            b0 ^ b1 ^ field_multiply(b2, 8'h02) ^ field_multiply(b3, 8'h03),
            field_multiply(b0, 8'h03) ^ b1 ^ b2 ^ field_multiply(b3, 8'h02)};
        end
      end
      state = next ^ keys[round];
    end
    return state;
  endfunction

  function automatic logic [127:0] encrypt(input logic [127:0] block, input schedule_t keys);
    return encrypt_rounds(block ^ keys[0], keys);
  endfunction

  // SP 800-38D algorithm 1, with bit 127 as the first bit of the block
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  // peers

  logic [PEER_BITS-1:0] peer_id [PEER_COUNT];
  schedule_t peer_keys [PEER_COUNT];
  logic [127:0] peer_h4 [PEER_COUNT];
  logic [127:0] peer_x [PEER_COUNT];
  logic peer_ready [PEER_COUNT];

  // expected outputs by cycle
  logic expect_out [HISTORY];
  logic [PEER_BITS-1:0] expect_out_peer [HISTORY];
  logic [1:0] expect_out_kind [HISTORY];
  logic [127:0] expect_out_data [HISTORY];
  logic expect_part [HISTORY];
  logic [PEER_BITS-1:0] expect_part_peer [HISTORY];
  logic [127:0] expect_part_data [HISTORY];
  logic text_scheduled [HISTORY];
  logic [127:0] text_value [HISTORY];
  logic [127:0] part_seen [HISTORY];

  // key loads
  typedef struct packed {
    logic [3:0] target;
    logic [PEER_BITS-1:0] peer;
    logic [1:0] word;
    logic [127:0] data;
  } load_t;

  load_t load_queue [$];
  logic load_outstanding = 1'b0;
  logic empty_slot_owed = 1'b0;
  int load_wait;

  // directed slots ahead of the random traffic
  typedef struct packed {
    int peer_index;
    logic [1:0] kind;
    logic [1:0] lane;
    logic emit;
    logic emit_h4;
    logic [127:0] block;
    logic text_fixed;
    logic [127:0] text;
  } slot_t;

  slot_t directed [$];

  int cycle = 0;
  int errors = 0;
  int slots_sent = 0;
  int outputs_checked = 0;
  int partials_checked = 0;
  int loads_done = 0;
  int late_loads_done = 0;
  logic issued [HISTORY];
  int last_issue = -100;
  int last_peer_index = -1;
  string break_mode = "";
  int bypass_hits [5];
  int held_loads = 0;
  logic [127:0] fips_seen;
  logic [127:0] mask14_seen;
  logic [127:0] tag14_partial;
  int fips_cycle = -1;
  int mask14_cycle = -1;
  int tag14_cycle = -1;
  int update14_cycle = -1;
  logic [127:0] update14_partial;
  // partials checked by emission code and lane operation
  int code_checked [4];
  int updated_checked [4];
  logic [1:0] expect_part_code [HISTORY];
  logic [1:0] expect_part_lane [HISTORY];

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, text);
  endtask

  // At 7 units the pair's calendar of 28 cycles. With fewer units a slot enters
  // at most once per slot interval, where no slot comes round to unit 0.
  function automatic logic calendar_free(input int at);
    if (UNITS == 7) return (at % 28 < 13 && at % 2 == 0) || (at % 28 > 14 && at % 2 == 1);
    if (at - last_issue < SLOT_INTERVAL) return 1'b0;
    for (int lap = 1; lap <= (ROUNDS - 1) / UNITS; lap++) begin
      if (at - 2 * UNITS * lap >= 0 && issued[(at - 2 * UNITS * lap) % HISTORY]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Slots off the calendar for the break modes, at 7 units: one onto a
  // returning slot, and a burst of adjacent slots that acc_mem can't absorb,
  // after which the ring is left to empty.
  function automatic logic slot_allowed(input int at);
    case (break_mode)
      "calendar": return calendar_free(at) || at == 2 * UNITS;
      "burst": return at < 10 || (at >= 40 && calendar_free(at));
      default: return calendar_free(at);
    endcase
  endfunction

  task automatic queue_keys(input int index);
    load_t load;
    for (int round = 1; round <= ROUNDS; round++) begin
      load.target = 4'(round_unit(round));
      load.peer = peer_id[index];
      load.word = 2'(round_word(round));
      load.data = peer_keys[index][round];
      if (break_mode == "key" && index == 0 && round == 9) load.data[77] = ~load.data[77];
      load_queue.push_back(load);
    end
    load.target = KL_ACC;
    load.word = 2'd0;
    load.data = peer_h4[index];
    load_queue.push_back(load);
  endtask

  task automatic send_slot(input slot_t slot);
    int index = slot.peer_index;
    logic [127:0] keystream;
    logic [127:0] text;
    logic [127:0] result;
    int out_at = (cycle + PART_LATENCY) % HISTORY;
    int part_at = (cycle + PART_PARTIAL_LATENCY) % HISTORY;
    int text_at = (cycle + PART_TEXT_OFFSET) % HISTORY;

    slot_valid = 1'b1;
    slot_peer = peer_id[index];
    slot_kind = slot.kind;
    slot_lane = slot.lane;
    slot_emit = slot.emit;
    slot_emit_h4 = slot.emit_h4;
    slot_cb = slot.block;

    keystream = encrypt_rounds(slot.block, peer_keys[index]);
    text = slot.text_fixed ? slot.text : {$urandom, $urandom, $urandom, $urandom};
    text_scheduled[text_at] = 1'b1;
    text_value[text_at] = text;
    result = slot.kind == KIND_DATA ? keystream ^ text : keystream;

    if (expect_out[out_at]) fail("bench: two outputs in one cycle");
    expect_out[out_at] = 1'b1;
    expect_out_peer[out_at] = peer_id[index];
    expect_out_kind[out_at] = slot.kind;
    expect_out_data[out_at] = result;

    // emission codes {emit, emit_h4}: 10 held partial, 11 held partial times H^4, 01 updated partial
    if (slot.emit) begin
      expect_part[part_at] = 1'b1;
      expect_part_peer[part_at] = peer_id[index];
      expect_part_data[part_at] = slot.emit_h4 ? gf_multiply(peer_x[index], peer_h4[index]) : peer_x[index];
      expect_part_code[part_at] = {slot.emit, slot.emit_h4};
      expect_part_lane[part_at] = slot.lane;
    end

    case (slot.lane)
      LANE_STEP: peer_x[index] = gf_multiply(peer_x[index], peer_h4[index]) ^ result;
      LANE_RESTART: peer_x[index] = result;
      LANE_CLEAR: peer_x[index] = '0;
      default: ;
    endcase

    if (!slot.emit && slot.emit_h4) begin
      if (slot.lane == LANE_NONE) fail("bench: updated partial asked of a slot with no lane operation");
      expect_part[part_at] = 1'b1;
      expect_part_peer[part_at] = peer_id[index];
      expect_part_data[part_at] = peer_x[index];
      expect_part_code[part_at] = 2'b01;
      expect_part_lane[part_at] = slot.lane;
    end

    issued[cycle % HISTORY] = 1'b1;
    last_issue = cycle;
    last_peer_index = index;
    slots_sent++;
  endtask

  function automatic slot_t random_slot();
    slot_t slot;
    int pick;
    do begin
      if (last_peer_index >= 0 && $urandom_range(3) == 0) begin
        slot.peer_index = last_peer_index;
      end else begin
        slot.peer_index = $urandom_range(PEER_COUNT - 1);
      end
    end while (!peer_ready[slot.peer_index] ||
               (slot.peer_index == last_peer_index && last_issue == cycle - 1 && break_mode != "peer"));
    pick = $urandom_range(9);
    slot.kind = pick < 7 ? KIND_DATA : (pick < 9 ? KIND_MASK : KIND_FLUSH);
    pick = $urandom_range(9);
    slot.lane = pick < 5 ? LANE_STEP : (pick < 7 ? LANE_RESTART : (pick < 8 ? LANE_CLEAR : LANE_NONE));
    // updated partial only with a lane operation
    pick = $urandom_range(7);
    {slot.emit, slot.emit_h4} = pick < 4 ? 2'b00 : (pick == 4 ? 2'b10 : (pick == 5 ? 2'b11 : 2'b01));
    if (slot.lane == LANE_NONE && {slot.emit, slot.emit_h4} == 2'b01) slot.emit_h4 = 1'b0;
    slot.block = {$urandom, $urandom, $urandom, $urandom};
    slot.text_fixed = 1'b0;
    slot.text = '0;
    return slot;
  endfunction

  task automatic check_outputs();
    int at = cycle % HISTORY;
    if (expect_out[at]) begin
      if (out_valid !== 1'b1 || out_peer !== expect_out_peer[at] || out_kind !== expect_out_kind[at]) begin
        fail($sformatf("out: valid %b peer %0d kind %0d, expected peer %0d kind %0d", out_valid, out_peer, out_kind,
                       expect_out_peer[at], expect_out_kind[at]));
      end else if (expect_out_kind[at] != KIND_FLUSH && out_data !== expect_out_data[at]) begin
        fail($sformatf("out_data %h, expected %h", out_data, expect_out_data[at]));
      end
      outputs_checked++;
      expect_out[at] = 1'b0;
    end else if (out_valid !== 1'b0) begin
      fail("out_valid without a slot");
    end
    if (expect_part[at]) begin
      if (part_valid !== 1'b1 || part_peer !== expect_part_peer[at] || part_data !== expect_part_data[at]) begin
        fail($sformatf("partial: valid %b peer %0d data %h, expected peer %0d data %h", part_valid, part_peer,
                       part_data, expect_part_peer[at], expect_part_data[at]));
      end
      partials_checked++;
      code_checked[expect_part_code[at]]++;
      if (expect_part_code[at] == 2'b01) updated_checked[expect_part_lane[at]]++;
      expect_part[at] = 1'b0;
    end else if (part_valid !== 1'b0) begin
      fail("part_valid without an emit");
    end
    part_seen[at] = part_data;
  endtask

  // model self-check against the published figures
  task automatic check_model();
    schedule_t keys;
    logic [127:0] h;
    logic [127:0] x;
    keys = expand_key(FIPS_KEY);
    if (encrypt(FIPS_PLAIN, keys) != FIPS_CIPHER) fail("model: FIPS-197 C.3");
    keys = expand_key('0);
    h = encrypt('0, keys);
    if (h != GCM14_H) fail("model: GCM test case 14 H");
    if (encrypt({96'd0, 32'd2}, keys) != GCM14_CIPHER) fail("model: GCM test case 14 ciphertext");
    x = gf_multiply(GCM14_CIPHER, h);
    x = gf_multiply(x ^ {64'd0, 64'd128}, h);
    if ((x ^ encrypt({96'd0, 32'd1}, keys)) != GCM14_TAG) fail("model: GCM test case 14 tag");
  endtask

  // which source the lane's bypass took, newest first, then acc_mem
  always @(negedge clk) begin
    if (rst_n && dut.u_lane.merge_valid) begin
      if (dut.u_lane.match_update) bypass_hits[0]++;
      else if (dut.u_lane.match_result) bypass_hits[1]++;
      else if (dut.u_lane.match_held) bypass_hits[2]++;
      else if (dut.u_lane.match_written) bypass_hits[3]++;
      else bypass_hits[4]++;
    end
    if (rst_n && dut.u_lane.held_load) held_loads++;
  end

  initial begin
    logic [127:0] h;
    slot_t slot;

    // +break=key|calendar|peer|burst|load feeds one bad input, which must fail
    // (the last four at 7 units, where the calendar has adjacent slots)
    void'($value$plusargs("break=%s", break_mode));
    build_sbox();
    check_model();

    // peer 0 has the FIPS-197 key and peer 1 the all-zero key of GCM test
    // case 14, whose lane is loaded with H itself so that the partition
    // computes that test's GHASH
    for (int index = 0; index < PEER_COUNT; index++) begin
      logic [255:0] key;
      logic unique_id;
      do begin
        peer_id[index] = 6'($urandom_range(PEERS - 1));
        unique_id = 1'b1;
        for (int other = 0; other < index; other++) begin
          if (peer_id[other] == peer_id[index]) unique_id = 1'b0;
        end
      end while (!unique_id);
      key = index == 0 ? FIPS_KEY : (index == 1 ? 256'd0 : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      peer_keys[index] = expand_key(key);
      h = encrypt('0, peer_keys[index]);
      peer_h4[index] = index == 1 ? h : gf_multiply(gf_multiply(h, h), gf_multiply(h, h));
      peer_x[index] = '0;
      peer_ready[index] = 1'b0;
    end

    for (int at = 0; at < HISTORY; at++) begin
      expect_out[at] = 1'b0;
      expect_part[at] = 1'b0;
      text_scheduled[at] = 1'b0;
      issued[at] = 1'b0;
    end

    for (int index = 0; index < LATE_PEER; index++) queue_keys(index);

    // FIPS-197 block, then J0, C1, the length block and the emit of test case 14
    slot = '{peer_index: 0, kind: KIND_MASK, lane: LANE_NONE, emit: 1'b0, emit_h4: 1'b0,
             block: FIPS_PLAIN ^ peer_keys[0][0], text_fixed: 1'b0, text: '0};
    directed.push_back(slot);
    slot = '{peer_index: 1, kind: KIND_MASK, lane: LANE_NONE, emit: 1'b0, emit_h4: 1'b0,
             block: {96'd0, 32'd1} ^ peer_keys[1][0], text_fixed: 1'b0, text: '0};
    directed.push_back(slot);
    slot = '{peer_index: 1, kind: KIND_DATA, lane: LANE_RESTART, emit: 1'b0, emit_h4: 1'b0,
             block: {96'd0, 32'd2} ^ peer_keys[1][0], text_fixed: 1'b1, text: '0};
    directed.push_back(slot);
    slot = '{peer_index: 1, kind: KIND_DATA, lane: LANE_STEP, emit: 1'b0, emit_h4: 1'b1,
             block: {96'd0, 32'd3} ^ peer_keys[1][0], text_fixed: 1'b1,
             text: encrypt({96'd0, 32'd3}, peer_keys[1]) ^ {64'd0, 64'd128}};
    directed.push_back(slot);
    slot = '{peer_index: 1, kind: KIND_FLUSH, lane: LANE_CLEAR, emit: 1'b1, emit_h4: 1'b1,
             block: '0, text_fixed: 1'b0, text: '0};
    directed.push_back(slot);

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    slot_valid = 1'b0;
    slot_peer = '0;
    slot_kind = '0;
    slot_lane = '0;
    slot_emit = 1'b0;
    slot_emit_h4 = 1'b0;
    slot_cb = '0;
    text_data = '0;
    kl_valid = 1'b0;
    kl_target = '0;
    kl_peer = '0;
    kl_word = '0;
    kl_data = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // load the first peers on an empty ring
    while (load_queue.size() > 0) begin
      automatic load_t load = load_queue.pop_front();
      @(negedge clk);
      kl_valid = 1'b1;
      kl_target = load.target;
      kl_peer = load.peer;
      kl_word = load.word;
      kl_data = load.data;
      @(negedge clk);
      kl_valid = break_mode == "load";
      @(negedge clk);
      kl_valid = 1'b0;
      load_wait = 0;
      while (kl_done !== 1'b1) begin
        @(negedge clk);
        if (++load_wait > 100) begin
          fail("key load not done");
          break;
        end
      end
      loads_done++;
    end
    for (int index = 0; index < LATE_PEER; index++) peer_ready[index] = 1'b1;

    // traffic on the ring's calendar
    for (cycle = 0; cycle < TRAFFIC_CYCLES + 40; cycle++) begin
      @(negedge clk);
      check_outputs();
      if (cycle == fips_cycle) fips_seen = out_data;
      if (cycle == mask14_cycle) mask14_seen = out_data;
      if (cycle == tag14_cycle) tag14_partial = part_seen[cycle % HISTORY];
      if (cycle == update14_cycle) update14_partial = part_seen[cycle % HISTORY];

      text_data = text_scheduled[cycle % HISTORY] ? text_value[cycle % HISTORY] : {$urandom, $urandom, $urandom, $urandom};
      text_scheduled[cycle % HISTORY] = 1'b0;

      // the last peer is loaded while the others run, one empty slot per write
      kl_valid = 1'b0;
      if (cycle == LATE_LOAD_CYCLE) queue_keys(LATE_PEER);
      if (load_outstanding && kl_done === 1'b1) begin
        load_outstanding = 1'b0;
        late_loads_done++;
        if (load_queue.size() == 0) peer_ready[LATE_PEER] = 1'b1;
      end
      if (load_outstanding && cycle - load_wait > 200) begin
        fail("key load during traffic not done");
        load_outstanding = 1'b0;
      end
      if (!load_outstanding && load_queue.size() > 0 && cycle < TRAFFIC_CYCLES) begin
        automatic load_t load = load_queue.pop_front();
        kl_valid = 1'b1;
        kl_target = load.target;
        kl_peer = load.peer;
        kl_word = load.word;
        kl_data = load.data;
        load_outstanding = 1'b1;
        empty_slot_owed = 1'b1;
        load_wait = cycle;
      end

      slot_valid = 1'b0;
      issued[cycle % HISTORY] = 1'b0;
      if (cycle < TRAFFIC_CYCLES && slot_allowed(cycle)) begin
        if (empty_slot_owed) begin
          empty_slot_owed = 1'b0;
          issued[cycle % HISTORY] = 1'b1;
          last_issue = cycle;
        end else begin
          if (directed.size() > 0 && break_mode != "burst") begin
            slot = directed.pop_front();
            if (slot.peer_index == 0) fips_cycle = cycle + PART_LATENCY;
            if (slot.peer_index == 1 && slot.kind == KIND_MASK) mask14_cycle = cycle + PART_LATENCY;
            if (slot.peer_index == 1 && slot.emit) tag14_cycle = cycle + PART_PARTIAL_LATENCY;
            if (slot.peer_index == 1 && !slot.emit && slot.emit_h4) update14_cycle = cycle + PART_PARTIAL_LATENCY;
          end else begin
            slot = random_slot();
          end
          if (break_mode == "peer" && cycle == 28) slot.peer_index = last_peer_index;
          send_slot(slot);
        end
      end
    end

    if (fips_seen !== FIPS_CIPHER) fail($sformatf("FIPS-197 C.3 block: %h", fips_seen));
    if ((tag14_partial ^ mask14_seen) !== GCM14_TAG) fail($sformatf("GCM test case 14 tag: %h", tag14_partial ^ mask14_seen));
    // the length block's step emits C1 H xor L
    if (update14_partial !== (gf_multiply(GCM14_CIPHER, GCM14_H) ^ {64'd0, 64'd128}))
      fail($sformatf("GCM test case 14 updated partial: %h", update14_partial));
    for (int at = 0; at < HISTORY; at++) begin
      if (expect_out[at] || expect_part[at]) fail("output missing at the end");
    end
    if (late_loads_done != ROUNDS + 1) fail($sformatf("%0d of %0d loads during traffic done", late_loads_done, ROUNDS + 1));

    $display("bypass from the multiplier %0d, result %0d, buffer %0d, last write %0d, acc_mem %0d; buffer loads %0d",
             bypass_hits[0], bypass_hits[1], bypass_hits[2], bypass_hits[3], bypass_hits[4], held_loads);
    // with fewer units slots are three or four cycles apart, so the
    // multiplier's bypass and the write buffer see little or no use there
    if (bypass_hits[4] == 0 || bypass_hits[1] + bypass_hits[3] == 0) fail("acc_mem or the result bypass was not used");
    if (UNITS == 7 && (bypass_hits[0] == 0 || bypass_hits[1] == 0 || bypass_hits[2] == 0 || bypass_hits[3] == 0)) begin
      fail("a bypass path was not taken");
    end
    $display("partials checked by emission code: held %0d, held times H^4 %0d, updated %0d (after a step %0d, restart %0d, clear %0d)",
             code_checked[2], code_checked[3], code_checked[1], updated_checked[LANE_STEP],
             updated_checked[LANE_RESTART], updated_checked[LANE_CLEAR]);
    if (code_checked[1] == 0 || code_checked[2] == 0 || code_checked[3] == 0 ||
        updated_checked[LANE_STEP] == 0 || updated_checked[LANE_RESTART] == 0 || updated_checked[LANE_CLEAR] == 0)
      fail("an emission code or an updated partial after a lane operation was not checked");
    $display("units %0d: %0d slots, %0d outputs and %0d partials checked, %0d + %0d key loads, %0d errors",
             UNITS, slots_sent, outputs_checked, partials_checked, loads_done, late_loads_done, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
