// Egress behind the core reset as the top gives it, with a note that asks
// for nothing once that reset has been low at two edges in a row. The
// packer's own note does the same (packer_note_check.v), so every other
// note and every credit is left free.
module tlee_egress_note_held
  import tlee_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ig_ready,
  input  logic                 clear_errors,
  input  logic                 note_valid,
  input  beat_note_t           note,
  input  logic [1:0]           out_valid,
  input  logic [1:0][1:0]      out_kind,
  input  logic [1:0][127:0]    out_data,
  input  logic                 s_valid,
  input  logic [127:0]         s_data,
  output logic                 tag_out,
  input  logic                 eg_credit,
  input  logic                 credit_take,
  input  logic                 credit_refund,
  output logic                 credit_available,
  output logic [7:0]           credit_count,
  output logic                 credit_overflow,
  output logic                 eg_valid,
  output logic [PEER_BITS-1:0] eg_peer,
  output logic [3:0]           eg_kind,
  output logic [255:0]         eg_data
);

  logic       core_rst_n;
  logic       low_last;
  logic       low_twice;
  beat_note_t packer_note;

  tlee_reset_held u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .held_rst_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    low_last <= !core_rst_n;
    low_twice <= low_last & !core_rst_n;
  end

  always_comb begin
    packer_note = note;
    if (low_twice) begin
      packer_note.sent = 1'b0;
      packer_note.tag = 1'b0;
      packer_note.mask = 1'b0;
    end
  end

  tlee_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ig_ready         (ig_ready),
    .clear_errors     (clear_errors),
    .note_valid       (note_valid),
    .note             (packer_note),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_data         (out_data),
    .s_valid          (s_valid),
    .s_data           (s_data),
    .tag_out          (tag_out),
    .eg_credit        (eg_credit),
    .credit_take      (credit_take),
    .credit_refund    (credit_refund),
    .credit_available (credit_available),
    .credit_count     (credit_count),
    .credit_overflow  (credit_overflow),
    .eg_valid         (eg_valid),
    .eg_peer          (eg_peer),
    .eg_kind          (eg_kind),
    .eg_data          (eg_data)
  );

endmodule
