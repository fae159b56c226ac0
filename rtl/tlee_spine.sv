module tlee_spine
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // core reset, from a synchronizer beside each partition
  input  logic                 part_rst_n [PARTS],

  // slot bus root, both halves
  input  logic                 root_pair,
  input  logic [PEER_BITS-1:0] root_peer,
  input  logic [1:0]           root_valid,
  input  logic [1:0][1:0]      root_kind,
  input  logic [1:0][1:0]      root_lane,
  input  logic [1:0]           root_emit,
  input  logic [1:0]           root_emit_h4,
  input  logic [1:0][127:0]    root_cb,

  // plaintext from the staging banks, as read
  input  logic [127:0]         stage_read_data [2],

  // to and from the partitions, partition 0 in the north
  output logic                 slot_valid [PARTS],
  output logic [PEER_BITS-1:0] slot_peer [PARTS],
  output logic [1:0]           slot_kind [PARTS],
  output logic [1:0]           slot_lane [PARTS],
  output logic                 slot_emit [PARTS],
  output logic                 slot_emit_h4 [PARTS],
  output logic [127:0]         slot_cb [PARTS],
  output logic [127:0]         text_data [PARTS],
  input  logic                 out_valid [PARTS],
  input  logic [1:0]           out_kind [PARTS],
  input  logic [127:0]         out_data [PARTS],
  input  logic                 part_valid [PARTS],
  input  logic [PEER_BITS-1:0] part_peer [PARTS],
  input  logic [127:0]         part_data [PARTS],
  output logic                 kl_valid [PARTS],
  output logic [3:0]           kl_target [PARTS],
  output logic [PEER_BITS-1:0] kl_peer [PARTS],
  output logic [1:0]           kl_word [PARTS],
  output logic [127:0]         kl_data [PARTS],
  input  logic                 kl_done [PARTS],

  // ciphertext and partials at the top, by half
  output logic [1:0]           top_out_valid,
  output logic [1:0][1:0]      top_out_kind,
  output logic [1:0][127:0]    top_out_data,
  output logic [1:0]           top_part_valid,
  output logic [1:0]           top_part_pair,
  output logic [1:0][PEER_BITS-1:0] top_part_peer,
  output logic [1:0][127:0]    top_part_data,

  // key-load bus from the south end
  input  logic                 south_kl_valid,
  input  logic [3:0]           south_kl_target,
  input  logic [PEER_BITS-1:0] south_kl_peer,
  input  logic [1:0]           south_kl_word,
  input  logic [127:0]         south_kl_data,
  output logic                 south_kl_done_all
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (part_rst_n[0] === 1'b0)
      checking <= 1'b1;

  typedef struct packed {
    logic                 pair;
    logic [PEER_BITS-1:0] peer;
    logic [1:0]           kind;
    logic [1:0]           lane;
    logic                 emit;
    logic                 emit_h4;
    logic [127:0]         cb;
  } slot_t;

  // Slot and text buses run down one chain per half. Stage s sits beside
  // partition s - 1, and partition p takes its half's stage p + 1. The chain
  // of half 1 goes from the stage beside partition 1 straight to the one
  // beside partition 3, so that partition 3 is spine_down(3) stages down.
  function automatic int down_from(input int half, input int stage);
    return (half == 1 && stage == PARTS) ? stage - 2 : stage - 1;
  endfunction

  logic   down_valid [2][1:PARTS];
  slot_t  down_slot [2][1:PARTS];
  logic [127:0] text_root [2];
  logic [127:0] text_stage [2][1:PARTS];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      text_root[h] <= stage_read_data[h];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_chain
    for (genvar s = 1; s <= PARTS; s++) begin : g_stage
      localparam int FROM = down_from(h, s);

      logic   valid_in;
      slot_t  slot_in;
      logic [127:0] text_in;

      if (FROM == 0) begin : g_root
        assign valid_in = root_valid[h];
        assign slot_in = {root_pair, root_peer, root_kind[h], root_lane[h], root_emit[h], root_emit_h4[h], root_cb[h]};
        assign text_in = text_root[h];
      end else begin : g_next
        assign valid_in = down_valid[h][FROM];
        assign slot_in = down_slot[h][FROM];
        assign text_in = text_stage[h][FROM];
      end

      always_ff @(posedge clk) begin
        if (!part_rst_n[s-1]) begin
          down_valid[h][s] <= 1'b0;
        end else begin
          down_valid[h][s] <= valid_in;
        end
      end

      always_ff @(posedge clk) begin
        down_slot[h][s] <= slot_in;
        text_stage[h][s] <= text_in;
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_down
    localparam int HALF = p % 2;
    localparam int STAGE = p + 1;
    slot_t tap;
    assign tap = down_slot[HALF][STAGE];
    assign slot_valid[p] = down_valid[HALF][STAGE] & (tap.pair == 1'(p / 2));
    assign slot_peer[p] = tap.peer;
    assign slot_kind[p] = tap.kind;
    assign slot_lane[p] = tap.lane;
    assign slot_emit[p] = tap.emit;
    assign slot_emit_h4[p] = tap.emit_h4;
    assign slot_cb[p] = tap.cb;
    assign text_data[p] = text_stage[HALF][STAGE];
  end

  // Ciphertext and partials climb spine_up(p) stages from partition p, so
  // that every round trip takes SPINE_TRIP cycles. The stages of a line are
  // spread evenly up to the top, and each takes the reset of the partition
  // beside which it sits.
  typedef struct packed {
    logic                 valid;
    logic [1:0]           kind;
    logic [127:0]         data;
  } out_t;

  typedef struct packed {
    logic                 valid;
    logic [PEER_BITS-1:0] peer;
    logic [127:0]         data;
  } part_t;

  out_t  out_top [PARTS];
  part_t part_top [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_up
    localparam int UP = spine_up(p);
    logic [UP-1:0] out_valid_line;
    logic [UP-1:0] part_valid_line;
    out_t          out_line [UP];
    part_t         part_line [UP];

    for (genvar s = 0; s < UP; s++) begin : g_valid
      localparam int BESIDE = ((p + 1) * (UP - s)) / UP > 0 ? ((p + 1) * (UP - s)) / UP - 1 : 0;
      logic out_in;
      logic part_in;

      if (s == 0) begin : g_first
        assign out_in = out_valid[p];
        assign part_in = part_valid[p];
      end else begin : g_next
        assign out_in = out_valid_line[s-1];
        assign part_in = part_valid_line[s-1];
      end

      always_ff @(posedge clk) begin
        if (!part_rst_n[BESIDE]) begin
          out_valid_line[s] <= 1'b0;
          part_valid_line[s] <= 1'b0;
        end else begin
          out_valid_line[s] <= out_in;
          part_valid_line[s] <= part_in;
        end
      end
    end

    always_ff @(posedge clk) begin
      out_line[0] <= '{valid: 1'b0, kind: out_kind[p], data: out_data[p]};
      part_line[0] <= '{valid: 1'b0, peer: part_peer[p], data: part_data[p]};
      for (int s = 1; s < UP; s++) begin
        out_line[s] <= out_line[s-1];
        part_line[s] <= part_line[s-1];
      end
    end

    always_comb begin
      out_top[p] = out_line[UP-1];
      out_top[p].valid = out_valid_line[UP-1];
      part_top[p] = part_line[UP-1];
      part_top[p].valid = part_valid_line[UP-1];
    end
  end

  // one pair per cycle arrives at the top
  for (genvar h = 0; h < 2; h++) begin : g_merge
    out_t  out_low;
    out_t  out_high;
    part_t part_low;
    part_t part_high;
    assign out_low = out_top[h];
    assign out_high = out_top[h+2];
    assign part_low = part_top[h];
    assign part_high = part_top[h+2];
    assign top_out_valid[h] = out_low.valid | out_high.valid;
    assign top_out_kind[h] = out_high.valid ? out_high.kind : out_low.kind;
    assign top_out_data[h] = out_high.valid ? out_high.data : out_low.data;
    assign top_part_valid[h] = part_low.valid | part_high.valid;
    assign top_part_pair[h] = part_high.valid;
    assign top_part_peer[h] = part_high.valid ? part_high.peer : part_low.peer;
    assign top_part_data[h] = part_high.valid ? part_high.data : part_low.data;

    pairs_apart: assert property (@(posedge clk) disable iff (part_rst_n[0] !== 1'b1 || !checking)
      !(out_low.valid && out_high.valid) && !(part_low.valid && part_high.valid));
  end

  // Key-load bus climbs from the south, partition 3 first. Its data is
  // loaded only behind a write, so those stages run on gated clocks.
  logic                 kl_line_valid [PARTS];
  logic [3:0]           kl_line_target [PARTS];
  logic [PEER_BITS-1:0] kl_line_peer [PARTS];
  logic [1:0]           kl_line_word [PARTS];
  logic [127:0]         kl_line_data [PARTS];

  for (genvar s = 0; s < PARTS; s++) begin : g_kl_valid
    logic valid_in;

    if (s == 0) begin : g_first
      assign valid_in = south_kl_valid;
    end else begin : g_next
      assign valid_in = kl_line_valid[s-1];
    end

    always_ff @(posedge clk) begin
      if (!part_rst_n[PARTS-1-s]) begin
        kl_line_valid[s] <= 1'b0;
      end else begin
        kl_line_valid[s] <= valid_in;
      end
    end
  end

  for (genvar s = 0; s < PARTS; s++) begin : g_kl
    logic                 gated_clk;
    logic                 load;
    logic [3:0]           target_in;
    logic [PEER_BITS-1:0] peer_in;
    logic [1:0]           word_in;
    logic [127:0]         data_in;
    logic [3:0]           target_q;
    logic [PEER_BITS-1:0] peer_q;
    logic [1:0]           word_q;
    logic [127:0]         data_q;

    if (s == 0) begin : g_first
      assign load = south_kl_valid;
      assign target_in = south_kl_target;
      assign peer_in = south_kl_peer;
      assign word_in = south_kl_word;
      assign data_in = south_kl_data;
    end else begin : g_next
      assign load = kl_line_valid[s-1];
      assign target_in = kl_line_target[s-1];
      assign peer_in = kl_line_peer[s-1];
      assign word_in = kl_line_word[s-1];
      assign data_in = kl_line_data[s-1];
    end

    tlee_icg u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      target_q <= target_in;
      peer_q <= peer_in;
      word_q <= word_in;
      data_q <= data_in;
    end

    assign kl_line_target[s] = target_q;
    assign kl_line_peer[s] = peer_q;
    assign kl_line_word[s] = word_q;
    assign kl_line_data[s] = data_q;
    assign kl_valid[PARTS-1-s] = kl_line_valid[s];
    assign kl_target[PARTS-1-s] = target_q;
    assign kl_peer[PARTS-1-s] = peer_q;
    assign kl_word[PARTS-1-s] = word_q;
    assign kl_data[PARTS-1-s] = data_q;
  end

  // Done pulses take p + 1 stages from partition p to the register that
  // collects them, which sits between u_part1 and u_part2. A key write waits
  // for an empty ring position, so these counts set when it is acknowledged.
  logic [PARTS-1:0] done_south;
  logic [PARTS-1:0] done_seen;

  for (genvar p = 0; p < PARTS; p++) begin : g_done
    localparam int DONE = p + 1;
    logic [DONE-1:0] done_line;

    for (genvar s = 0; s < DONE; s++) begin : g_stage
      logic done_in;

      if (s == 0) begin : g_first
        assign done_in = kl_done[p];
      end else begin : g_next
        assign done_in = done_line[s-1];
      end

      always_ff @(posedge clk) begin
        if (!part_rst_n[p]) begin
          done_line[s] <= 1'b0;
        end else begin
          done_line[s] <= done_in;
        end
      end
    end

    assign done_south[p] = done_line[DONE-1];
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n[2]) begin
      done_seen <= '0;
      south_kl_done_all <= 1'b0;
    end else begin
      south_kl_done_all <= &(done_seen | done_south);
      if (&(done_seen | done_south)) begin
        done_seen <= '0;
      end else begin
        done_seen <= done_seen | done_south;
      end
    end
  end

endmodule
