// The key-load bus reaches the partition as the spine's last stage drives
// it: its fields are loaded only in the edge that raises kl_valid.
module tlee_part_load_held
  import tlee_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,
  input  logic         slot_valid,
  input  logic [PEER_BITS-1:0] slot_peer,
  input  logic [1:0]   slot_kind,
  input  logic [1:0]   slot_lane,
  input  logic         slot_emit,
  input  logic         slot_emit_h4,
  input  logic [127:0] slot_cb,
  input  logic [127:0] text_data,
  output logic         out_valid,
  output logic [PEER_BITS-1:0] out_peer,
  output logic [1:0]   out_kind,
  output logic [127:0] out_data,
  output logic         part_valid,
  output logic [PEER_BITS-1:0] part_peer,
  output logic [127:0] part_data,
  input  logic         kl_valid,
  input  logic [3:0]   kl_target,
  input  logic [PEER_BITS-1:0] kl_peer,
  input  logic [1:0]   kl_word,
  input  logic [127:0] kl_data,
  output logic         kl_done
);

  logic         part_rst_n;
  logic         stage_valid;
  logic [3:0]   stage_target;
  logic [PEER_BITS-1:0] stage_peer;
  logic [1:0]   stage_word;
  logic [127:0] stage_data;

  tlee_reset_held u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_rst_n (part_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= kl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (kl_valid) begin
      stage_target <= kl_target;
      stage_peer <= kl_peer;
      stage_word <= kl_word;
      stage_data <= kl_data;
    end
  end

  tlee_part u_part (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .slot_valid   (slot_valid),
    .slot_peer    (slot_peer),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane),
    .slot_emit    (slot_emit),
    .slot_emit_h4 (slot_emit_h4),
    .slot_cb      (slot_cb),
    .text_data    (text_data),
    .out_valid    (out_valid),
    .out_peer     (out_peer),
    .out_kind     (out_kind),
    .out_data     (out_data),
    .part_valid   (part_valid),
    .part_peer    (part_peer),
    .part_data    (part_data),
    .kl_valid     (stage_valid),
    .kl_target    (stage_target),
    .kl_peer      (stage_peer),
    .kl_word      (stage_word),
    .kl_data      (stage_data),
    .kl_done      (kl_done)
  );

endmodule
