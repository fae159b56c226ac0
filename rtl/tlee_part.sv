module tlee_part
  import tlee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // slot bus
  input  logic         slot_valid,
  input  logic [PEER_BITS-1:0] slot_peer,
  input  logic [1:0]   slot_kind,
  input  logic [1:0]   slot_lane,
  input  logic         slot_emit,
  input  logic         slot_emit_h4,
  input  logic [127:0] slot_cb,

  // text bus
  input  logic [127:0] text_data,

  // ciphertext bus
  output logic         out_valid,
  output logic [PEER_BITS-1:0] out_peer,
  output logic [1:0]   out_kind,
  output logic [127:0] out_data,

  // partial bus
  output logic         part_valid,
  output logic [PEER_BITS-1:0] part_peer,
  output logic [127:0] part_data,

  // key-load bus
  input  logic         kl_valid,
  input  logic [3:0]   kl_target,
  input  logic [PEER_BITS-1:0] kl_peer,
  input  logic [1:0]   kl_word,
  input  logic [127:0] kl_data,
  output logic         kl_done
);

  // Checks begin with the first reset, because a random start state can
  // begin with the synchronized reset already released. A scan shift loads
  // the top's registers that drive these ports, so checks stop while scan_en
  // is high and begin again with the next reset.
  logic checking = 1'b0;

  always @(posedge clk)
    if (scan_en === 1'b1)
      checking <= 1'b0;
    else if (rst_n === 1'b0)
      checking <= 1'b1;

  // Every 128-bit bus carries a GCM block with its first bit in bit 127, so
  // byte 0 is bits 127:120. The GHASH lane takes bit 127 as the coefficient
  // of x^0.

  logic         entry_valid;
  logic [PEER_BITS-1:0] entry_peer;
  logic [1:0]   entry_kind;
  logic [1:0]   entry_lane;
  logic         entry_emit;
  logic         entry_emit_h4;
  slot_meta_t   entry_meta;
  logic [127:0] entry_block;
  logic         exit_valid;
  slot_meta_t   exit_meta;
  logic [127:0] exit_keystream;
  logic         tap_valid;
  slot_meta_t   tap_meta;
  logic         load_pending;
  logic [3:0]   load_target;
  logic [PEER_BITS-1:0] load_peer;
  logic [1:0]   load_word;
  logic [127:0] load_data;
  logic         load_clk;
  logic         load_to_unit;
  logic         load_to_acc;
  logic         load_nowhere;
  logic         unit_written;
  logic         acc_written;
  logic         load_done;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // slot input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_peer <= slot_peer;
    entry_kind <= slot_kind;
    entry_lane <= slot_lane;
    entry_emit <= slot_emit;
    entry_emit_h4 <= slot_emit_h4;
    entry_block <= slot_cb;
  end

  always_comb begin
    entry_meta.lap = '0;
    entry_meta.peer = entry_peer;
    entry_meta.kind = entry_kind;
    entry_meta.lane = entry_lane;
    entry_meta.emit = entry_emit;
    entry_meta.emit_h4 = entry_emit_h4;
  end

  tlee_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .new_valid      (entry_valid),
    .new_meta       (entry_meta),
    .new_block      (entry_block),
    .exit_valid     (exit_valid),
    .exit_meta      (exit_meta),
    .exit_keystream (exit_keystream),
    .tap_valid      (tap_valid),
    .tap_meta       (tap_meta),
    .key_load       (load_to_unit),
    .key_target     (load_target),
    .key_peer       (load_peer),
    .key_word       (load_word),
    .key_data       (load_data),
    .key_written    (unit_written)
  );

  // keystream XOR, text only for data slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= exit_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_peer <= exit_meta.peer;
    out_kind <= exit_meta.kind;
    out_data <= exit_keystream ^ (exit_meta.kind == KIND_DATA ? text_data : 128'd0);
  end

  tlee_ghash_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .tap_valid   (tap_valid),
    .tap_meta    (tap_meta),
    .cipher      (out_data),
    .h4_load     (load_to_acc),
    .h4_peer     (load_peer),
    .h4_data     (load_data),
    .h4_written  (acc_written),
    .part_valid  (part_valid),
    .part_peer   (part_peer),
    .part_data   (part_data)
  );

  // key load, held until the target's port is free
  tlee_icg u_load_gate (
    .clk         (clk),
    .enable      (kl_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_target <= kl_target;
    load_peer <= kl_peer;
    load_word <= kl_word;
    load_data <= kl_data;
  end

  assign load_to_unit = load_pending && load_target < 4'(UNITS);
  assign load_to_acc = load_pending && load_target == KL_ACC;
  assign load_nowhere = load_pending && !load_to_unit && !load_to_acc;
  assign load_done = unit_written | acc_written | load_nowhere;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      kl_done <= 1'b0;
    end else begin
      load_pending <= kl_valid | (load_pending & !load_done);
      kl_done <= load_done;
    end
  end

  // the top waits for kl_done before the next write
  load_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(kl_valid && load_pending));

  // Slot in to ciphertext out is the input register, 28 ring cycles and the
  // output register at every ring size, within the bound of 32.
  latency_bound: assert property (@(posedge clk) PART_LATENCY == RING_CYCLES + 2 && PART_LATENCY <= 32);

endmodule
