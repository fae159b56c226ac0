module tlee_ghash_lane
  import tlee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // slot entering its last-but-one round
  input  logic         tap_valid,
  input  slot_meta_t   tap_meta,

  // the same slot's ciphertext, four cycles later
  input  logic [127:0] cipher,

  // H^4 load
  input  logic         h4_load,
  input  logic [PEER_BITS-1:0] h4_peer,
  input  logic [127:0] h4_data,
  output logic         h4_written,

  // partial
  output logic         part_valid,
  output logic [PEER_BITS-1:0] part_peer,
  output logic [127:0] part_data
);

  // checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released
  logic checking = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      checking <= 1'b1;

  // acc_mem holds {H^4, X} for each peer. A slot reads its peer's word when it
  // enters round 13, and the new word is ready five cycles later. It is written
  // in the first cycle without a read, older words first, so one word can be
  // held back while the calendar gives this partition slots in adjacent cycles.

  typedef struct packed {
    logic [PEER_BITS-1:0] peer;
    logic [1:0] lane;
    logic emit;
    logic emit_h4;
  } operation_t;

  logic         access;
  operation_t   tap_op;
  logic         fetch_valid;
  operation_t   fetch_op;
  logic         merge_valid;
  operation_t   merge_op;
  logic [255:0] word_q;
  logic         operand_valid;
  operation_t   operand_op;
  logic [127:0] operand_x;
  logic [127:0] operand_h4;
  logic         update_valid;
  operation_t   update_op;
  logic [127:0] update_x;
  logic [127:0] update_h4;
  logic [127:0] product;
  logic [127:0] x_next;
  logic         result_valid;
  logic [PEER_BITS-1:0] result_peer;
  logic [255:0] result_word;
  logic         held_valid;
  logic [PEER_BITS-1:0] held_peer;
  logic [255:0] held_word;
  logic         held_load;
  logic         held_clk;
  logic         written_valid;
  logic [PEER_BITS-1:0] written_peer;
  logic [127:0] written_x;
  logic         write_held;
  logic         write_result;
  logic         write_h4;
  logic         write;
  logic [PEER_BITS-1:0] address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic         match_update;
  logic         match_result;
  logic         match_held;
  logic         match_written;
  logic [127:0] x_stored;

  function automatic logic writes(input operation_t operation);
    return operation.lane != LANE_NONE;
  endfunction

  always_comb begin
    tap_op.peer = tap_meta.peer;
    tap_op.lane = tap_meta.lane;
    tap_op.emit = tap_meta.emit;
    tap_op.emit_h4 = tap_meta.emit_h4;
  end

  assign access = tap_valid && (writes(tap_op) || tap_op.emit);

  // acc_mem port
  assign write_held = !access && held_valid;
  assign write_result = !access && !held_valid && result_valid;
  assign write_h4 = !access && !held_valid && !result_valid && h4_load;
  assign write = write_held | write_result | write_h4;
  assign h4_written = write_h4;

  always_comb begin
    if (access) begin
      address = tap_op.peer;
    end else if (held_valid) begin
      address = held_peer;
    end else if (result_valid) begin
      address = result_peer;
    end else begin
      address = h4_peer;
    end
  end

  always_comb begin
    if (held_valid) begin
      write_data = held_word;
    end else if (result_valid) begin
      write_data = result_word;
    end else begin
      write_data = {h4_data, 128'd0};
    end
  end

  tlee_ram7_64x256 u_acc_mem (
    .clk        (clk),
    .enable     (access | write),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      fetch_valid <= access;
      merge_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_op <= tap_op;
    merge_op <= fetch_op;
    word_q <= read_data;
  end

  // Bypass the words that acc_mem does not hold yet, newest first. The word
  // written in the cycle after the read is missed by it, so it is kept for a
  // cycle too.
  assign match_update = update_valid && writes(update_op) && update_op.peer == merge_op.peer;
  assign match_result = result_valid && result_peer == merge_op.peer;
  assign match_held = held_valid && held_peer == merge_op.peer;
  assign match_written = written_valid && written_peer == merge_op.peer;

  always_comb begin
    if (match_result) begin
      x_stored = result_word[127:0];
    end else if (match_held) begin
      x_stored = held_word[127:0];
    end else if (match_written) begin
      x_stored = written_x;
    end else begin
      x_stored = word_q[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_op <= merge_op;
    operand_x <= match_update ? x_next : x_stored;
    operand_h4 <= word_q[255:128];
  end

  // multiply by H^4
  tlee_gf_mult u_mult (
    .clk     (clk),
    .a       (operand_x),
    .b       (operand_h4),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_op <= operand_op;
    update_x <= operand_x;
    update_h4 <= operand_h4;
  end

  // lane operation
  always_comb begin
    case (update_op.lane)
      LANE_STEP: x_next = product ^ cipher;
      LANE_RESTART: x_next = cipher;
      LANE_CLEAR: x_next = '0;
      default: x_next = update_x;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      result_valid <= update_valid && writes(update_op);
      part_valid <= update_valid && (update_op.emit || update_op.emit_h4);
    end
  end

  // emit alone sends the partial held before this slot, with emit_h4 times
  // H^4, and emit_h4 alone sends the updated partial
  always_ff @(posedge clk) begin
    result_peer <= update_op.peer;
    result_word <= {update_h4, x_next};
    part_peer <= update_op.peer;
    part_data <= update_op.emit_h4 ? (update_op.emit ? product : x_next) : update_x;
  end

  // write buffer
  assign held_load = result_valid && (access || held_valid);

  tlee_icg u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (access) begin
      held_valid <= held_valid | result_valid;
    end else begin
      held_valid <= held_valid & result_valid;
    end
  end

  always_ff @(posedge held_clk) begin
    held_peer <= result_peer;
    held_word <= result_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    written_peer <= address;
    written_x <= write_data[127:0];
  end

  // the calendar never brings one peer back after one cycle, and never gives
  // the buffer a second word while it is full
  peer_one_cycle_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    !(merge_valid && operand_valid && operand_op.peer == merge_op.peer));
  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
    !(access && held_valid && result_valid));

endmodule
