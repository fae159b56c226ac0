module tlee_ctrblk
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 init_done,

  // beat in its counter-read cycle
  input  beat_t                beat,

  // IV and round key 0 loads
  input  logic                 iv_wr_valid,
  input  logic [PEER_BITS-1:0] iv_wr_peer,
  input  logic [255:0]         iv_wr_data,
  output logic                 iv_wr_done,

  // slot bus root, both halves, in SLOT_CYCLE
  output logic                 root_pair,
  output logic [PEER_BITS-1:0] root_peer,
  output logic [1:0]           root_valid,
  output logic [1:0][1:0]      root_kind,
  output logic [1:0][1:0]      root_lane,
  output logic [1:0]           root_emit,
  output logic [1:0]           root_emit_h4,
  output logic [1:0][127:0]    root_cb,

  // close record for finalization
  output logic                 close_valid,
  output logic [PEER_BITS-1:0] close_peer,
  output logic [1:0]           close_last,
  output logic [3:0]           close_lanes,
  output logic [COUNT_BITS-1:0] close_count
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  typedef struct packed {
    logic [31:0]           window;
    logic [COUNT_BITS-1:0] count;
  } counter_t;

  localparam int WORD_SPARE = 64 - $bits(counter_t);

  function automatic logic reads(input beat_t value);
    return value.valid & ((|value.data) | value.tag | value.mask | value.close);
  endfunction

  // ctr_mem: cleared after reset, then one read and at most one write per beat
  logic [PEER_BITS:0]    init_count;
  logic                  ctr_write;
  logic [PEER_BITS-1:0]  ctr_write_peer;
  counter_t              ctr_write_value;
  logic [63:0]           ctr_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (!init_count[PEER_BITS]) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign init_done = init_count[PEER_BITS];

  logic                  upd_valid;
  logic [PEER_BITS-1:0]  upd_peer;
  counter_t              upd_value;

  assign ctr_write = !init_done | upd_valid;
  assign ctr_write_peer = init_done ? upd_peer : init_count[PEER_BITS-1:0];
  assign ctr_write_value = init_done ? upd_value : '0;

  tlee_regfile_64x64 u_ctr_mem (
    .clk           (clk),
    .read_enable   (reads(beat)),
    .read_address  (beat.peer),
    .read_data     (ctr_read_data),
    .write_enable  (ctr_write),
    .write_address (ctr_write_peer),
    .write_data    ({{WORD_SPARE{1'b0}}, ctr_write_value})
  );

  // iv_mem is read beside ctr_mem, and written in a cycle without a read
  logic         iv_read;
  logic         iv_write;
  logic [255:0] iv_read_data;

  assign iv_read = reads(beat);
  assign iv_write = iv_wr_valid & !iv_read & !iv_wr_done;

  tlee_ram7_64x256 u_iv_mem (
    .clk        (clk),
    .enable     (iv_read | iv_write),
    .write      (iv_write),
    .address    (iv_write ? iv_wr_peer : beat.peer),
    .write_data (iv_wr_data),
    .read_data  (iv_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iv_wr_done <= 1'b0;
    end else begin
      iv_wr_done <= iv_write;
    end
  end

  // read data registered
  beat_t        beat_d;
  beat_t        beat_d_q;
  logic         beat_d_valid;
  beat_t        beat_m;
  beat_t        beat_m_q;
  logic         beat_m_valid;
  counter_t     stored;
  logic [255:0] iv_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_d_valid <= 1'b0;
      beat_m_valid <= 1'b0;
    end else begin
      beat_d_valid <= beat.valid;
      beat_m_valid <= beat_d.valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_d_q <= beat;
    beat_m_q <= beat_d;
    stored <= counter_t'(ctr_read_data[$bits(counter_t)-1:0]);
    iv_q <= iv_read_data;
  end

  always_comb begin
    beat_d = beat_d_q;
    beat_d.valid = beat_d_valid;
    beat_m = beat_m_q;
    beat_m.valid = beat_m_valid;
  end

  // Forward the updates that the read missed: those of the three beats
  // before, newest first. The peers are compared a cycle ahead, against the
  // updates as they will stand when the beat takes its word.
  logic                 hist_valid [2];
  logic [PEER_BITS-1:0] hist_peer [2];
  counter_t             hist_value [2];
  counter_t             current;
  logic                 next_write;
  logic                 match_upd;
  logic                 match_hist [2];
  logic                 window_upd;
  logic                 window_hist [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_upd <= 1'b0;
      match_hist[0] <= 1'b0;
      match_hist[1] <= 1'b0;
    end else begin
      match_upd <= next_write && beat_m.peer == beat_d.peer;
      match_hist[0] <= upd_valid && upd_peer == beat_d.peer;
      match_hist[1] <= hist_valid[0] && hist_peer[0] == beat_d.peer;
    end
  end

  // a copy of the selects for the window, which feeds the IV sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_upd <= 1'b0;
      window_hist[0] <= 1'b0;
      window_hist[1] <= 1'b0;
    end else begin
      window_upd <= next_write && beat_m.peer == beat_d.peer;
      window_hist[0] <= upd_valid && upd_peer == beat_d.peer;
      window_hist[1] <= hist_valid[0] && hist_peer[0] == beat_d.peer;
    end
  end

  logic [COUNT_BITS-1:0] current_count;
  logic [31:0]           current_window;

  always_comb begin
    current_count = stored.count;
    if (match_hist[1]) begin
      current_count = hist_value[1].count;
    end
    if (match_hist[0]) begin
      current_count = hist_value[0].count;
    end
    if (match_upd) begin
      current_count = upd_value.count;
    end
  end

  always_comb begin
    current_window = stored.window;
    if (window_hist[1]) begin
      current_window = hist_value[1].window;
    end
    if (window_hist[0]) begin
      current_window = hist_value[0].window;
    end
    if (window_upd) begin
      current_window = upd_value.window;
    end
  end

  assign current = '{window: current_window, count: current_count};

  // Counters of both halves, each as a small step from the stored word,
  // so that no two increments are chained.
  logic [1:0]            step0;
  logic [1:0]            step1;
  logic [1:0]            step_total;
  logic [COUNT_BITS-1:0] count0;
  logic [COUNT_BITS-1:0] count1;
  logic [COUNT_BITS-1:0] block0;
  logic [COUNT_BITS-1:0] block1;
  counter_t              next_value;

  assign step0 = 2'(beat_m.data[0] & beat_m.fresh[0]);
  assign step_total = step0 + 2'(beat_m.data[1] & beat_m.fresh[1]);
  assign step1 = step_total;

  always_comb begin
    count0 = current.count;
    block0 = '0;
    if (beat_m.data[0]) begin
      count0 = beat_m.fresh[0] ? COUNT_BITS'(1) : current.count + COUNT_BITS'(1);
      block0 = beat_m.fresh[0] ? COUNT_BITS'(2) : current.count + COUNT_BITS'(2);
    end

    count1 = count0;
    block1 = '0;
    if (beat_m.data[1]) begin
      if (beat_m.fresh[1]) begin
        count1 = COUNT_BITS'(1);
        block1 = COUNT_BITS'(2);
      end else if (beat_m.data[0] && beat_m.fresh[0]) begin
        count1 = COUNT_BITS'(2);
        block1 = COUNT_BITS'(3);
      end else if (beat_m.data[0]) begin
        count1 = current.count + COUNT_BITS'(2);
        block1 = current.count + COUNT_BITS'(3);
      end else begin
        count1 = current.count + COUNT_BITS'(1);
        block1 = current.count + COUNT_BITS'(2);
      end
    end

    next_write = beat_m.valid & ((|beat_m.data) | beat_m.mask);
    next_value.window = beat_m.mask ? '1 : current.window + 32'(step_total);
    next_value.count = beat_m.mask ? '0 : count1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      hist_valid[0] <= 1'b0;
      hist_valid[1] <= 1'b0;
    end else begin
      upd_valid <= next_write;
      hist_valid[0] <= upd_valid;
      hist_valid[1] <= hist_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    upd_peer <= beat_m.peer;
    upd_value <= next_value;
    hist_peer[0] <= upd_peer;
    hist_value[0] <= upd_value;
    hist_peer[1] <= hist_peer[0];
    hist_value[1] <= hist_value[0];
  end

  // close record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= beat_m.valid & beat_m.close;
    end
  end

  always_ff @(posedge clk) begin
    close_peer <= beat_m.peer;
    close_last <= beat_m.close_last;
    close_lanes <= beat_m.close_lanes;
    if (beat_m.ends[1]) begin
      close_count <= count1;
    end else if (beat_m.ends[0]) begin
      close_count <= count0;
    end else begin
      close_count <= current.count;
    end
  end

  // Counter blocks {IV_w, counter} xor K0, with J0 for tag and mask slots.
  // IV[31:0] + w is formed here, and the half's own step added next.
  logic [1:0]           x_valid;
  logic                 x_pair;
  logic [PEER_BITS-1:0] x_peer;
  logic [1:0][1:0]      x_kind;
  logic [1:0][1:0]      x_lane;
  logic [1:0]           x_emit;
  logic [1:0]           x_emit_h4;
  logic [31:0]          x_base;
  logic [1:0][1:0]      x_step;
  logic [1:0][31:0]     x_block;
  logic [63:0]          x_top;
  logic [31:0]          x_key;
  logic [95:0]          iv;
  logic [127:0]         key0;

  assign iv = iv_q[95:0];
  assign key0 = iv_q[223:96];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 2'b00;
    end else begin
      x_valid <= beat_m.valid ? beat_m.slot : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    x_pair <= beat_m.pair;
    x_peer <= beat_m.peer;
    x_kind <= beat_m.kind;
    x_lane <= beat_m.lane;
    x_emit <= beat_m.emit;
    x_emit_h4 <= beat_m.emit_h4;
    x_top <= iv[95:32] ^ key0[127:64];
    x_key <= key0[63:32];
    x_base <= beat_m.mask ? iv[31:0] : iv[31:0] + current.window;
    if (beat_m.tag || beat_m.mask) begin
      x_step[0] <= 2'(beat_m.tag & !beat_m.tag_next);
      x_block[0] <= 32'd1 ^ key0[31:0];
    end else begin
      x_step[0] <= step0;
      x_block[0] <= 32'(block0) ^ key0[31:0];
    end
    x_step[1] <= step1;
    x_block[1] <= 32'(block1) ^ key0[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 2'b00;
    end else begin
      root_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_pair <= x_pair;
    root_peer <= x_peer;
    root_kind <= x_kind;
    root_lane <= x_lane;
    root_emit <= x_emit;
    root_emit_h4 <= x_emit_h4;
    for (int h = 0; h < 2; h++) begin
      root_cb[h] <= {x_top, (x_base + 32'(x_step[h])) ^ x_key, x_block[h]};
    end
  end

  // no counter block repeats for a peer between enables: windows rise, and
  // counters rise within a window
  logic [31:0]           window0;
  logic [31:0]           window1;

  assign window0 = current.window + 32'(step0);
  assign window1 = current.window + 32'(step1);

  logic [31:0]           seen_window [PEERS];
  logic [COUNT_BITS-1:0] seen_block [PEERS];
  logic [PEERS-1:0]      seen_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_any <= '0;
    end else if (beat_m.valid) begin
      if (beat_m.mask) begin
        seen_any[beat_m.peer] <= 1'b0;
      end else if (beat_m.data[1]) begin
        seen_any[beat_m.peer] <= 1'b1;
        seen_window[beat_m.peer] <= window1;
        seen_block[beat_m.peer] <= block1;
      end else if (beat_m.data[0]) begin
        seen_any[beat_m.peer] <= 1'b1;
        seen_window[beat_m.peer] <= window0;
        seen_block[beat_m.peer] <= block0;
      end
    end
  end

  counter_fresh: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    beat_m.valid && beat_m.data[0] && seen_any[beat_m.peer] |->
      (window0 == seen_window[beat_m.peer] + 32'd1 && beat_m.fresh[0])
      || (window0 == seen_window[beat_m.peer] && block0 > seen_block[beat_m.peer]));
  counter_fresh_odd: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    beat_m.valid && beat_m.data[1] && !beat_m.data[0] && seen_any[beat_m.peer] |->
      (window1 == seen_window[beat_m.peer] + 32'd1 && beat_m.fresh[1])
      || (window1 == seen_window[beat_m.peer] && block1 > seen_block[beat_m.peer]));
  counter_in_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    beat_m.valid && (&beat_m.data) |-> {window1, block1} > {window0, block0});
  matches_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    match_upd == (upd_valid && upd_peer == beat_m.peer)
    && window_upd == match_upd && window_hist[0] == match_hist[0] && window_hist[1] == match_hist[1]
    && match_hist[0] == (hist_valid[0] && hist_peer[0] == beat_m.peer)
    && match_hist[1] == (hist_valid[1] && hist_peer[1] == beat_m.peer));
  // a window holds at most 16 transactions of at most 4,096 slots
  localparam int WINDOW_SLOTS = WINDOW_TRANSACTIONS * 4096;

  window_slots_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    next_write && !beat_m.mask |-> next_value.count <= COUNT_BITS'(WINDOW_SLOTS));
  read_during_init: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) reads(beat) |-> init_done);

endmodule
